// Bridge downstream monitor

`timescale 1ns/1ps

module tb_edn_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        e_dn_valid,
  input  logic [31:0] e_dn_data,
  input  logic        e_dn_last,
  output logic        e_dn_ready
);

  // Expected packets by type
  logic [31:0] data_words [$];
  int          data_base [$];
  int          data_size [$];
  logic [31:0] ploam_words [$];
  int          ploam_base [$];
  int          data_next = 0;
  int          ploam_next = 0;

  // Ready pattern
  int  ready_low_percent = 0;
  int  ready_stall_max = 0;
  int  stall_left = 0;
  bit  hold = 0;
  bit  lenient = 0;

  // Idle fill after the case's work
  bit  idle_watch = 0;
  int  idle_packets = 0;

  // Read responses by tag
  logic [31:0] response_data [256];
  logic [15:0] response_addr [256];
  bit          response_seen [256];

  // Status events
  int          event_count [16];
  int          sync_states [$];
  int          drop_sequence [$];
  bit          state_resent = 0;

  // Results
  int     errors = 0;
  int     packets = 0;
  int     data_lost = 0;
  int     data_matched = 0;
  int     ploam_lost = 0;
  longint bytes_expected = 0;
  longint bytes_delivered = 0;
  bit     verbose = 0;

  logic [31:0] packet [$];
  bit          reset_seen = 0;
  logic        held_valid = 0;
  logic [31:0] held_data;
  logic        held_last;

  initial e_dn_ready = 1'b0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] e_dn: ERROR %s", $time, text);
  endfunction

  // Read the expected data and PLOAMd packets
  function automatic int load(input string path);
    int    fd;
    string line;
    logic [32:0] value;
    logic [31:0] words [$];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb_edn_monitor: cannot open %s", path);
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 1 || line[0] == "/" || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      words.push_back(value[31:0]);
      if (value[32]) begin
        if (words[0][31:28] == 4'h5) begin
          ploam_base.push_back(ploam_words.size());
          foreach (words[i]) ploam_words.push_back(words[i]);
        end else begin
          data_base.push_back(data_words.size());
          data_size.push_back(words.size());
          foreach (words[i]) data_words.push_back(words[i]);
          bytes_expected += words[0][11:0];
        end
        words.delete();
      end
    end
    $fclose(fd);
    if (words.size() != 0) begin
      $display("tb_edn_monitor: %s ends inside a packet", path);
      return -1;
    end
    return data_base.size() + ploam_base.size();
  endfunction

  function automatic bit data_matches(input int index);
    if (data_size[index] != packet.size())
      return 0;
    foreach (packet[i])
      if (packet[i] !== data_words[data_base[index] + i])
        return 0;
    return 1;
  endfunction

  function automatic bit ploam_matches(input int index);
    if (packet.size() != 4)
      return 0;
    foreach (packet[i])
      if (packet[i] !== ploam_words[ploam_base[index] + i])
        return 0;
    return 1;
  endfunction

  // Compare a data packet
  // Around a reset, expected packets may be lost, so the next match is
  // searched ahead and the packets passed over are counted as lost.
  function automatic void judge_data();
    int length = packet[0][11:0];
    if (packet.size() != 1 + (length + 3) / 4)
      error($sformatf("data packet of %0d bytes has %0d words", length, packet.size()));
    if (data_next < data_base.size() && data_matches(data_next)) begin
      bytes_delivered += length;
      data_matched++;
      data_next++;
      return;
    end
    if (lenient) begin
      for (int i = data_next + 1; i < data_base.size(); i++) begin
        if (data_matches(i)) begin
          data_lost += i - data_next;
          $display("[%0t] e_dn: %0d data packets lost around a reset", $time, i - data_next);
          bytes_delivered += length;
          data_matched++;
          data_next = i + 1;
          return;
        end
      end
    end
    if (data_next >= data_base.size()) begin
      error($sformatf("unexpected data packet, header %08h", packet[0]));
      return;
    end
    begin
      int first_bad = 0;
      while (first_bad < packet.size() && first_bad < data_size[data_next] &&
             packet[first_bad] === data_words[data_base[data_next] + first_bad])
        first_bad++;
      error($sformatf("data packet %0d differs at word %0d: got %08h, expected %08h (header %08h, expected %08h)",
                      data_next, first_bad,
                      first_bad < packet.size() ? packet[first_bad] : 32'h0,
                      first_bad < data_size[data_next] ? data_words[data_base[data_next] + first_bad] : 32'h0,
                      packet[0], data_words[data_base[data_next]]));
    end
    data_next++;
  endfunction

  function automatic void judge_ploam();
    if (ploam_next < ploam_base.size() && ploam_matches(ploam_next)) begin
      ploam_next++;
      return;
    end
    if (lenient) begin
      for (int i = ploam_next + 1; i < ploam_base.size(); i++) begin
        if (ploam_matches(i)) begin
          ploam_lost += i - ploam_next;
          ploam_next = i + 1;
          return;
        end
      end
    end
    error($sformatf("PLOAMd packet %0d differs or is unexpected: %08h %08h %08h %08h", ploam_next,
                    packet[0], packet.size() > 1 ? packet[1] : 0, packet.size() > 2 ? packet[2] : 0,
                    packet.size() > 3 ? packet[3] : 0));
    ploam_next++;
  endfunction

  function automatic void judge_event();
    int code = packet[0][27:24];
    int value = packet[0][15:0];
    if (packet.size() != 1)
      error($sformatf("status event of %0d words", packet.size()));
    event_count[code]++;
    if (code == 1) begin
      if (value > 2)
        error($sformatf("sync event with state %0d", value));
      if (sync_states.size() > 0 && sync_states[$] == value && !state_resent)
        error($sformatf("sync event repeats state %0d", value));
      sync_states.push_back(value);
      state_resent = 0;
    end else if (code == 2) begin
      drop_sequence.push_back(value);
    end else begin
      error($sformatf("status event with unknown code %0d", code));
    end
    if (verbose)
      $display("[%0t] e_dn: event code %0d value %0d", $time, code, value);
  endfunction

  function automatic void judge_packet();
    packets++;
    if (idle_watch && packet[0][31:28] != 4'h3) begin
      idle_packets++;
      error($sformatf("packet of type %0h in the idle fill or the appended frames, header %08h",
                      packet[0][31:28], packet[0]));
    end
    case (packet[0][31:28])
      4'h1: judge_data();
      4'h3: begin
        if (packet.size() != 2)
          error($sformatf("read response of %0d words", packet.size()));
        response_addr[packet[0][27:20]] = packet[0][15:0];
        response_data[packet[0][27:20]] = packet.size() > 1 ? packet[1] : 32'h0;
        response_seen[packet[0][27:20]] = 1;
      end
      4'h5: judge_ploam();
      4'h6: judge_event();
      default: error($sformatf("packet of unknown type, header %08h", packet[0]));
    endcase
  endfunction

  // Take words on valid and ready, once a reset has acted
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0)
      reset_seen = 1;
    if (reset_seen && core_rst_n !== 1'b1) begin
      if (e_dn_valid !== 1'b0)
        error("e_dn_valid is not low while core_rst_n is low");

      // Allow the present sync state once more after the reset
      state_resent = 1;
      packet.delete();
      held_valid <= 0;
    end else if (reset_seen) begin
      if ($isunknown(e_dn_valid))
        error("e_dn_valid unknown out of reset");

      // Check that an offered word is held until taken
      if (held_valid && (e_dn_valid !== 1'b1 || e_dn_data !== held_data || e_dn_last !== held_last))
        error("e_dn word changed or withdrawn before it was taken");
      held_valid <= e_dn_valid && !e_dn_ready;
      held_data <= e_dn_data;
      held_last <= e_dn_last;

      if (e_dn_valid && e_dn_ready) begin
        packet.push_back(e_dn_data);
        if (e_dn_last) begin
          judge_packet();
          packet.delete();
        end
      end
    end
  end

  // Drive ready between edges
  always @(negedge core_clk) begin
    if (hold) begin
      e_dn_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      e_dn_ready <= 1'b0;
    end else if (ready_stall_max > 0 && $urandom_range(999) < 2) begin
      stall_left = $urandom_range(ready_stall_max);
      e_dn_ready <= 1'b0;
    end else begin
      e_dn_ready <= ($urandom_range(99) >= ready_low_percent);
    end
  end

  // Report what never arrived
  function automatic void finish();
    if (data_next < data_base.size()) begin
      if (lenient) begin
        data_lost += data_base.size() - data_next;
      end else begin
        error($sformatf("%0d of %0d data packets not delivered, first header %08h",
                        data_base.size() - data_next, data_base.size(), data_words[data_base[data_next]]));
      end
    end
    if (ploam_next < ploam_base.size())
      error($sformatf("%0d of %0d PLOAMd packets not delivered", ploam_base.size() - ploam_next, ploam_base.size()));
  endfunction

endmodule
