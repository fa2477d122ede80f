// Upstream burst builder

module us_burst (
  input  logic        clk_ln,
  input  logic        rst_ln_n,
  input  logic        scan_en,

  // Frame counter
  input  logic        ctr_load,
  input  logic [18:0] ctr_load_value,
  output logic [2:0]  cur_frame,
  output logic [18:0] cur_time,

  // Flush
  input  logic        fr_sync,
  input  logic        core_reset_ln,
  input  logic        up_flush_ack,
  output logic        up_flush_req,
  output logic        up_flush_ln,

  // Line-side settings
  input  logic        sh_valid,
  input  logic        sh_up_en,
  input  logic [7:0]  sh_onu_id,
  input  logic [7:0]  sh_pre_byte,
  input  logic [4:0]  sh_pre_len,
  input  logic [23:0] sh_delim,

  // Head of the grant queue
  input  logic        hd_valid,
  output logic        hd_ready,
  input  logic [7:0]  hd_seq,
  input  logic [2:0]  hd_frame,
  input  logic [18:0] hd_time,
  input  logic [15:0] hd_len,
  input  logic        hd_fec,
  input  logic        hd_first,

  // Grants dropped in the grant queue
  input  logic        gq_drop,
  input  logic [7:0]  gq_drop_seq,

  // u_stage port B
  output logic        st_b_men,
  output logic        st_b_ren,
  output logic [7:0]  st_b_addr,
  input  logic [31:0] st_b_dout,
  input  logic [8:0]  stage_wr_gray,
  output logic [8:0]  stage_rd_gray,

  // PHY transmit
  output logic [15:0] tx_data,
  output logic        tx_burst_en,
  output logic        tx_phase,

  // Events
  output logic        ev_grant_drop,
  output logic [7:0]  ev_drop_seq,
  output logic        ev_grant_skip,
  output logic [7:0]  ev_skip_seq
);

  localparam logic [1:0] PHASE_IDLE     = 2'd0;
  localparam logic [1:0] PHASE_OVERHEAD = 2'd1;

  localparam logic [1:0] STATUS_PENDING = 2'd0;
  localparam logic [1:0] STATUS_MATCHED = 2'd1;
  localparam logic [1:0] STATUS_BAD     = 2'd2;

  localparam logic [2:0] SLOT_NONE      = 3'd0;
  localparam logic [2:0] SLOT_PLAIN     = 3'd1;
  localparam logic [2:0] SLOT_BIP       = 3'd2;
  localparam logic [2:0] SLOT_SCRAMBLED = 3'd3;
  localparam logic [2:0] SLOT_FEC_DATA  = 3'd4;
  localparam logic [2:0] SLOT_PARITY    = 3'd5;

  localparam logic [18:0] FRAME_TIME = 19'd311040;
  localparam int          PLAN_DEPTH = 16;
  localparam int          PW         = $clog2(PLAN_DEPTH);

  typedef struct packed {
    logic [7:0]  seq;
    logic        fec;
    logic        first;
    logic [4:0]  pre_len;
    logic [2:0]  target_frame;
    logic [18:0] target_time;
    logic [15:0] len;
  } plan_entry_t;

  logic        flush;
  logic        flush_seen;
  logic        queue_push;
  logic [1:0]  plan_kind;
  logic [15:0] plan_length;
  logic [15:0] plan_rest;
  logic [15:0] head_bytes;
  logic [15:0] check_bytes;
  plan_entry_t planned;
  plan_entry_t queue_entry [PLAN_DEPTH];
  logic [1:0]  queue_status [PLAN_DEPTH];
  logic [7:0]  queue_ind [PLAN_DEPTH];
  plan_entry_t head_entry;
  plan_entry_t check_entry;
  logic [PW:0] queue_write;
  logic [PW:0] queue_read;
  logic [PW:0] queue_count;
  logic [PW:0] check_order;
  logic        check_in_next;
  logic        check_result;
  logic        result_in_queue;
  logic        result_at_head;
  logic [9:0]  lead_time;
  logic [19:0] early_time;
  logic        next_valid;
  logic [1:0]  next_age;
  logic [1:0]  next_status;
  logic        next_take;
  logic        next_load;
  logic        next_clk;
  logic [PW:0] next_order;
  logic [7:0]  next_seq;
  logic        next_fec;
  logic        next_first;
  logic [4:0]  next_pre_len;
  logic [7:0]  next_ind;
  logic [2:0]  target_frame;
  logic [18:0] target_time;
  logic [1:0]  next_kind;
  logic [15:0] next_length;
  logic [15:0] next_rest;
  logic [15:0] next_bytes;
  logic        chk_valid;
  logic [7:0]  chk_seq;
  logic [15:0] chk_bytes;
  logic        chk_match;
  logic        chk_bad;
  logic [7:0]  chk_ind;
  logic [1:0]  take_bytes;
  logic        drop_word;
  logic [7:0]  byte_a;
  logic [7:0]  byte_b;
  logic        avail_a;
  logic        avail_b;
  logic        word_present;
  logic        word_last;
  logic        start_hit;
  logic        start_past;
  logic [3:0]  start_shift;
  logic [1:0]  phase;
  logic [5:0]  overhead_left;
  logic [1:0]  seg_kind;
  logic [15:0] seg_left;
  logic [15:0] grant_rest;
  logic        grant_fec;
  logic        discarding;
  logic        after_cut;
  logic        settings_ok;
  logic        decide;
  logic        decide_first;
  logic        start_now;
  logic        skip_now;
  logic        drop_now;
  logic        discard_now;
  logic        next_matched;
  logic        drop_pending;
  logic [7:0]  drop_pending_seq;
  logic        cut_pending;
  logic [7:0]  cut_pending_seq;
  logic        took_next;
  logic        underrun;
  logic        miss0;
  logic        miss1;
  logic        stop_early;
  logic        burst_live;
  logic        cut_now;
  logic        drop_seq_clk;
  logic        cut_seq_clk;
  logic        current_clk;
  logic [7:0]  current_seq;
  logic [1:0]  current_kind;
  logic [15:0] current_length;
  logic [15:0] current_rest;
  logic        current_fec;
  logic [7:0]  current_ind;
  logic        overhead_clk;
  logic [7:0]  pre_byte;
  logic [23:0] delimiter;
  logic [7:0]  onu_id;
  logic [3:0]  burst_shift;
  logic [7:0]  start_value0;
  logic [7:0]  start_value1;
  logic        next_ok;
  logic [1:0]  codeword_kind;
  logic [15:0] codeword_length;
  logic [15:0] codeword_rest;
  logic [1:0]  plan_cw_kind;
  logic [15:0] plan_cw_length;
  logic [15:0] plan_cw_rest;
  logic [1:0]  phase_mid;
  logic [5:0]  overhead_mid;
  logic [1:0]  seg_kind_mid;
  logic [15:0] seg_left_mid;
  logic [15:0] grant_rest_mid;
  logic        grant_fec_mid;
  logic [2:0]  kind0;
  logic [7:0]  value0;
  logic        data0;
  logic        took0;
  logic [1:0]  phase_end;
  logic [5:0]  overhead_end;
  logic [1:0]  seg_kind_end;
  logic [15:0] seg_left_end;
  logic [15:0] grant_rest_end;
  logic        grant_fec_end;
  logic [2:0]  kind1;
  logic [7:0]  value1;
  logic        data1;
  logic        took1;
  logic [2:0]  slot_kind0_1;
  logic [2:0]  slot_kind1_1;
  logic [7:0]  slot_value0_1;
  logic [7:0]  slot_value1_1;
  logic        word_valid1;
  logic        absorb0_1;
  logic        absorb1_1;
  logic [3:0]  word_shift1;
  logic [2:0]  slot_kind0_2;
  logic [2:0]  slot_kind1_2;
  logic [7:0]  slot_value0_2;
  logic [7:0]  slot_value1_2;
  logic        word_valid2;
  logic [3:0]  word_shift2;
  logic [7:0]  parity0;
  logic [7:0]  parity1;
  logic [7:0]  key0;
  logic [7:0]  key1;
  logic [7:0]  bip;
  logic [7:0]  line0;
  logic [7:0]  line1;
  logic [7:0]  bip_mid;
  logic [7:0]  bip_end;
  logic        counted0;
  logic        counted1;
  logic        scrambled0;
  logic        scrambled1;

  // Count the upstream frame
  us_frame_counter u_counter (
    .clk           (clk_ln),
    .rst_n         (rst_ln_n),
    .ctr_load      (ctr_load),
    .ctr_load_value(ctr_load_value),
    .cur_frame     (cur_frame),
    .cur_time      (cur_time)
  );

  // Run the flush handshake
  us_flush u_flush (
    .clk          (clk_ln),
    .rst_n        (rst_ln_n),
    .core_reset_ln(core_reset_ln),
    .fr_sync      (fr_sync),
    .up_flush_ack (up_flush_ack),
    .up_flush_req (up_flush_req),
    .up_flush_ln  (up_flush_ln)
  );

  assign flush = up_flush_ln;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      flush_seen <= 1'b1;
    end else begin
      flush_seen <= flush;
    end
  end

  // Take one grant a cycle from the head of the grant queue
  assign queue_count = queue_write - queue_read;
  assign hd_ready    = (queue_count != (PW+1)'(PLAN_DEPTH)) && !flush;
  assign queue_push  = hd_valid && hd_ready;

  // Aim the compare at the first preamble bit, less the 160 bit times of the pipeline
  assign lead_time  = {1'b0, sh_pre_len, 4'd0} + 10'd256;
  assign early_time = {1'b0, hd_time} - {10'd0, lead_time};

  // Work out the start of the grant's burst on the way into the queue
  always_comb begin
    planned.seq     = hd_seq;
    planned.fec     = hd_fec;
    planned.first   = hd_first;
    planned.pre_len = sh_pre_len;
    planned.len     = hd_len;
    if (early_time[19]) begin
      planned.target_time  = 19'(early_time + {1'b0, FRAME_TIME});
      planned.target_frame = hd_frame - 3'd1;
    end else begin
      planned.target_time  = early_time[18:0];
      planned.target_frame = hd_frame;
    end
  end

  // Queue the planned grants, so that their headers can be checked well before they are due
  for (genvar slot = 0; slot < PLAN_DEPTH; slot++) begin : g_plan
    logic        entry_clk;
    plan_entry_t fields;
    logic [1:0]  status;
    logic [7:0]  ind;
    logic        write;
    logic        result;

    assign write  = queue_push && (queue_write[PW-1:0] == PW'(slot));
    assign result = result_in_queue && (check_order[PW-1:0] == PW'(slot));

    gtc_clk_gate u_gate (
      .clk        (clk_ln),
      .enable     (write),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_ln_n) begin
      if (!rst_ln_n) begin
        fields <= '0;
      end else begin
        fields <= planned;
      end
    end

    always_ff @(posedge clk_ln or negedge rst_ln_n) begin
      if (!rst_ln_n) begin
        status <= STATUS_PENDING;
        ind    <= '0;
      end else if (write) begin
        status <= STATUS_PENDING;
      end else if (result && chk_match) begin
        status <= STATUS_MATCHED;
        ind    <= chk_ind;
      end else if (result) begin
        status <= STATUS_BAD;
      end
    end

    assign queue_entry[slot]  = fields;
    assign queue_status[slot] = status;
    assign queue_ind[slot]    = ind;
  end

  // Plan the first codeword and count the data bytes of the grant at the head
  assign head_entry = queue_entry[queue_read[PW-1:0]];

  us_codeword_plan u_first_plan (
    .bytes_left (head_entry.len),
    .fec        (head_entry.fec),
    .seg_kind   (plan_kind),
    .seg_length (plan_length),
    .bytes_after(plan_rest)
  );

  us_grant_bytes u_head_bytes (
    .length(head_entry.len),
    .fec   (head_entry.fec),
    .bytes (head_bytes)
  );

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else if (flush) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_write <= queue_write + (PW+1)'(queue_push);
      queue_read  <= queue_read + (PW+1)'(next_load);
    end
  end

  // Hold the next grant for its start
  // The slot is refilled in the cycle that takes its grant, because a grant of two
  // bytes is sent in one cycle and the grant after it is needed in the next.
  assign next_load = (queue_write != queue_read) && (!next_valid || next_take) && !flush;

  gtc_clk_gate u_next_gate (
    .clk        (clk_ln),
    .enable     (next_load),
    .test_enable(scan_en),
    .gclk       (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      next_order   <= '0;
      next_seq     <= '0;
      next_fec     <= 1'b0;
      next_first   <= 1'b0;
      next_pre_len <= '0;
      target_frame <= '0;
      target_time  <= '0;
      next_kind    <= '0;
      next_length  <= '0;
      next_rest    <= '0;
      next_bytes   <= '0;
    end else begin
      next_order   <= queue_read;
      next_seq     <= head_entry.seq;
      next_fec     <= head_entry.fec;
      next_first   <= head_entry.first;
      next_pre_len <= head_entry.pre_len;
      target_frame <= head_entry.target_frame;
      target_time  <= head_entry.target_time;
      next_kind    <= plan_kind;
      next_length  <= plan_length;
      next_rest    <= plan_rest;
      next_bytes   <= head_bytes;
    end
  end

  // Read the staging FIFO

  // Check headers in grant order, from the oldest grant whose header is not checked yet
  assign check_in_next   = next_valid && (check_order == next_order);
  assign check_entry     = queue_entry[check_order[PW-1:0]];

  us_grant_bytes u_check_bytes (
    .length(check_entry.len),
    .fec   (check_entry.fec),
    .bytes (check_bytes)
  );

  assign chk_valid       = (check_order != queue_write) && !flush;
  assign chk_seq         = check_in_next ? next_seq : check_entry.seq;
  assign chk_bytes       = check_in_next ? next_bytes : check_bytes;
  assign check_result    = chk_match || chk_bad;
  assign result_in_queue = check_result && !check_in_next;
  assign result_at_head  = result_in_queue && (check_order == queue_read);

  // Step past a grant once its header is checked, or once it leaves unchecked
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      check_order <= '0;
    end else if (flush) begin
      check_order <= '0;
    end else if (check_result || (next_take && check_in_next)) begin
      check_order <= check_order + (PW+1)'(1);
    end
  end

  us_stage_reader #(
    .QUEUE_DEPTH(16)
  ) u_reader (
    .clk          (clk_ln),
    .rst_n        (rst_ln_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .st_b_men     (st_b_men),
    .st_b_ren     (st_b_ren),
    .st_b_addr    (st_b_addr),
    .st_b_dout    (st_b_dout),
    .stage_wr_gray(stage_wr_gray),
    .stage_rd_gray(stage_rd_gray),
    .chk_valid    (chk_valid),
    .chk_seq      (chk_seq),
    .chk_bytes    (chk_bytes),
    .chk_match    (chk_match),
    .chk_bad      (chk_bad),
    .chk_ind      (chk_ind),
    .take_bytes   (take_bytes),
    .drop_word    (drop_word),
    .byte_a       (byte_a),
    .byte_b       (byte_b),
    .avail_a      (avail_a),
    .avail_b      (avail_b),
    .word_present (word_present),
    .word_last    (word_last)
  );

  // Compare the start with the counter
  us_start_compare u_compare (
    .clk         (clk_ln),
    .rst_n       (rst_ln_n),
    .target_frame(target_frame),
    .target_time (target_time),
    .cur_frame   (cur_frame),
    .cur_time    (cur_time),
    .start_hit   (start_hit),
    .start_past  (start_past),
    .start_shift (start_shift)
  );

  // Decide each grant
  assign settings_ok  = sh_valid && sh_up_en;
  assign decide       = !flush && next_valid && (next_age == 2'd2) && (phase == PHASE_IDLE) && !discarding;
  assign decide_first = decide && next_first;

  // Start, skip or drop the next grant, one decision a cycle
  always_comb begin
    start_now = 1'b0;
    skip_now  = 1'b0;
    drop_now  = 1'b0;
    if (decide_first && start_hit) begin
      if (!settings_ok) begin
        drop_now = !drop_pending;
      end else if (next_status == STATUS_MATCHED) begin
        start_now = 1'b1;
      end else begin
        skip_now = 1'b1;
      end
    end else if (decide_first && start_past) begin
      drop_now = !drop_pending;
    end else if (decide && !next_first) begin
      if (!after_cut || (next_status == STATUS_BAD)) begin
        skip_now = 1'b1;
      end else begin
        drop_now = !drop_pending;
      end
    end
  end

  assign next_take   = start_now || skip_now || drop_now || took_next;
  // A grant can match in the cycle that drops it, and then its words must go too
  assign next_matched = (next_status == STATUS_MATCHED) || (check_in_next && chk_match);
  assign discard_now  = (skip_now || drop_now) && next_matched && (next_bytes != 16'd0);

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      next_valid <= 1'b0;
      next_age   <= '0;
    end else if (flush) begin
      next_valid <= 1'b0;
      next_age   <= '0;
    end else if (next_load) begin
      next_valid <= 1'b1;
      next_age   <= '0;
    end else if (next_take) begin
      next_valid <= 1'b0;
    end else if (next_valid && (next_age != 2'd2)) begin
      next_age <= next_age + 2'd1;
    end
  end

  // Carry the header check result along with the grant
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      next_status <= STATUS_PENDING;
      next_ind    <= '0;
    end else if (next_load) begin
      if (result_at_head && chk_match) begin
        next_status <= STATUS_MATCHED;
        next_ind    <= chk_ind;
      end else if (result_at_head) begin
        next_status <= STATUS_BAD;
      end else begin
        next_status <= queue_status[queue_read[PW-1:0]];
        next_ind    <= queue_ind[queue_read[PW-1:0]];
      end
    end else if (check_in_next && chk_match) begin
      next_status <= STATUS_MATCHED;
      next_ind    <= chk_ind;
    end else if (check_in_next && chk_bad) begin
      next_status <= STATUS_BAD;
    end
  end


  // Keep the grant being sent
  gtc_clk_gate u_current_gate (
    .clk        (clk_ln),
    .enable     (start_now || took_next),
    .test_enable(scan_en),
    .gclk       (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      current_seq    <= '0;
      current_kind   <= '0;
      current_length <= '0;
      current_rest   <= '0;
      current_fec    <= 1'b0;
      current_ind    <= '0;
    end else begin
      current_seq    <= next_seq;
      current_kind   <= next_kind;
      current_length <= next_length;
      current_rest   <= next_rest;
      current_fec    <= next_fec;
      current_ind    <= next_ind;
    end
  end

  // Discard the words of a grant that is not sent
  assign drop_word = discarding && word_present;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      discarding <= 1'b0;
      after_cut  <= 1'b0;
    end else if (flush) begin
      discarding <= 1'b0;
      after_cut  <= 1'b0;
    end else begin
      if (discard_now || underrun) begin
        discarding <= 1'b1;
      end else if (drop_word && word_last) begin
        discarding <= 1'b0;
      end
      if (start_now) begin
        after_cut <= 1'b0;
      end else if (skip_now || drop_now || underrun) begin
        after_cut <= 1'b1;
      end
    end
  end

  // Build two burst bytes a cycle

  // Latch the overhead settings between bursts
  gtc_clk_gate u_overhead_gate (
    .clk        (clk_ln),
    .enable     (phase == PHASE_IDLE),
    .test_enable(scan_en),
    .gclk       (overhead_clk)
  );

  always_ff @(posedge overhead_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      pre_byte  <= '0;
      delimiter <= '0;
      onu_id    <= '0;
    end else begin
      pre_byte  <= sh_pre_byte;
      delimiter <= sh_delim;
      onu_id    <= sh_onu_id;
    end
  end

  // Plan the next codeword while the current one is sent
  us_codeword_plan u_codeword_plan (
    .bytes_left (grant_rest),
    .fec        (1'b1),
    .seg_kind   (plan_cw_kind),
    .seg_length (plan_cw_length),
    .bytes_after(plan_cw_rest)
  );

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      codeword_kind   <= '0;
      codeword_length <= '0;
      codeword_rest   <= '0;
    end else begin
      codeword_kind   <= plan_cw_kind;
      codeword_length <= plan_cw_length;
      codeword_rest   <= plan_cw_rest;
    end
  end

  // Give the first two overhead bytes of a new burst directly, to keep the start off the step logic
  assign start_value0 = (next_pre_len != 5'd0) ? pre_byte : delimiter[23:16];
  assign start_value1 = (next_pre_len >= 5'd2) ? pre_byte : ((next_pre_len == 5'd1) ? delimiter[23:16] : delimiter[15:8]);
  assign next_ok     = next_valid && !next_first && (next_status == STATUS_MATCHED);

  us_byte_step u_step0 (
    .phase            (phase),
    .overhead_left    (overhead_left),
    .seg_kind         (seg_kind),
    .seg_left         (seg_left),
    .grant_rest       (grant_rest),
    .grant_fec        (grant_fec),
    .first_kind       (current_kind),
    .first_length     (current_length),
    .first_rest       (current_rest),
    .first_fec        (current_fec),
    .codeword_kind    (codeword_kind),
    .codeword_length  (codeword_length),
    .codeword_rest    (codeword_rest),
    .next_ok          (next_ok),
    .next_kind        (next_kind),
    .next_length      (next_length),
    .next_rest        (next_rest),
    .next_fec         (next_fec),
    .pre_byte         (pre_byte),
    .delimiter        (delimiter),
    .onu_id           (onu_id),
    .ind              (current_ind),
    .phase_out        (phase_mid),
    .overhead_left_out(overhead_mid),
    .seg_kind_out     (seg_kind_mid),
    .seg_left_out     (seg_left_mid),
    .grant_rest_out   (grant_rest_mid),
    .grant_fec_out    (grant_fec_mid),
    .slot_kind        (kind0),
    .slot_value       (value0),
    .slot_data        (data0),
    .took_next        (took0)
  );

  us_byte_step u_step1 (
    .phase            (phase_mid),
    .overhead_left    (overhead_mid),
    .seg_kind         (seg_kind_mid),
    .seg_left         (seg_left_mid),
    .grant_rest       (grant_rest_mid),
    .grant_fec        (grant_fec_mid),
    .first_kind       (current_kind),
    .first_length     (current_length),
    .first_rest       (current_rest),
    .first_fec        (current_fec),
    .codeword_kind    (codeword_kind),
    .codeword_length  (codeword_length),
    .codeword_rest    (codeword_rest),
    .next_ok          (next_ok && !took0),
    .next_kind        (next_kind),
    .next_length      (next_length),
    .next_rest        (next_rest),
    .next_fec         (next_fec),
    .pre_byte         (pre_byte),
    .delimiter        (delimiter),
    .onu_id           (onu_id),
    .ind              (current_ind),
    .phase_out        (phase_end),
    .overhead_left_out(overhead_end),
    .seg_kind_out     (seg_kind_end),
    .seg_left_out     (seg_left_end),
    .grant_rest_out   (grant_rest_end),
    .grant_fec_out    (grant_fec_end),
    .slot_kind        (kind1),
    .slot_value       (value1),
    .slot_data        (data1),
    .took_next        (took1)
  );

  // Cut the burst when a byte of the grant being sent is missing, and end it

  // after slot 0 when the first byte of the following grant is
  assign miss0      = data0 && !avail_a;
  assign miss1      = data1 && !(data0 ? avail_b : avail_a);
  assign underrun   = miss0 || (miss1 && !took0);
  assign stop_early = miss1 && took0 && !miss0;
  assign took_next  = ((took0 && !stop_early) || took1) && !underrun && !flush;
  assign take_bytes = underrun ? 2'd0 : (2'(data0) + 2'(data1 && !stop_early));

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      phase         <= PHASE_IDLE;
      overhead_left <= '0;
      seg_kind      <= '0;
      seg_left      <= '0;
      grant_rest    <= '0;
      grant_fec     <= 1'b0;
      burst_shift   <= '0;
    end else if (flush || underrun || stop_early) begin
      phase <= PHASE_IDLE;
    end else if (start_now) begin
      phase         <= PHASE_OVERHEAD;
      overhead_left <= 6'(next_pre_len) + 6'd4;
      burst_shift   <= start_shift;
    end else begin
      phase         <= phase_end;
      overhead_left <= overhead_end;
      seg_kind      <= seg_kind_end;
      seg_left      <= seg_left_end;
      grant_rest    <= grant_rest_end;
      grant_fec     <= grant_fec_end;
    end
  end

  // Report dropped and skipped grants
  assign burst_live = (phase != PHASE_IDLE) || word_valid1 || word_valid2;

  gtc_clk_gate u_drop_seq_gate (
    .clk        (clk_ln),
    .enable     (drop_now),
    .test_enable(scan_en),
    .gclk       (drop_seq_clk)
  );

  gtc_clk_gate u_cut_seq_gate (
    .clk        (clk_ln),
    .enable     (cut_now),
    .test_enable(scan_en),
    .gclk       (cut_seq_clk)
  );

  always_ff @(posedge drop_seq_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      drop_pending_seq <= '0;
    end else begin
      drop_pending_seq <= next_seq;
    end
  end

  always_ff @(posedge cut_seq_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      cut_pending_seq <= '0;
    end else begin
      cut_pending_seq <= current_seq;
    end
  end

  // Count a burst that a flush cuts
  assign cut_now = flush && !flush_seen && burst_live;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      drop_pending     <= 1'b0;
      cut_pending      <= 1'b0;
      ev_grant_drop    <= 1'b0;
      ev_drop_seq      <= '0;
      ev_grant_skip    <= 1'b0;
      ev_skip_seq      <= '0;
    end else begin
      if (cut_now) begin
        cut_pending <= 1'b1;
      end else if (!gq_drop) begin
        cut_pending <= 1'b0;
      end

      if (drop_now) begin
        drop_pending <= 1'b1;
      end else if (!gq_drop && !cut_pending) begin
        drop_pending <= 1'b0;
      end

      // Send queue drops first, then cut bursts, then the burst builder's drops
      ev_grant_drop <= gq_drop || cut_pending || drop_pending;
      if (gq_drop) begin
        ev_drop_seq <= gq_drop_seq;
      end else if (cut_pending) begin
        ev_drop_seq <= cut_pending_seq;
      end else begin
        ev_drop_seq <= drop_pending_seq;
      end

      ev_grant_skip <= skip_now || (underrun && !flush);
      ev_skip_seq   <= skip_now ? next_seq : current_seq;
    end
  end

  // Carry the bytes to the pins

  // Register the two slots with their data bytes
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      slot_kind0_1  <= SLOT_NONE;
      slot_kind1_1  <= SLOT_NONE;
      slot_value0_1 <= '0;
      slot_value1_1 <= '0;
      word_valid1   <= 1'b0;
      word_shift1   <= '0;
      absorb0_1     <= 1'b0;
      absorb1_1     <= 1'b0;
    end else if (flush || underrun) begin
      slot_kind0_1 <= SLOT_NONE;
      slot_kind1_1 <= SLOT_NONE;
      word_valid1  <= 1'b0;
      absorb0_1    <= 1'b0;
      absorb1_1    <= 1'b0;
    end else if (start_now) begin
      slot_kind0_1  <= SLOT_PLAIN;
      slot_kind1_1  <= SLOT_PLAIN;
      slot_value0_1 <= start_value0;
      slot_value1_1 <= start_value1;
      word_valid1   <= 1'b1;
      word_shift1   <= start_shift;
      absorb0_1     <= 1'b0;
      absorb1_1     <= 1'b0;
    end else begin
      slot_kind0_1  <= kind0;
      slot_kind1_1  <= stop_early ? SLOT_NONE : kind1;
      slot_value0_1 <= data0 ? byte_a : value0;
      slot_value1_1 <= data1 ? (data0 ? byte_b : byte_a) : value1;
      word_valid1   <= kind0 != SLOT_NONE;
      word_shift1   <= burst_shift;
      absorb0_1     <= kind0 == SLOT_FEC_DATA;
      absorb1_1     <= (kind1 == SLOT_FEC_DATA) && !stop_early;
    end
  end

  // Fill in the parity
  us_rs_encoder u_rs (
    .clk    (clk_ln),
    .rst_n  (rst_ln_n),
    .clear  (!word_valid1),
    .absorb0(absorb0_1),
    .data0  (slot_value0_1),
    .absorb1(absorb1_1),
    .data1  (slot_value1_1),
    .parity0(parity0),
    .parity1(parity1)
  );

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      slot_kind0_2  <= SLOT_NONE;
      slot_kind1_2  <= SLOT_NONE;
      slot_value0_2 <= '0;
      slot_value1_2 <= '0;
      word_valid2   <= 1'b0;
      word_shift2   <= '0;
    end else if (flush) begin
      slot_kind0_2 <= SLOT_NONE;
      slot_kind1_2 <= SLOT_NONE;
      word_valid2  <= 1'b0;
    end else begin
      slot_kind0_2  <= slot_kind0_1;
      slot_kind1_2  <= slot_kind1_1;
      slot_value0_2 <= (slot_kind0_1 == SLOT_PARITY) ? parity0 : slot_value0_1;
      slot_value1_2 <= (slot_kind1_1 == SLOT_PARITY) ? parity1 : slot_value1_1;
      word_valid2   <= word_valid1;
      word_shift2   <= word_shift1;
    end
  end

  // Scramble from the BIP byte on
  assign counted0   = slot_kind0_2 >= SLOT_SCRAMBLED;
  assign counted1   = slot_kind1_2 >= SLOT_SCRAMBLED;
  assign scrambled0 = counted0 || (slot_kind0_2 == SLOT_BIP);
  assign scrambled1 = counted1 || (slot_kind1_2 == SLOT_BIP);

  us_scrambler u_scrambler (
    .clk     (clk_ln),
    .rst_n   (rst_ln_n),
    .clear   (flush),
    .restart0(slot_kind0_2 == SLOT_BIP),
    .restart1(slot_kind1_2 == SLOT_BIP),
    .advance0(scrambled0),
    .advance1(scrambled1),
    .key0    (key0),
    .key1    (key1)
  );

  // Send the previous burst's parity, then restart it from the BIP byte
  always_comb begin
    case (slot_kind0_2)
      SLOT_PLAIN: line0 = slot_value0_2;
      SLOT_BIP:   line0 = bip ^ key0;
      SLOT_NONE:  line0 = 8'h00;
      default:    line0 = slot_value0_2 ^ key0;
    endcase
    case (slot_kind1_2)
      SLOT_PLAIN: line1 = slot_value1_2;
      SLOT_BIP:   line1 = bip ^ key1;
      SLOT_NONE:  line1 = 8'h00;
      default:    line1 = slot_value1_2 ^ key1;
    endcase
  end

  assign bip_mid = (slot_kind0_2 == SLOT_BIP) ? line0 : (counted0 ? (bip ^ line0) : bip);
  assign bip_end = (slot_kind1_2 == SLOT_BIP) ? line1 : (counted1 ? (bip_mid ^ line1) : bip_mid);

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      bip <= '0;
    end else if (flush) begin
      bip <= '0;
    end else begin
      bip <= bip_end;
    end
  end

  // Align to the line and drive the pins
  us_align_shifter u_shifter (
    .clk        (clk_ln),
    .rst_n      (rst_ln_n),
    .clear      (flush),
    .word       ({line0, line1}),
    .word_valid (word_valid2),
    .word_half  (slot_kind1_2 == SLOT_NONE),
    .shift      (word_shift2),
    .tx_data    (tx_data),
    .tx_burst_en(tx_burst_en)
  );

  // Mark the rx_pclk edge that starts each tx word
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      tx_phase <= 1'b0;
    end else begin
      tx_phase <= !tx_phase;
    end
  end

endmodule
