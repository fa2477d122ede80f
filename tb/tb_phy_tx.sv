// PHY transmit side checker

`timescale 1ns/1ps

module tb_phy_tx (
  input  logic        rx_pclk,
  input  logic        rx_rst_n,
  input  logic [15:0] tx_data,
  input  logic        tx_burst_en,
  input  logic        tx_phase
);

  localparam longint RESPONSE_BITS = 87091;
  localparam int     SEARCH_BITS = 32;

  // Pin-to-pin offset of the block in downstream bit times
  // A burst may also leave one bit time earlier, where its due time falls
  // between two upstream bits of the tx word grid.
  localparam longint T_FIX = 65;
  localparam longint MOVED_BOUND = 8192;

  // Expected bursts
  longint exp_time [$];
  int     exp_bytes [$];
  int     exp_grant [$];
  int     exp_base [$];
  bit     exp_seen [$];
  logic [7:0] exp_data [$];

  // Psync positions, copied in by the bench
  longint psync_time [$];
  int     psync_offset [$];

  // Settings and reference from the bench
  longint reference_edge = -1;
  int     reference_offset = 0;
  int     pre_len = 4;
  int     eqd = 0;
  bit     verbose = 0;
  bit     idle_watch = 0;

  // Results
  int     errors = 0;
  int     bursts_seen = 0;
  int     bursts_matched = 0;
  int     bursts_missing = 0;
  longint slots_expected = 0;
  longint slots_matched = 0;
  longint delta_by_parity [int];
  bit     offsets_seen [int];
  longint delta_min = 0;
  longint delta_max = 0;
  bit     delta_any = 0;
  int     next_check = 0;
  int     idle_words = 0;

  // Observed burst
  logic [15:0] burst_words [$];
  longint edge_count = 0;
  longint burst_edge = 0;
  bit     in_burst = 0;
  logic   last_phase = 0;
  logic [15:0] last_data = '0;
  logic   last_enable = 0;
  bit     phase_valid = 0;
  bit     reset_seen = 0;
  int     toggles = 0;
  int     cycles_since_toggle = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] tx: ERROR %s", $time, text);
  endfunction

  // Convert hex text to bytes
  function automatic void push_hex(input string line);
    int   nibble_count = 0;
    logic [7:0] value = 0;
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      int  nibble;
      if (c >= "0" && c <= "9") nibble = c - "0";
      else if (c >= "a" && c <= "f") nibble = c - "a" + 10;
      else if (c >= "A" && c <= "F") nibble = c - "A" + 10;
      else continue;
      value = {value[3:0], 4'(nibble)};
      nibble_count++;
      if (nibble_count % 2 == 0)
        exp_data.push_back(value);
    end
  endfunction

  // Read the expected bursts
  function automatic int load(input string path);
    int     fd;
    string  line;
    string  key;
    longint time_value;
    int     nbytes;
    int     grant;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb_phy_tx: cannot open %s", path);
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 1 || line[0] == "#" || line[0] == "/" || line[0] == "\n")
        continue;
      if (line[0] == "B") begin
        if ($sscanf(line, "%s %d %d %d", key, time_value, nbytes, grant) != 4) begin
          $display("tb_phy_tx: bad burst line %s", line);
          return -1;
        end
        exp_time.push_back(time_value);
        exp_bytes.push_back(nbytes);
        exp_grant.push_back(grant);
        exp_base.push_back(exp_data.size());
        exp_seen.push_back(0);
      end else begin
        push_hex(line);
      end
    end
    $fclose(fd);
    foreach (exp_base[i]) begin
      int end_byte = (i + 1 < exp_base.size()) ? exp_base[i + 1] : exp_data.size();
      if (end_byte - exp_base[i] != exp_bytes[i]) begin
        $display("tb_phy_tx: burst %0d lists %0d bytes, header says %0d", i, end_byte - exp_base[i], exp_bytes[i]);
        return -1;
      end
    end
    return exp_time.size();
  endfunction

  // Line time of a rising edge in downstream bits after the first Psync
  function automatic longint line_time(input longint edge_index);
    return 16 * (edge_index - reference_edge) - reference_offset;
  endfunction

  function automatic longint now_time();
    return line_time(edge_count);
  endfunction

  function automatic logic [7:0] burst_byte(input int bit_position);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      int p = bit_position + i;
      value[7 - i] = (p / 16 < burst_words.size()) ? burst_words[p / 16][15 - p % 16] : 1'b0;
    end
    return value;
  endfunction

  // Longest matching prefix of one expected burst at one bit shift
  function automatic int prefix_at(input int index, input int shift);
    for (int i = 0; i < exp_bytes[index]; i++)
      if (burst_byte(shift + 8 * i) !== exp_data[exp_base[index] + i])
        return i;
    return exp_bytes[index];
  endfunction

  // Match and judge the bursts of one run of tx words
  // A burst may begin in the word that ends the burst before it, or in the
  // word after, so that tx_burst_en stays high across both. Each burst of
  // the run is then matched from the bit where the one before it ended.
  int segment_index [$];
  int segment_first [$];
  int segment_end [$];

  function automatic void judge_burst();
    longint start_time = line_time(burst_edge);
    int     from_bit = 0;
    int     last;
    int     words_needed;
    bit     full;

    bursts_seen++;
    segment_index.delete();
    segment_first.delete();
    segment_end.delete();
    while (judge_segment(start_time, from_bit, full) && full && more_bits(segment_end[segment_end.size() - 1]))
      from_bit = segment_end[segment_end.size() - 1];
    if (segment_index.size() == 0)
      return;
    last = segment_index.size() - 1;

    // Check the pad bits around and between the bursts
    for (int p = 0, k = 0; p < 16 * burst_words.size(); p++) begin
      if (k <= last && p == segment_first[k]) begin
        p = segment_end[k] - 1;
        k++;
      end else if (burst_words[p / 16][15 - p % 16] !== 1'b0) begin
        error($sformatf("burst %0d: pad bit %0d of its words is not zero", segment_index[k > 0 ? k - 1 : 0], p));
        break;
      end
    end

    // Check the laser window
    words_needed = (segment_end[last] + 15) / 16;
    if (segment_first[0] >= 16)
      error($sformatf("burst %0d: laser on for %0d words before its first bit", segment_index[0],
                      segment_first[0] / 16));
    if (burst_words.size() != words_needed)
      error($sformatf("burst %0d: laser on for %0d words, the burst needs %0d (%0d bytes from bit %0d)",
                      segment_index[last], burst_words.size(), words_needed, exp_bytes[segment_index[last]],
                      segment_first[last]));
    if (last > 0)
      $display("[%0t] tx: bursts %0d to %0d sent in one run of %0d tx words, the first %0d bits apart",
               $time, segment_index[0], segment_index[last], burst_words.size(),
               segment_first[1] - segment_end[0]);
  endfunction

  // Whether any bit of the run from a position on is set
  function automatic bit more_bits(input int from_bit);
    for (int p = from_bit; p < 16 * burst_words.size(); p++)
      if (burst_words[p / 16][15 - p % 16] !== 1'b0)
        return 1;
    return 0;
  endfunction

  // Match and judge the burst that begins at or after a bit of the run
  // Returns 0 when no expected burst is due there.
  function automatic bit judge_segment(input longint start_time, input int from_bit, output bit full);
    int     best_index = -1;
    int     best_shift = 0;
    int     best_prefix = -1;

    full = 0;

    // Find the expected burst due here
    foreach (exp_time[i]) begin
      longint due = exp_time[i] + T_FIX - start_time;
      if (exp_seen[i])
        continue;
      if (due < 2 * from_bit || due - 1 > 2 * (from_bit + SEARCH_BITS))
        continue;
      for (int shift = from_bit; shift < from_bit + SEARCH_BITS; shift++) begin
        int prefix = prefix_at(i, shift);
        if (prefix > best_prefix) begin
          best_prefix = prefix;
          best_index = i;
          best_shift = shift;
        end
        if (prefix == exp_bytes[i]) begin
          full = 1;
          break;
        end
      end
      if (full)
        break;
    end

    if (best_index < 0) begin
      if (from_bit == 0) begin
        error($sformatf("burst of %0d words at line time %0d matches no expected burst (late or unexpected)",
                        burst_words.size(), start_time));
        report_moved(start_time);
      end else begin
        error($sformatf("tx words after bit %0d of the burst at line time %0d match no expected burst",
                        from_bit, start_time));
      end
      return 0;
    end

    begin
      int     index = best_index;
      longint first_bit = start_time + 2 * best_shift;
      longint delta = first_bit - exp_time[index];
      int     offset = 0;
      int     matched = 0;

      exp_seen[index] = 1;
      segment_index.push_back(index);
      segment_first.push_back(best_shift);
      segment_end.push_back(best_shift + 8 * exp_bytes[index]);
      if (!full) begin
        error($sformatf("burst %0d (grant %0d) differs from byte %0d of %0d: got %02h, expected %02h",
                        index, exp_grant[index], best_prefix, exp_bytes[index],
                        burst_byte(best_shift + 8 * best_prefix), exp_data[exp_base[index] + best_prefix]));
      end else begin
        bursts_matched++;
      end
      if (from_bit > 0)
        bursts_seen++;

      // Count matching line words
      for (int i = 0; i + 1 < exp_bytes[index]; i += 2)
        if (burst_byte(best_shift + 8 * i) === exp_data[exp_base[index] + i] &&
            burst_byte(best_shift + 8 * i + 8) === exp_data[exp_base[index] + i + 1])
          matched++;
      slots_matched += matched;

      // Check the fixed latency
      // Offsets of one parity round alike, since the tx grid is two bits wide.
      offset = offset_of(index);
      if (delta_by_parity.exists(offset % 2)) begin
        if (delta_by_parity[offset % 2] != delta)
          error($sformatf("burst %0d: offset %0d gives latency %0d, earlier %0d at the same parity",
                          index, offset, delta, delta_by_parity[offset % 2]));
      end else begin
        delta_by_parity[offset % 2] = delta;
      end
      offsets_seen[offset] = 1;
      if (!delta_any || delta < delta_min) delta_min = delta;
      if (!delta_any || delta > delta_max) delta_max = delta;
      delta_any = 1;
      if (delta != T_FIX && delta != T_FIX - 1)
        error($sformatf("burst %0d: latency %0d downstream bits, T_FIX is %0d", index, delta, T_FIX));
      if (verbose || !full)
        $display("[%0t] tx: burst %0d grant %0d, %0d bytes, shift %0d, latency %0d, offset %0d, %0d of %0d words match",
                 $time, index, exp_grant[index], exp_bytes[index], best_shift, delta, offset,
                 matched, exp_bytes[index] / 2);
      return 1;
    end
  endfunction

  // Name the expected burst that an unmatched one carries, if any
  function automatic void report_moved(input longint start_time);
    foreach (exp_time[i]) begin
      if (exp_seen[i] || exp_time[i] < start_time - MOVED_BOUND || exp_time[i] > start_time + MOVED_BOUND)
        continue;
      for (int shift = 0; shift < SEARCH_BITS; shift++) begin
        if (prefix_at(i, shift) == exp_bytes[i]) begin
          $display("[%0t] tx: it carries burst %0d (grant %0d) with latency %0d against T_FIX %0d",
                   $time, i, exp_grant[i], start_time + 2 * shift - exp_time[i], T_FIX);
          return;
        end
      end
    end
  endfunction

  // Psync offset of the map frame of a burst
  function automatic int offset_of(input int index);
    longint bound = exp_time[index] + 16 * (pre_len + 6) - RESPONSE_BITS - 2 * eqd;
    int result = reference_offset;
    foreach (psync_time[i])
      if (psync_time[i] <= bound)
        result = psync_offset[i];
    return result;
  endfunction

  // Report expected bursts whose time has passed
  function automatic void check_missing(input longint now, input bit final_check);
    while (next_check < exp_time.size()) begin
      longint due = exp_time[next_check] + T_FIX;
      if (!final_check && due + 16 * exp_bytes[next_check] + 1024 > now)
        break;
      if (!exp_seen[next_check]) begin
        bursts_missing++;
        error($sformatf("burst %0d (grant %0d, line time %0d) was not sent", next_check, exp_grant[next_check], exp_time[next_check]));
      end
      next_check++;
    end
  endfunction

  function automatic bit all_due_seen();
    return next_check >= exp_time.size();
  endfunction

  always @(posedge rx_pclk)
    edge_count <= edge_count + 1;

  // Sample each tx word, once a reset has acted
  always @(negedge rx_pclk) begin
    if (rx_rst_n === 1'b0)
      reset_seen = 1;
    if (reset_seen && !rx_rst_n) begin
      if (tx_burst_en !== 1'b0)
        error("tx_burst_en is not low while rx_rst_n is low");
      if (in_burst) begin
        $display("[%0t] tx: burst cut by rx reset after %0d words", $time, burst_words.size());
        in_burst = 0;
        burst_words.delete();
      end
      phase_valid = 0;
      toggles = 0;
      cycles_since_toggle = 0;
    end else if (!reset_seen) begin
      phase_valid = 0;
    end else if ($isunknown(tx_phase) || $isunknown(tx_burst_en)) begin
      if (phase_valid)
        error("tx_phase or tx_burst_en unknown out of reset");
    end else begin

      // Check that tx_data and tx_burst_en change only with tx_phase
      if (phase_valid && tx_phase == last_phase && (tx_data !== last_data || tx_burst_en !== last_enable))
        error("tx_data or tx_burst_en changed between two tx words");

      // Check that tx_phase marks every second rx_pclk edge
      if (phase_valid && tx_phase == last_phase) begin
        cycles_since_toggle++;
        if (toggles > 2 && cycles_since_toggle == 2)
          error("tx_phase stopped toggling");
      end else if (phase_valid) begin
        if (toggles > 2 && cycles_since_toggle != 1)
          error("tx_phase toggled at two rx_pclk edges in a row");
        cycles_since_toggle = 0;
        toggles++;
      end

      if (phase_valid && tx_phase != last_phase) begin
        if (idle_watch && tx_burst_en) begin
          idle_words++;
          if (idle_words == 1)
            error("tx_burst_en high in the idle fill or the appended frames");
        end
        if (tx_burst_en) begin
          if (!in_burst) begin
            in_burst = 1;
            burst_edge = edge_count;
          end
          burst_words.push_back(tx_data);
        end else if (tx_data !== '0) begin
          error($sformatf("tx_data %04h outside a burst", tx_data));
        end
        if (!tx_burst_en && in_burst) begin
          in_burst = 0;
          if (reference_edge >= 0)
            judge_burst();
          else
            error("burst before the first Psync");
          burst_words.delete();
        end
        if (reference_edge >= 0 && !in_burst)
          check_missing(now_time(), 0);
      end
      last_phase = tx_phase;
      last_data = tx_data;
      last_enable = tx_burst_en;
      phase_valid = 1;
    end
  end

endmodule
