// Downstream PCBd parser

module ds_pcbd #(
  parameter int NUM_TCONT = 16
) (
  input  logic                    clk_ln,
  input  logic                    rst_ln_n,
  input  logic                    scan_en,

  input  logic                    fr_valid,
  input  logic [31:0]             fr_data,
  input  logic [13:0]             fr_word,
  input  logic                    fr_sync,

  input  logic                    sh_valid,
  input  logic [7:0]              sh_onu_id,
  input  logic [17:0]             sh_eqd,
  input  logic [NUM_TCONT-1:0]    sh_alloc_en,
  input  logic [NUM_TCONT*12-1:0] sh_alloc_id,
  input  logic [2:0]              cur_frame,

  output logic                    gr_valid,
  output logic [4:0]              gr_tcont,
  output logic [2:0]              gr_frame,
  output logic [18:0]             gr_time,
  output logic [15:0]             gr_len,
  output logic                    gr_ploam,
  output logic                    gr_fec,
  output logic [1:0]              gr_dbru,
  output logic                    gr_first,

  output logic                    gem_start,
  output logic [15:0]             gem_start_byte,
  output logic                    gem_none,

  output logic                    pd_valid,
  output logic [31:0]             pd_data,
  output logic                    pd_last,

  output logic                    ev_bip,
  output logic [3:0]              ev_bip_bits,
  output logic                    ev_plend,
  output logic                    ev_bwmap_crc,
  output logic                    ev_ploamd_crc
);

  localparam logic [7:0]  BIP_KEY = 8'hD6;
  localparam logic [20:0] RESPONSE_TIME = 21'd87091;
  localparam logic [21:0] FRAME_BITS = 22'd311040;

  // CRC-8 of x^8 + x^2 + x + 1 over a word, most significant bit first
  function automatic logic [7:0] crc8_word(input logic [7:0] crc_in, input logic [31:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_half(input logic [7:0] crc_in, input logic [15:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = crc_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] data);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, data[i]};
    end
    return count;
  endfunction

  function automatic logic [7:0] fold_bytes(input logic [31:0] data);
    return data[31:24] ^ data[23:16] ^ data[15:8] ^ data[7:0];
  endfunction

  logic        word_valid;
  logic [13:0] word;
  logic [2:0]  frame_ref;

  // PLOAMd
  logic        ploam_clk;
  logic        ploam_store;
  logic [95:0] ploam;
  logic [7:0]  ploam_crc;
  logic        ploam_check;
  logic        ploam_good;
  logic        ploam_ours;
  logic [1:0]  ploam_out;

  // BIP
  logic [7:0]  bip_head;
  logic [7:0]  bip_tail;
  logic        bip_run;
  logic [7:0]  bip_diff;

  // PLend
  logic [15:0] plend_part;
  logic [23:0] copy1;
  logic [23:0] copy2;
  logic [7:0]  syndrome1;
  logic [7:0]  syndrome2;
  logic [31:0] flip1;
  logic [31:0] flip2;
  logic        part_load;
  logic        part_clk;
  logic        copy1_load;
  logic        copy1_clk;
  logic        copy2_load;
  logic        copy2_clk;
  logic        plend_usable;
  logic        lengths_clk;
  logic        sums_clk;
  logic        start_clk;
  logic        plend_check;
  logic        plend_decide;
  logic        plend_ok;
  logic [11:0] blen;
  logic [11:0] alen;
  logic        start_step;
  logic        start_none;
  logic [17:0] start_high;
  logic [15:0] start_low;
  logic [17:0] partition_start;

  // Bandwidth map
  logic        low_load;
  logic        low_clk;
  logic        mid_load;
  logic        mid_clk;
  logic        match_clk;
  logic        grant_take;
  logic        grant_clk;
  logic        split_clk;
  logic        output_clk;
  logic [14:0] entry_low;
  logic [24:0] entry_mid;
  logic [7:0]  entry_crc_low;
  logic [7:0]  entry_crc_mid;
  logic        entry_crc_ok;
  logic        entry_clk;
  logic        entry_load;
  logic [47:0] entry;
  logic        entry_valid;
  logic [12:0] entry_index;
  logic        match_valid;
  logic        match_crc_ok;
  logic [NUM_TCONT-1:0] match;
  logic [3:0]  match_flags;
  logic [15:0] match_start;
  logic [15:0] match_stop;
  logic [NUM_TCONT-1:0] match_lowest;
  logic [4:0]  match_tcont;
  logic        grant_valid;
  logic [4:0]  grant_tcont;
  logic [20:0] grant_offset;
  logic [15:0] grant_len;
  logic [3:0]  grant_flags;
  logic        grant_first;
  logic        have_previous;
  logic [15:0] previous_stop;
  logic [2:0]  frame_step;
  logic        split_valid;
  logic [4:0]  split_tcont;
  logic [2:0]  split_step;
  logic [20:0] split_offset;
  logic [15:0] split_len;
  logic [3:0]  split_flags;
  logic        split_first;

  assign word_valid = fr_valid;
  assign word = fr_word;

  // Latch the frame number at Psync
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      frame_ref <= '0;
    end else if (word_valid && word == 14'd0) begin
      frame_ref <= cur_frame;
    end
  end

  // Store the PLOAMd words and run its CRC
  assign ploam_store = word_valid && (word == 14'd2 || word == 14'd3 || word == 14'd4);

  gtc_clk_gate u_ploam_gate (
    .clk        (clk_ln),
    .enable     (ploam_store),
    .test_enable(scan_en),
    .gclk       (ploam_clk)
  );

  always_ff @(posedge ploam_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      ploam <= '0;
      ploam_crc <= '0;
    end else begin
      ploam <= {ploam[63:0], fr_data};
      ploam_crc <= crc8_word((word == 14'd2) ? 8'd0 : ploam_crc, fr_data);
    end
  end

  assign ploam_ours = ploam[95:88] == 8'hFF || (sh_valid && ploam[95:88] == sh_onu_id);

  // Check the PLOAMd CRC and send good ones of ours
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      ploam_check <= 1'b0;
      ploam_good <= 1'b0;
      ploam_out <= '0;
      ev_ploamd_crc <= 1'b0;
      pd_valid <= 1'b0;
      pd_data <= '0;
      pd_last <= 1'b0;
    end else begin
      ploam_check <= word_valid && word == 14'd5;
      if (word_valid && word == 14'd5) begin
        ploam_good <= ploam_crc == fr_data[31:24];
      end
      ev_ploamd_crc <= ploam_check && !ploam_good;
      if (ploam_check && ploam_good && ploam_ours) begin
        ploam_out <= 2'd1;
      end else if (ploam_out != 2'd0) begin
        ploam_out <= ploam_out + 2'd1;
      end
      pd_valid <= ploam_out != 2'd0;
      pd_last <= ploam_out == 2'd3;
      case (ploam_out)
        2'd1: pd_data <= ploam[95:64];
        2'd2: pd_data <= ploam[63:32];
        2'd3: pd_data <= ploam[31:0];
        default: pd_data <= '0;
      endcase
    end
  end

  // Fold bytes for BIP, head part from Psync to byte 20, tail from byte 22
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      bip_head <= '0;
      bip_tail <= '0;
      bip_run <= 1'b0;
      bip_diff <= '0;
    end else begin
      if (!fr_sync) begin
        bip_run <= 1'b0;
      end
      bip_diff <= '0;
      if (word_valid) begin
        if (word == 14'd0) begin
          bip_head <= fold_bytes(fr_data);
        end else if (word < 14'd5) begin
          bip_head <= bip_head ^ fold_bytes(fr_data);
        end else if (word == 14'd5) begin
          if (bip_run) begin
            bip_diff <= bip_tail ^ bip_head ^ fr_data[31:24] ^ BIP_KEY ^ fr_data[23:16];
          end
          bip_tail <= fr_data[15:8] ^ fr_data[7:0];
          bip_run <= fr_sync;
        end else begin
          bip_tail <= bip_tail ^ fold_bytes(fr_data);
        end
      end
    end
  end

  // Count differing BIP bits
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      ev_bip <= 1'b0;
      ev_bip_bits <= '0;
    end else begin
      ev_bip <= bip_diff != 8'd0;
      ev_bip_bits <= count_ones(bip_diff);
    end
  end

  // Take both PLend copies and their syndromes
  assign part_load = word_valid && (word == 14'd5 || word == 14'd6);
  assign copy1_load = word_valid && word == 14'd6;
  assign copy2_load = word_valid && word == 14'd7;

  gtc_clk_gate u_part_gate (
    .clk        (clk_ln),
    .enable     (part_load),
    .test_enable(scan_en),
    .gclk       (part_clk)
  );

  gtc_clk_gate u_copy1_gate (
    .clk        (clk_ln),
    .enable     (copy1_load),
    .test_enable(scan_en),
    .gclk       (copy1_clk)
  );

  gtc_clk_gate u_copy2_gate (
    .clk        (clk_ln),
    .enable     (copy2_load),
    .test_enable(scan_en),
    .gclk       (copy2_clk)
  );

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      plend_check <= 1'b0;
    end else begin
      plend_check <= copy2_load;
    end
  end

  always_ff @(posedge part_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      plend_part <= '0;
    end else begin
      plend_part <= fr_data[15:0];
    end
  end

  always_ff @(posedge copy1_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      copy1 <= '0;
      syndrome1 <= '0;
    end else begin
      copy1 <= {plend_part, fr_data[31:24]};
      syndrome1 <= crc8_word(8'd0, {plend_part, fr_data[31:16]});
    end
  end

  always_ff @(posedge copy2_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      copy2 <= '0;
      syndrome2 <= '0;
      flip1 <= '0;
    end else begin
      copy2 <= {plend_part, fr_data[31:24]};
      syndrome2 <= crc8_word(8'd0, {plend_part, fr_data[31:16]});
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        flip1[bit_index] <= syndrome1 == crc8_word(8'd0, 32'd1 << bit_index);
      end
    end
  end

  // Find the single-bit error that each syndrome points at
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip2[bit_index] = syndrome2 == crc8_word(8'd0, 32'd1 << bit_index);
    end
  end

  // Choose a PLend copy
  assign plend_usable = syndrome1 == 8'd0 || syndrome2 == 8'd0 || flip1 != '0 || flip2 != '0;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      plend_decide <= 1'b0;
      plend_ok <= 1'b0;
      ev_plend <= 1'b0;
    end else begin
      plend_decide <= plend_check;
      ev_plend <= plend_check && !plend_usable;
      if (plend_check) begin
        plend_ok <= plend_usable;
      end else if (!fr_sync) begin
        plend_ok <= 1'b0;
      end
    end
  end

  gtc_clk_gate u_lengths_gate (
    .clk        (clk_ln),
    .enable     (plend_check && plend_usable),
    .test_enable(scan_en),
    .gclk       (lengths_clk)
  );

  always_ff @(posedge lengths_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      blen <= '0;
      alen <= '0;
    end else begin
      if (syndrome1 == 8'd0) begin
        {blen, alen} <= copy1;
      end else if (syndrome2 == 8'd0) begin
        {blen, alen} <= copy2;
      end else if (flip1 != '0) begin
        {blen, alen} <= copy1 ^ flip1[31:8];
      end else begin
        {blen, alen} <= copy2 ^ flip2[31:8];
      end
    end
  end

  // Locate the GEM partition at 30 + 8 Blen + 53 Alen, in two steps
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      start_step <= 1'b0;
      start_none <= 1'b0;
      gem_start <= 1'b0;
    end else begin
      start_step <= plend_decide;
      start_none <= !plend_ok;
      gem_start <= start_step;
    end
  end

  gtc_clk_gate u_sums_gate (
    .clk        (clk_ln),
    .enable     (plend_decide),
    .test_enable(scan_en),
    .gclk       (sums_clk)
  );

  gtc_clk_gate u_start_gate (
    .clk        (clk_ln),
    .enable     (start_step),
    .test_enable(scan_en),
    .gclk       (start_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      start_high <= '0;
      start_low <= '0;
    end else begin
      start_high <= {1'b0, alen, 5'd0} + {2'd0, alen, 4'd0};
      start_low <= 16'd30 + {1'b0, blen, 3'd0} + {2'd0, alen, 2'd0} + {4'd0, alen};
    end
  end

  always_ff @(posedge start_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      gem_start_byte <= '0;
      gem_none <= 1'b0;
    end else begin
      gem_none <= start_none;
      gem_start_byte <= (partition_start[17:16] != 2'd0) ? 16'hFFFF : partition_start[15:0];
    end
  end

  assign partition_start = start_high + {2'd0, start_low};

  // Assemble each 8-byte map entry from three words
  assign entry_load = word_valid && word >= 14'd9 && word[0];

  gtc_clk_gate u_entry_gate (
    .clk        (clk_ln),
    .enable     (entry_load),
    .test_enable(scan_en),
    .gclk       (entry_clk)
  );

  // Run the entry CRC as its words arrive
  assign low_load = word_valid && word[0];
  assign mid_load = word_valid && !word[0];

  gtc_clk_gate u_low_gate (
    .clk        (clk_ln),
    .enable     (low_load),
    .test_enable(scan_en),
    .gclk       (low_clk)
  );

  gtc_clk_gate u_mid_gate (
    .clk        (clk_ln),
    .enable     (mid_load),
    .test_enable(scan_en),
    .gclk       (mid_clk)
  );

  always_ff @(posedge low_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      entry_low <= '0;
      entry_crc_low <= '0;
    end else begin
      entry_low <= {fr_data[15:4], fr_data[2:0]};
      entry_crc_low <= crc8_half(8'd0, fr_data[15:0]);
    end
  end

  always_ff @(posedge mid_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      entry_mid <= '0;
      entry_crc_mid <= '0;
    end else begin
      entry_mid <= {fr_data[31], fr_data[23:0]};
      entry_crc_mid <= crc8_word(entry_crc_low, fr_data);
    end
  end

  // Keep Alloc-ID, flags 10 to 7, SStart and SStop
  always_ff @(posedge entry_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      entry <= '0;
      entry_crc_ok <= 1'b0;
    end else begin
      entry <= {entry_low, entry_mid, fr_data[31:24]};
      entry_crc_ok <= crc8_half(entry_crc_mid, fr_data[31:16]) == 8'd0;
    end
  end

  // Count entries up to Blen
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      entry_valid <= 1'b0;
      entry_index <= '0;
    end else begin
      entry_valid <= entry_load && plend_ok && entry_index < {1'b0, blen};
      if (word_valid && word == 14'd7) begin
        entry_index <= '0;
      end else if (entry_load) begin
        entry_index <= entry_index + 13'd1;
      end
    end
  end

  // Check the entry CRC and compare Alloc-IDs
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      match_valid <= 1'b0;
      ev_bwmap_crc <= 1'b0;
    end else begin
      match_valid <= entry_valid;
      ev_bwmap_crc <= entry_valid && !entry_crc_ok;
    end
  end

  gtc_clk_gate u_match_gate (
    .clk        (clk_ln),
    .enable     (entry_valid),
    .test_enable(scan_en),
    .gclk       (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      match_crc_ok <= 1'b0;
      match <= '0;
      match_flags <= '0;
      match_start <= '0;
      match_stop <= '0;
    end else begin
      match_crc_ok <= entry_crc_ok;
      for (int t = 0; t < NUM_TCONT; t++) begin
        match[t] <= sh_valid && sh_alloc_en[t] && sh_alloc_id[12*t +: 12] == entry[47:36];
      end
      match_flags <= entry[35:32];
      match_start <= entry[31:16];
      match_stop <= entry[15:0];
    end
  end

  // Pick the lowest matching T-CONT
  assign match_lowest = match & (~match + NUM_TCONT'(1));

  always_comb begin
    match_tcont = '0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (match_lowest[t]) begin
        match_tcont = match_tcont | 5'(t);
      end
    end
  end

  // Form the grant and its offset from the frame reference
  assign grant_take = match_valid && match_crc_ok && match != '0 && match_stop >= match_start;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      grant_valid <= 1'b0;
      have_previous <= 1'b0;
    end else begin
      grant_valid <= grant_take;
      if (grant_take) begin
        have_previous <= 1'b1;
      end else if (word_valid && word == 14'd7) begin
        have_previous <= 1'b0;
      end
    end
  end

  gtc_clk_gate u_grant_gate (
    .clk        (clk_ln),
    .enable     (grant_take),
    .test_enable(scan_en),
    .gclk       (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      grant_tcont <= '0;
      grant_offset <= '0;
      grant_len <= '0;
      grant_flags <= '0;
      grant_first <= 1'b0;
      previous_stop <= '0;
    end else begin
      grant_tcont <= match_tcont;
      grant_offset <= RESPONSE_TIME + {2'd0, sh_eqd, 1'b0} + {1'b0, match_start, 4'd0};
      grant_len <= match_stop - match_start + 16'd1;
      grant_flags <= match_flags;
      grant_first <= !have_previous || match_start != previous_stop + 16'd1;
      previous_stop <= match_stop;
    end
  end

  // Count whole frames in the offset
  always_comb begin
    frame_step = '0;
    for (int step = 1; step < 6; step++) begin
      if ({1'b0, grant_offset} >= 22'(step) * FRAME_BITS) begin
        frame_step = 3'(step);
      end
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      split_valid <= 1'b0;
      gr_valid <= 1'b0;
    end else begin
      split_valid <= grant_valid;
      gr_valid <= split_valid;
    end
  end

  gtc_clk_gate u_split_gate (
    .clk        (clk_ln),
    .enable     (grant_valid),
    .test_enable(scan_en),
    .gclk       (split_clk)
  );

  always_ff @(posedge split_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      split_tcont <= '0;
      split_step <= '0;
      split_offset <= '0;
      split_len <= '0;
      split_flags <= '0;
      split_first <= 1'b0;
    end else begin
      split_tcont <= grant_tcont;
      split_step <= frame_step;
      split_offset <= grant_offset;
      split_len <= grant_len;
      split_flags <= grant_flags;
      split_first <= grant_first;
    end
  end

  // Take the whole frames off the time
  gtc_clk_gate u_output_gate (
    .clk        (clk_ln),
    .enable     (split_valid),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      gr_tcont <= '0;
      gr_frame <= '0;
      gr_time <= '0;
      gr_len <= '0;
      gr_ploam <= 1'b0;
      gr_fec <= 1'b0;
      gr_dbru <= '0;
      gr_first <= 1'b0;
    end else begin
      gr_tcont <= split_tcont;
      gr_frame <= frame_ref + split_step;
      gr_time <= 19'(split_offset - 21'(split_step) * 21'(FRAME_BITS));
      gr_len <= split_len;
      gr_ploam <= split_flags[3];
      gr_fec <= split_flags[2];
      gr_dbru <= split_flags[1:0];
      gr_first <= split_first;
    end
  end

endmodule
