// Upstream burst builder

module us_burst #(
  parameter int NUM_TCONT = 16
) (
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
  input  logic [4:0]  hd_tcont,
  input  logic        hd_ploam,
  input  logic [1:0]  hd_dbru,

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
  output logic [7:0]  ev_skip_seq,

  // Grant outcomes
  output logic        go_valid,
  output logic        go_sent,
  output logic        go_toggle,
  output logic [7:0]  go_seq,

  // Frames on the line: BEGUN, END or CUT, with the T-CONT
  output logic [1:0]  go_event,
  output logic [4:0]  go_event_tcont,

  // Grants whose header is due soon, counted in Gray code
  output logic [7:0]  up_hurry_gray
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

  localparam logic [1:0] EVENT_NONE  = 2'd0;
  localparam logic [1:0] EVENT_BEGUN = 2'd1;
  localparam logic [1:0] EVENT_END   = 2'd2;
  localparam logic [1:0] EVENT_CUT   = 2'd3;

  localparam logic [2:0] PLACE_PAYLOAD = 3'd5;

  // Hold the 2 x NT grants of ours that one map can carry, rounded up to a power of two
  localparam int PLAN_DEPTH = 2 ** $clog2(2 * NUM_TCONT);
  localparam int PW         = $clog2(PLAN_DEPTH);

  // Count a header as due soon 65,536 bit times (26.3 us) before its burst's
  // start compare. us_payload fills u_stage in that time even with the content
  // it writes most slowly (frames of 1 byte, about 2,900 core_clk cycles for
  // 255 words), so a grant that waited before its header leaves the line no
  // less lead than one that never waited.
  localparam logic [19:0] HURRY_TIME = 20'd65536;

  typedef struct packed {
    logic [7:0]  seq;
    logic        fec;
    logic        first;
    logic [15:0] len;
    logic [4:0]  tcont;
    logic        ploam;
    logic [1:0]  dbru;
    logic        gem;
    logic [PW:0] burst;
  } plan_entry_t;

  // Place in the GEM frames of the grant on the line: PLOAMu and DBRu bytes to
  // skip, data bytes left, header byte or payload, and PLI then payload bytes left
  typedef struct packed {
    logic        gem;
    logic [4:0]  tcont;
    logic [4:0]  skip;
    logic [15:0] left;
    logic [2:0]  place;
    logic [11:0] count;
    logic        last;
  } piece_t;

  typedef struct packed {
    logic [1:0] event_kind;
    piece_t     piece;
  } piece_step_t;

  typedef struct packed {
    logic [4:0]  pre_len;
    logic [2:0]  target_frame;
    logic [18:0] target_time;
  } start_entry_t;

  typedef struct packed {
    logic [PW:0]  order;
    logic [7:0]   seq;
    logic         fec;
    logic         first;
    logic [4:0]   tcont;
    logic         ploam;
    logic [1:0]   dbru;
    logic         gem;
    logic [PW:0]  burst;
    logic [1:0]   kind;
    logic [15:0]  length;
    logic [15:0]  rest;
    logic [15:0]  len;
  } slot_t;

  logic         flush;
  logic         flush_seen;
  logic         flush_cause;

  logic         queue_push;
  logic [15:0]  hd_bytes;
  logic [PW:0]  queue_write;
  logic [PW:0]  queue_read;
  logic [PW:0]  queue_count;
  plan_entry_t  planned;
  plan_entry_t  queue_entry [PLAN_DEPTH];
  logic [1:0]   queue_status [PLAN_DEPTH];
  logic [7:0]   queue_ind [PLAN_DEPTH];

  logic         start_push;
  logic         start_pop;
  logic [PW:0]  start_write;
  logic [PW:0]  start_read;
  logic [PW:0]  start_count;
  logic [1:0]   start_age;
  start_entry_t start_planned;
  start_entry_t start_entry [PLAN_DEPTH];
  start_entry_t start_head;
  logic [9:0]   lead_time;
  logic [19:0]  early_time;

  logic [PW-1:0] read_after;
  plan_entry_t  fresh_entry [2];
  logic [1:0]   fresh_stored [2];
  logic [7:0]   fresh_stored_ind [2];
  logic [1:0]   fresh_kind [2];
  logic [15:0]  fresh_length [2];
  logic [15:0]  fresh_rest [2];
  logic         fresh_hit [2];
  slot_t        fresh [2];
  logic [1:0]   fresh_status [2];
  logic [7:0]   fresh_ind [2];
  logic         fresh_ready [2];

  slot_t        next_slot;
  logic         next_valid;
  logic [1:0]   next_status;
  logic [7:0]   next_ind;
  slot_t        later_slot;
  logic         later_valid;
  logic [1:0]   later_status;
  logic [7:0]   later_ind;
  logic         next_clk;
  logic         later_clk;
  logic         next_change;
  logic         later_change;
  logic [1:0]   leave_count;
  logic [1:0]   held_count;
  logic [1:0]   load_count;
  slot_t        next_fill;
  logic         next_fill_valid;
  logic [1:0]   next_fill_status;
  logic [7:0]   next_fill_ind;
  slot_t        later_fill;
  logic         later_fill_valid;
  logic [1:0]   later_fill_status;
  logic [7:0]   later_fill_ind;
  logic [1:0]   next_updated;
  logic [7:0]   next_updated_ind;
  logic [1:0]   later_updated;
  logic [7:0]   later_updated_ind;

  logic [PW:0]  check_order;
  plan_entry_t  check_entry;
  logic [15:0]  check_len;
  logic         check_fec;
  logic         check_in_next;
  logic         check_in_later;
  logic         check_result;
  logic         result_in_queue;
  logic         chk_valid;
  logic [7:0]   chk_seq;
  logic [15:0]  chk_bytes;
  logic         chk_match;
  logic         chk_bad;
  logic [7:0]   chk_ind;

  logic [1:0]   take_bytes;
  logic         drop_word;
  logic [7:0]   byte_a;
  logic [7:0]   byte_b;
  logic         avail_a;
  logic         avail_b;
  logic         word_present;
  logic         word_last;

  logic         start_hit;
  logic         start_past;
  logic [3:0]   start_shift;

  logic [1:0]   phase;
  logic [5:0]   overhead_left;
  logic [1:0]   seg_kind;
  logic [15:0]  seg_left;
  logic [15:0]  grant_rest;
  logic         grant_fec;
  logic         discarding;
  logic         after_cut;
  logic         settings_ok;
  logic         late_start;
  logic         decide_first;
  logic         decide_follow;
  logic         start_now;
  logic         odd_start;
  logic         skip_now;
  logic         drop_now;
  logic         discard_now;
  logic         next_matched;
  logic         later_matched;
  logic         next_words;
  logic         later_words;
  logic         next_ok;
  logic         later_ok;
  logic         step1_ok;
  slot_t        step1_next;
  logic         pass0;
  logic         pass1;
  logic         step_skip;
  logic         skip_later;
  logic         skip_next;
  logic         take0;
  logic         take1;
  logic         leave_next;
  logic         leave_later;
  logic         sent_next;
  logic         sent_later;
  logic         drop_pending;
  logic [7:0]   drop_pending_seq;
  logic         cut_pending;
  logic [7:0]   cut_pending_seq;
  logic         underrun;
  logic         miss0;
  logic         miss1;
  logic         stop_early;
  logic         burst_live;
  logic         cut_now;
  logic         drop_seq_clk;
  logic         cut_seq_clk;

  logic         outcome_waiting;
  logic         outcome_bit;
  logic [PLAN_DEPTH-1:0] outcome_sent;
  logic [PW-1:0] outcome_write;
  logic [PW-1:0] outcome_read;
  logic [PW:0]  outcome_count;
  logic [7:0]   outcome_seq;
  logic         give_valid;
  logic         give_sent;
  logic [7:0]   give_seq;
  logic         push_a;
  logic         push_a_sent;
  logic         push_b;
  logic [PW+2:0] grants_open;

  logic [NUM_TCONT-1:0] epoch;
  logic         next_epoch;
  logic         later_epoch;
  logic         next_stale;
  logic         later_stale;
  logic         next_good;
  logic         later_good;
  logic         toggle_next;
  logic         toggle_later;
  logic [PLAN_DEPTH-1:0] outcome_toggle;
  logic         give_toggle;
  logic         push_a_toggle;

  logic [PW:0]  check_burst;
  logic [PW:0]  check_burst_held;
  logic [1:0]   hurry_age;
  logic [7:0]   hurry_target;
  logic [7:0]   hurry_gap;
  logic [7:0]   hurry_count;
  logic [PW:0]  check_ahead;
  start_entry_t check_start;
  logic [19:0]  hurry_early;
  logic [18:0]  hurry_time;
  logic [2:0]   hurry_frame;
  logic         hurry_hit;
  logic         hurry_past;
  logic         hurry_now;

  logic         current_clk;
  logic [7:0]   current_seq;
  logic [1:0]   current_kind;
  logic [15:0]  current_length;
  logic [15:0]  current_rest;
  logic         current_fec;
  logic [7:0]   current_ind;
  slot_t        current_source;
  logic [7:0]   current_source_ind;
  logic         overhead_clk;
  logic [7:0]   pre_byte;
  logic [23:0]  delimiter;
  logic [7:0]   onu_id;
  logic [3:0]   burst_shift;
  logic [7:0]   start_value0;
  logic [7:0]   start_value1;
  logic [1:0]   codeword_kind;
  logic [15:0]  codeword_length;
  logic [15:0]  codeword_rest;
  logic [1:0]   plan_cw_kind;
  logic [15:0]  plan_cw_length;
  logic [15:0]  plan_cw_rest;
  logic [1:0]   phase_mid;
  logic [5:0]   overhead_mid;
  logic [1:0]   seg_kind_mid;
  logic [15:0]  seg_left_mid;
  logic [15:0]  grant_rest_mid;
  logic         grant_fec_mid;
  logic [2:0]   kind0;
  logic [7:0]   value0;
  logic         data0;
  logic         done0;
  logic         took0;
  logic [1:0]   phase_end;
  logic [5:0]   overhead_end;
  logic [1:0]   seg_kind_end;
  logic [15:0]  seg_left_end;
  logic [15:0]  grant_rest_end;
  logic         grant_fec_end;
  logic [2:0]   kind1;
  logic [7:0]   value1;
  logic         data1;
  logic         done1;
  logic         took1;
  logic [2:0]   slot_kind0_1;
  logic [2:0]   slot_kind1_1;
  logic [7:0]   slot_value0_1;
  logic [7:0]   slot_value1_1;
  logic         word_valid1;
  logic         absorb0_1;
  logic         absorb1_1;
  logic [3:0]   word_shift1;
  logic [2:0]   slot_kind0_2;
  logic [2:0]   slot_kind1_2;
  logic [7:0]   slot_value0_2;
  logic [7:0]   slot_value1_2;
  logic         word_valid2;
  logic [3:0]   word_shift2;
  logic [7:0]   parity0;
  logic [7:0]   parity1;
  logic [7:0]   key0;
  logic [7:0]   key1;
  logic [7:0]   bip;
  logic [7:0]   line0;
  logic [7:0]   line1;
  logic [7:0]   bip_mid;
  logic [7:0]   bip_end;
  logic         counted0;
  logic         counted1;
  logic         scrambled0;
  logic         scrambled1;

  piece_t       piece;
  piece_t       piece_fresh;
  piece_t       piece_mid;
  piece_t       piece_after;
  piece_step_t  piece_step0;
  piece_step_t  piece_step1;
  slot_t        piece_source;
  logic [15:0]  piece_bytes;
  logic         piece_gem;
  logic [4:0]   piece_fields;
  logic         piece_take0;
  logic         piece_take1;
  logic [7:0]   piece_value1;
  logic [1:0]   event0;
  logic [1:0]   event1;
  logic [1:0]   event_kind0;
  logic [4:0]   event_tcont0;
  logic         event_slot0;
  logic         cut_grant;
  logic         cut_clk;
  logic [4:0]   cut_tcont;
  logic [1:0]   event_kind1;
  logic [4:0]   event_tcont1;
  logic         event_slot1;
  logic         cut1;
  logic [1:0]   event_kind2;
  logic [4:0]   event_tcont2;
  logic         event_slot2;
  logic         cut2;
  logic         late2;
  logic         now2;
  logic [1:0]   event_kind3;
  logic [4:0]   event_tcont3;
  logic         cut3;
  logic [1:0]   event_out;
  logic [4:0]   event_out_tcont;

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

  assign flush       = up_flush_ln;
  assign flush_cause = core_reset_ln || !fr_sync;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      flush_seen <= 1'b1;
    end else begin
      flush_seen <= flush;
    end
  end

  // Take one grant a cycle from the head of the grant queue
  assign queue_count = queue_write - queue_read;
  assign start_count = start_write - start_read;
  assign hd_ready    = (queue_count != (PW+1)'(PLAN_DEPTH)) && (start_count != (PW+1)'(PLAN_DEPTH)) && !flush;
  assign queue_push  = hd_valid && hd_ready;
  assign start_push  = queue_push && hd_first;

  assign planned.seq   = hd_seq;
  assign planned.fec   = hd_fec;
  assign planned.first = hd_first;
  assign planned.len   = hd_len;
  assign planned.tcont = hd_tcont;
  assign planned.ploam = hd_ploam;
  assign planned.dbru  = hd_dbru;
  assign planned.burst = hd_first ? start_write : start_write - (PW+1)'(1);

  // Mark a grant that takes its T-CONT's frames, as us_payload decides it
  us_grant_bytes u_plan_bytes (
    .length(hd_len),
    .fec   (hd_fec),
    .bytes (hd_bytes)
  );

  us_grant_gem #(
    .NUM_TCONT(NUM_TCONT)
  ) u_plan_gem (
    .tcont      (hd_tcont),
    .data_bytes (hd_bytes),
    .ploam      (hd_ploam),
    .dbru       (hd_dbru),
    .gem        (planned.gem),
    .field_bytes()
  );

  // Aim the compare at the first preamble bit, less the 160 bit times of the pipeline
  assign lead_time  = {1'b0, sh_pre_len, 4'd0} + 10'd256;
  assign early_time = {1'b0, hd_time} - {10'd0, lead_time};

  // Work out the start of a first grant's burst on the way in
  always_comb begin
    start_planned.pre_len = sh_pre_len;
    if (early_time[19]) begin
      start_planned.target_time  = 19'(early_time + {1'b0, FRAME_TIME});
      start_planned.target_frame = hd_frame - 3'd1;
    end else begin
      start_planned.target_time  = early_time[18:0];
      start_planned.target_frame = hd_frame;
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

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else if (flush) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_write <= queue_write + (PW+1)'(queue_push);
      queue_read  <= queue_read + (PW+1)'(load_count);
    end
  end

  // Queue the start of every first grant apart
  // The compare then runs on the oldest first grant not yet decided, wherever it waits,
  // and is ready when that grant reaches the next-grant slot, however short the grants
  // before it.
  for (genvar slot = 0; slot < PLAN_DEPTH; slot++) begin : g_start
    logic         entry_clk;
    start_entry_t fields;

    gtc_clk_gate u_gate (
      .clk        (clk_ln),
      .enable     (start_push && (start_write[PW-1:0] == PW'(slot))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_ln_n) begin
      if (!rst_ln_n) begin
        fields <= '0;
      end else begin
        fields <= start_planned;
      end
    end

    assign start_entry[slot] = fields;
  end

  assign start_head = start_entry[start_read[PW-1:0]];
  assign start_pop  = leave_next && next_slot.first;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      start_write <= '0;
      start_read  <= '0;
      start_age   <= '0;
    end else if (flush) begin
      start_write <= '0;
      start_read  <= '0;
      start_age   <= '0;
    end else begin
      start_write <= start_write + (PW+1)'(start_push);
      start_read  <= start_read + (PW+1)'(start_pop);
      if (start_pop || (start_count == '0)) begin
        start_age <= '0;
      end else if (start_age != 2'd2) begin
        start_age <= start_age + 2'd1;
      end
    end
  end

  // Read the two grants at the head of the queue
  // Both reads index the whole queue, because a read of each half, swapped by the
  // head's lowest bit, left an index out of range that the equivalence reference
  // takes as an x.
  assign read_after = queue_read[PW-1:0] + PW'(1);

  always_comb begin
    fresh_entry[0]      = queue_entry[queue_read[PW-1:0]];
    fresh_entry[1]      = queue_entry[read_after];
    fresh_stored[0]     = queue_status[queue_read[PW-1:0]];
    fresh_stored[1]     = queue_status[read_after];
    fresh_stored_ind[0] = queue_ind[queue_read[PW-1:0]];
    fresh_stored_ind[1] = queue_ind[read_after];
  end

  // Plan the first codeword of both
  for (genvar index = 0; index < 2; index++) begin : g_fresh
    us_codeword_plan u_first_plan (
      .bytes_left (fresh_entry[index].len),
      .fec        (fresh_entry[index].fec),
      .seg_kind   (fresh_kind[index]),
      .seg_length (fresh_length[index]),
      .bytes_after(fresh_rest[index])
    );

    assign fresh_ready[index] = queue_count > (PW+1)'(index);
    assign fresh_hit[index]   = result_in_queue && (check_order == queue_read + (PW+1)'(index));

    assign fresh[index].order  = queue_read + (PW+1)'(index);
    assign fresh[index].seq    = fresh_entry[index].seq;
    assign fresh[index].fec    = fresh_entry[index].fec;
    assign fresh[index].first  = fresh_entry[index].first;
    assign fresh[index].tcont  = fresh_entry[index].tcont;
    assign fresh[index].ploam  = fresh_entry[index].ploam;
    assign fresh[index].dbru   = fresh_entry[index].dbru;
    assign fresh[index].gem    = fresh_entry[index].gem;
    assign fresh[index].burst  = fresh_entry[index].burst;
    assign fresh[index].kind   = fresh_kind[index];
    assign fresh[index].length = fresh_length[index];
    assign fresh[index].rest   = fresh_rest[index];
    assign fresh[index].len    = fresh_entry[index].len;

    // Take a header result that lands in the cycle the grant leaves the queue
    always_comb begin
      fresh_status[index] = fresh_stored[index];
      fresh_ind[index]    = fresh_stored_ind[index];
      if (fresh_hit[index] && chk_match) begin
        fresh_status[index] = STATUS_MATCHED;
        fresh_ind[index]    = chk_ind;
      end else if (fresh_hit[index]) begin
        fresh_status[index] = STATUS_BAD;
      end
    end
  end

  // Hold the next two grants for their start
  // Both slots are refilled in the cycle that empties them, because two grants of one
  // byte are sent in one cycle and the two after them are needed in the next.
  assign leave_count = 2'(leave_next) + 2'(leave_later);
  assign held_count  = 2'(next_valid) + 2'(later_valid) - leave_count;

  always_comb begin
    next_updated      = next_status;
    next_updated_ind  = next_ind;
    later_updated     = later_status;
    later_updated_ind = later_ind;
    if (check_in_next && chk_match) begin
      next_updated     = STATUS_MATCHED;
      next_updated_ind = chk_ind;
    end else if (check_in_next && chk_bad) begin
      next_updated = STATUS_BAD;
    end
    if (check_in_later && chk_match) begin
      later_updated     = STATUS_MATCHED;
      later_updated_ind = chk_ind;
    end else if (check_in_later && chk_bad) begin
      later_updated = STATUS_BAD;
    end
  end

  // Keep what stays, move the second grant up, and fill from the queue
  always_comb begin
    next_fill         = next_slot;
    next_fill_valid   = next_valid;
    next_fill_status  = next_updated;
    next_fill_ind     = next_updated_ind;
    later_fill        = later_slot;
    later_fill_valid  = later_valid;
    later_fill_status = later_updated;
    later_fill_ind    = later_updated_ind;
    load_count        = 2'd0;
    next_change       = 1'b0;
    later_change      = 1'b0;
    case (held_count)
      2'd1: begin
        if (leave_next) begin
          next_change      = 1'b1;
          next_fill        = later_slot;
          next_fill_status = later_updated;
          next_fill_ind    = later_updated_ind;
        end
        next_fill_valid   = 1'b1;
        later_change      = fresh_ready[0];
        later_fill        = fresh[0];
        later_fill_valid  = fresh_ready[0];
        later_fill_status = fresh_status[0];
        later_fill_ind    = fresh_ind[0];
        load_count        = 2'(fresh_ready[0]);
      end
      2'd0: begin
        next_change       = fresh_ready[0];
        next_fill         = fresh[0];
        next_fill_valid   = fresh_ready[0];
        next_fill_status  = fresh_status[0];
        next_fill_ind     = fresh_ind[0];
        later_change      = fresh_ready[1];
        later_fill        = fresh[1];
        later_fill_valid  = fresh_ready[1];
        later_fill_status = fresh_status[1];
        later_fill_ind    = fresh_ind[1];
        load_count        = 2'(fresh_ready[0]) + 2'(fresh_ready[1]);
      end
      default: begin
      end
    endcase
    if (flush) begin
      load_count   = 2'd0;
      next_change  = 1'b0;
      later_change = 1'b0;
    end
  end

  gtc_clk_gate u_next_gate (
    .clk        (clk_ln),
    .enable     (next_change),
    .test_enable(scan_en),
    .gclk       (next_clk)
  );

  gtc_clk_gate u_later_gate (
    .clk        (clk_ln),
    .enable     (later_change),
    .test_enable(scan_en),
    .gclk       (later_clk)
  );

  always_ff @(posedge next_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      next_slot <= '0;
    end else begin
      next_slot <= next_fill;
    end
  end

  always_ff @(posedge later_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      later_slot <= '0;
    end else begin
      later_slot <= later_fill;
    end
  end

  // Carry the header check result along with each grant
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      next_valid   <= 1'b0;
      next_status  <= STATUS_PENDING;
      next_ind     <= '0;
      later_valid  <= 1'b0;
      later_status <= STATUS_PENDING;
      later_ind    <= '0;
    end else if (flush) begin
      next_valid   <= 1'b0;
      next_status  <= STATUS_PENDING;
      later_valid  <= 1'b0;
      later_status <= STATUS_PENDING;
    end else begin
      next_valid   <= next_fill_valid;
      next_status  <= next_fill_status;
      next_ind     <= next_fill_ind;
      later_valid  <= later_fill_valid;
      later_status <= later_fill_status;
      later_ind    <= later_fill_ind;
    end
  end

  // Read the staging FIFO

  // Check headers in grant order, from the oldest grant whose header is not checked yet
  assign check_in_next  = next_valid && (check_order == next_slot.order);
  assign check_in_later = later_valid && (check_order == later_slot.order);
  assign check_entry    = queue_entry[check_order[PW-1:0]];

  always_comb begin
    if (check_in_next) begin
      chk_seq   = next_slot.seq;
      check_len = next_slot.len;
      check_fec = next_slot.fec;
    end else if (check_in_later) begin
      chk_seq   = later_slot.seq;
      check_len = later_slot.len;
      check_fec = later_slot.fec;
    end else begin
      chk_seq   = check_entry.seq;
      check_len = check_entry.len;
      check_fec = check_entry.fec;
    end
  end

  us_grant_bytes u_check_bytes (
    .length(check_len),
    .fec   (check_fec),
    .bytes (chk_bytes)
  );

  assign chk_valid       = (check_order != queue_write) && !flush;
  assign check_result    = chk_match || chk_bad;
  assign result_in_queue = check_result && !check_in_next && !check_in_later;

  // Step past a grant once its header is checked, or once it leaves unchecked
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      check_order <= '0;
    end else if (flush) begin
      check_order <= '0;
    end else if (check_result || (check_in_next && leave_next) || (check_in_later && leave_later)) begin
      check_order <= check_order + (PW+1)'(1);
    end
  end

  us_stage_reader #(
    .QUEUE_DEPTH(PLAN_DEPTH)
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
    .target_frame(start_head.target_frame),
    .target_time (start_head.target_time),
    .cur_frame   (cur_frame),
    .cur_time    (cur_time),
    .start_hit   (start_hit),
    .start_past  (start_past),
    .start_shift (start_shift)
  );

  // Tell us_payload which grants' headers are due soon
  // hurry_count runs up to the sequence number after the oldest grant whose
  // header is not checked yet once that grant is due within HURRY_TIME, one
  // step a cycle, so that it crosses as a Gray count and us_payload can tell
  // for which grant the line side has no time left.
  always_comb begin
    if (check_in_next) begin
      check_burst = next_slot.burst;
    end else if (check_in_later) begin
      check_burst = later_slot.burst;
    end else begin
      check_burst = check_entry.burst;
    end
  end

  assign check_ahead = check_burst - start_read;
  assign check_start = start_entry[check_burst[PW-1:0]];
  assign hurry_early = {1'b0, check_start.target_time} - HURRY_TIME;

  always_comb begin
    if (hurry_early[19]) begin
      hurry_time  = 19'(hurry_early + {1'b0, FRAME_TIME});
      hurry_frame = check_start.target_frame - 3'd1;
    end else begin
      hurry_time  = hurry_early[18:0];
      hurry_frame = check_start.target_frame;
    end
  end

  us_start_compare u_hurry_compare (
    .clk         (clk_ln),
    .rst_n       (rst_ln_n),
    .target_frame(hurry_frame),
    .target_time (hurry_time),
    .cur_frame   (cur_frame),
    .cur_time    (cur_time),
    .start_hit   (hurry_hit),
    .start_past  (hurry_past),
    .start_shift ()
  );

  // Trust the compare only two cycles after its burst was selected, as its pipeline needs
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      check_burst_held <= '0;
      hurry_age        <= '0;
    end else begin
      check_burst_held <= check_burst;
      if (check_burst != check_burst_held) begin
        hurry_age <= '0;
      end else if (hurry_age != 2'd2) begin
        hurry_age <= hurry_age + 2'd1;
      end
    end
  end

  assign hurry_now    = check_ahead[PW]
                        || ((hurry_age == 2'd2) && (check_burst == check_burst_held) && (hurry_hit || hurry_past));
  assign hurry_target = chk_seq + 8'(hurry_now);
  assign hurry_gap    = hurry_target - hurry_count;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      hurry_count   <= '0;
      up_hurry_gray <= '0;
    end else begin
      if (chk_valid && (hurry_gap != 8'd0) && !hurry_gap[7]) begin
        hurry_count <= hurry_count + 8'd1;
      end
      up_hurry_gray <= hurry_count ^ (hurry_count >> 1);
    end
  end

  // Decide each grant
  assign settings_ok = sh_valid && sh_up_en;

  // Refuse a header written on the frames of a grant of its T-CONT that was not sent
  // us_payload writes a grant's T-CONT epoch into Ind bit 0 of its header, and
  // both sides turn the epoch over for each such grant, the line side when it
  // decides the grant and us_payload when it rolls the T-CONT back. A header
  // written in between carries the old epoch. A grant whose header has not
  // matched turns the epoch over too, since us_payload follows go_toggle.
  always_comb begin
    next_epoch  = 1'b0;
    later_epoch = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (next_slot.tcont == 5'(t)) begin
        next_epoch = epoch[t];
      end
      if (later_slot.tcont == 5'(t)) begin
        later_epoch = epoch[t];
      end
    end
  end

  assign next_stale  = next_slot.gem && (next_status == STATUS_MATCHED) && (next_ind[0] != next_epoch);
  assign later_stale = later_slot.gem && (later_status == STATUS_MATCHED) && (later_ind[0] != later_epoch);
  assign next_good   = (next_status == STATUS_MATCHED) && !next_stale;
  assign later_good  = (later_status == STATUS_MATCHED) && !later_stale;

  // Start a burst whose first byte follows at once the byte that ends the burst before
  // it, when that byte is the first of its cycle. The new burst then takes the second
  // byte of the cycle and the old burst's shift, which puts it at the same line time.
  assign late_start = (phase != PHASE_IDLE) && (phase_mid == PHASE_IDLE) && !miss0 && start_hit
                      && !burst_shift[3] && start_shift[3] && (start_shift[2:0] == burst_shift[2:0]);

  assign decide_first  = !flush && next_valid && next_slot.first && (start_age == 2'd2) && !discarding
                         && ((phase == PHASE_IDLE) || late_start);
  assign decide_follow = !flush && next_valid && !next_slot.first && (phase == PHASE_IDLE) && !discarding;

  // Start, skip or drop the next grant, one decision a cycle
  always_comb begin
    start_now = 1'b0;
    skip_now  = 1'b0;
    drop_now  = 1'b0;
    if (decide_first && start_hit) begin
      if (!settings_ok) begin
        drop_now = !drop_pending;
      end else if (next_good) begin
        start_now = 1'b1;
      end else begin
        skip_now = 1'b1;
      end
    end else if (decide_first && start_past) begin
      drop_now = !drop_pending;
    end else if (decide_follow) begin
      if (!after_cut || (next_status == STATUS_BAD)) begin
        skip_now = 1'b1;
      end else begin
        drop_now = !drop_pending;
      end
    end
  end

  assign odd_start = start_now && (phase != PHASE_IDLE);

  // Skip a following grant at the byte that ends the grant before it, when its header
  // has not matched, so that a burst right behind it finds it gone
  assign next_ok    = next_valid && !next_slot.first && next_good;
  assign later_ok   = later_valid && !later_slot.first && later_good;
  assign step1_ok   = took0 ? later_ok : next_ok;
  assign step1_next = took0 ? later_slot : next_slot;
  assign pass0      = done0 && next_valid && !next_slot.first && !next_ok;
  assign pass1      = done1 && (took0 ? (later_valid && !later_slot.first && !later_ok)
                                      : (next_valid && !next_slot.first && !next_ok));
  assign step_skip  = (pass0 || pass1) && !underrun && !stop_early && !flush;
  assign skip_later = step_skip && pass1 && took0;
  assign skip_next  = step_skip && !skip_later;

  // Count what leaves the slots, N1 before N2
  assign take0       = took0 && !stop_early && !underrun && !flush;
  assign take1       = took1 && !stop_early && !underrun && !flush;
  assign leave_next  = take0 || take1 || start_now || skip_now || drop_now || skip_next;
  assign leave_later = (take0 && take1) || skip_later;
  assign sent_next   = take0 || take1 || start_now;
  assign sent_later  = take0 && take1;

  // Turn a T-CONT's epoch over for each grant of its frames that is not sent or is cut
  assign toggle_next  = (skip_now || drop_now || skip_next) && next_slot.gem && !next_stale;
  assign toggle_later = skip_later && later_slot.gem && !later_stale;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      epoch <= '0;
    end else if (flush) begin
      epoch <= '0;
    end else begin
      for (int t = 0; t < NUM_TCONT; t++) begin
        epoch[t] <= epoch[t] ^ (toggle_next && next_slot.tcont == 5'(t))
                             ^ (toggle_later && later_slot.tcont == 5'(t))
                             ^ (cut_grant && piece.tcont == 5'(t));
      end
    end
  end

  // A grant can match in the cycle that passes it, and then its words must go too
  // A FEC grant of 16 bytes or less carries no data byte, so it leaves no word.
  assign next_words    = next_slot.fec ? (next_slot.len > 16'd16) : (next_slot.len != 16'd0);
  assign later_words   = later_slot.fec ? (later_slot.len > 16'd16) : (later_slot.len != 16'd0);
  assign next_matched  = (next_status == STATUS_MATCHED) || (check_in_next && chk_match);
  assign later_matched = (later_status == STATUS_MATCHED) || (check_in_later && chk_match);
  assign discard_now   = ((skip_now || drop_now || skip_next) && next_matched && next_words)
                         || (skip_later && later_matched && later_words);

  // Keep the grant being sent
  assign current_source     = (take0 && take1) ? later_slot : next_slot;
  assign current_source_ind = (take0 && take1) ? later_ind : next_ind;

  gtc_clk_gate u_current_gate (
    .clk        (clk_ln),
    .enable     (start_now || take0 || take1),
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
      current_seq    <= current_source.seq;
      current_kind   <= current_source.kind;
      current_length <= current_source.length;
      current_rest   <= current_source.rest;
      current_fec    <= current_source.fec;
      current_ind    <= {current_source_ind[7:1], 1'b0};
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
      end else if (skip_now || drop_now || step_skip || underrun) begin
        after_cut <= 1'b1;
      end
    end
  end

  // Give one outcome a cycle for every grant, in grant order
  // Two grants can leave the slots in one cycle, so the later outcomes wait in a queue of
  // sent flags. Their sequence numbers follow on from the oldest one waiting, because
  // us_grant numbers every grant that it hands on.
  assign outcome_waiting = outcome_count != '0;
  assign outcome_bit     = outcome_sent[outcome_read];
  assign give_valid      = outcome_waiting || leave_next;
  assign give_sent       = outcome_waiting ? outcome_bit : sent_next;
  assign give_toggle     = outcome_waiting ? outcome_toggle[outcome_read] : toggle_next;
  assign give_seq        = outcome_waiting ? outcome_seq : next_slot.seq;

  assign push_a        = outcome_waiting ? leave_next : leave_later;
  assign push_a_sent   = outcome_waiting ? sent_next : sent_later;
  assign push_a_toggle = outcome_waiting ? toggle_next : toggle_later;
  assign push_b        = outcome_waiting && leave_later;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      outcome_sent   <= '0;
      outcome_toggle <= '0;
      outcome_write  <= '0;
      outcome_read   <= '0;
      outcome_count  <= '0;
      outcome_seq   <= '0;
    end else if (flush) begin
      outcome_write <= '0;
      outcome_read  <= '0;
      outcome_count <= '0;
    end else begin
      if (push_a) begin
        outcome_sent[outcome_write]   <= push_a_sent;
        outcome_toggle[outcome_write] <= push_a_toggle;
      end
      if (push_b) begin
        outcome_sent[outcome_write + PW'(1)]   <= sent_later;
        outcome_toggle[outcome_write + PW'(1)] <= toggle_later;
      end
      outcome_write <= outcome_write + PW'(push_a) + PW'(push_b);
      outcome_read  <= outcome_read + PW'(outcome_waiting);
      outcome_count <= outcome_count + (PW+1)'(push_a) + (PW+1)'(push_b) - (PW+1)'(outcome_waiting);
      if (outcome_waiting) begin
        outcome_seq <= outcome_seq + 8'd1;
      end else begin
        outcome_seq <= later_slot.seq;
      end
    end
  end

  // Give nothing in a cycle with up_flush_ln high, nor at the edge that raises it
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      go_valid  <= 1'b0;
      go_sent   <= 1'b0;
      go_toggle <= 1'b0;
      go_seq    <= '0;
    end else begin
      go_valid  <= give_valid && !flush && !flush_cause;
      go_sent   <= give_sent;
      go_toggle <= give_toggle;
      go_seq    <= give_seq;
    end
  end

  // Check that every grant taken gets exactly one outcome, in grant order
  assign grants_open = (PW+3)'(queue_count) + (PW+3)'(next_valid) + (PW+3)'(later_valid)
                       + (PW+3)'(outcome_count);

  assert property (@(posedge clk_ln) disable iff (!rst_ln_n)
                   !flush && !$past(flush) |-> grants_open == $past(grants_open)
                   + (PW+3)'($past(queue_push)) - (PW+3)'($past(give_valid)));
  assert property (@(posedge clk_ln) disable iff (!rst_ln_n) outcome_count <= (PW+1)'(PLAN_DEPTH));
  assert property (@(posedge clk_ln) disable iff (!rst_ln_n)
                   leave_later |-> later_slot.seq == next_slot.seq + 8'd1);
  assert property (@(posedge clk_ln) disable iff (!rst_ln_n)
                   outcome_waiting && leave_next |-> next_slot.seq == outcome_seq + 8'(outcome_count));
  assert property (@(posedge clk_ln) disable iff (!rst_ln_n)
                   next_valid && next_slot.first |-> start_count != '0);
  assert property (@(posedge clk_ln) disable iff (!rst_ln_n) !(later_valid && !next_valid));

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
  assign start_value0 = (start_head.pre_len != 5'd0) ? pre_byte : delimiter[23:16];
  assign start_value1 = (start_head.pre_len >= 5'd2) ? pre_byte
                        : ((start_head.pre_len == 5'd1) ? delimiter[23:16] : delimiter[15:8]);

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
    .next_kind        (next_slot.kind),
    .next_length      (next_slot.length),
    .next_rest        (next_slot.rest),
    .next_fec         (next_slot.fec),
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
    .grant_done       (done0),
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
    .next_ok          (step1_ok),
    .next_kind        (step1_next.kind),
    .next_length      (step1_next.length),
    .next_rest        (step1_next.rest),
    .next_fec         (step1_next.fec),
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
    .grant_done       (done1),
    .took_next        (took1)
  );

  // Cut the burst when a byte of the grant being sent is missing
  // The burst ends after slot 0 instead when the missing byte is the first of the
  // following grant.
  assign miss0      = data0 && !avail_a;
  assign miss1      = data1 && !(data0 ? avail_b : avail_a);
  assign underrun   = miss0 || (miss1 && !took0);
  assign stop_early = miss1 && took0 && !miss0;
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
    end else if (odd_start) begin
      phase         <= PHASE_OVERHEAD;
      overhead_left <= 6'(start_head.pre_len) + 6'd5;
    end else if (start_now) begin
      phase         <= PHASE_OVERHEAD;
      overhead_left <= 6'(start_head.pre_len) + 6'd4;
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

  // Follow the GEM frames of each grant that takes its T-CONT's frames
  // Each data byte steps the place in the grant: PLOAMu and DBRu bytes, then GEM
  // headers, each followed by its PLI bytes, and a tail under 5 bytes of zero
  // fill. A header is sent XORed with B6 AB 31 E0 F0, so PLI comes from the first
  // two bytes and PTI bit 0 from bit 5 of the fourth.
  function automatic piece_step_t piece_step(piece_t state, logic [7:0] value);
    piece_step_t result;
    result.event_kind = EVENT_NONE;
    result.piece      = state;
    if (state.gem) begin
      result.piece.left = state.left - 16'd1;
      if (state.skip != 5'd0) begin
        result.piece.skip = state.skip - 5'd1;
      end else if (state.place == PLACE_PAYLOAD) begin
        result.piece.count = state.count - 12'd1;
        if (state.count == 12'd1) begin
          result.piece.place = 3'd0;
          if (state.last) begin
            result.event_kind = EVENT_END;
          end
        end
      end else if (state.place != 3'd0 || state.left >= 16'd5) begin
        result.piece.place = state.place + 3'd1;
        case (state.place)
          3'd0: begin
            result.piece.count = {value ^ 8'hB6, 4'h0};
          end
          3'd1: begin
            result.piece.count = {state.count[11:4], value[7:4] ^ 4'hA};
          end
          3'd3: begin
            result.piece.last = !value[5];
          end
          3'd4: begin
            if (state.count != 12'd0) begin
              result.piece.place = PLACE_PAYLOAD;
              result.event_kind  = EVENT_BEGUN;
            end else begin
              result.piece.place = 3'd0;
            end
          end
          default: begin
          end
        endcase
      end
    end
    return result;
  endfunction

  // Start the place of the grant that begins in this cycle or the next
  assign piece_take0  = take0 && !take1;
  assign piece_take1  = take1 || start_now;
  assign piece_source = (take0 && take1) ? later_slot : next_slot;

  us_grant_bytes u_piece_bytes (
    .length(piece_source.len),
    .fec   (piece_source.fec),
    .bytes (piece_bytes)
  );

  us_grant_gem #(
    .NUM_TCONT(NUM_TCONT)
  ) u_piece_gem (
    .tcont      (piece_source.tcont),
    .data_bytes (piece_bytes),
    .ploam      (piece_source.ploam),
    .dbru       (piece_source.dbru),
    .gem        (piece_gem),
    .field_bytes(piece_fields)
  );

  always_comb begin
    piece_fresh       = '0;
    piece_fresh.gem   = piece_gem;
    piece_fresh.tcont = piece_source.tcont;
    piece_fresh.skip  = piece_fields;
    piece_fresh.left  = piece_bytes;
  end

  // Step both bytes of the cycle, the second one in the grant that the first ends
  assign piece_value1 = data0 ? byte_b : byte_a;
  assign piece_step0  = piece_step(piece, byte_a);
  assign event0       = (data0 && !underrun) ? piece_step0.event_kind : EVENT_NONE;

  always_comb begin
    if (take0) begin
      piece_mid = piece_take0 ? piece_fresh : '0;
    end else if (data0 && !underrun) begin
      piece_mid = piece_step0.piece;
    end else begin
      piece_mid = piece;
    end
  end

  assign piece_step1 = piece_step(piece_mid, piece_value1);
  assign event1      = (data1 && !stop_early && !underrun) ? piece_step1.event_kind : EVENT_NONE;
  assign piece_after = (data1 && !stop_early && !underrun) ? piece_step1.piece : piece_mid;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      piece <= '0;
    end else if (flush || underrun) begin
      piece <= '0;
    end else if (piece_take1) begin
      piece <= piece_fresh;
    end else begin
      piece <= piece_after;
    end
  end

  // Take one event a cycle. Pieces are at least 6 bytes long, so only the BEGUN
  // and END of a piece of 1 byte fall in one cycle, and END stands for both.
  always_comb begin
    if (event1 != EVENT_NONE) begin
      event_kind0  = event1;
      event_tcont0 = piece_mid.tcont;
      event_slot0  = 1'b1;
    end else begin
      event_kind0  = event0;
      event_tcont0 = piece.tcont;
      event_slot0  = 1'b0;
    end
  end

  // Record a started grant of frames that a missing byte cuts
  assign cut_grant = underrun && !flush && piece.gem;

  gtc_clk_gate u_cut_gate (
    .clk        (clk_ln),
    .enable     (cut_grant),
    .test_enable(scan_en),
    .gclk       (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      cut_tcont <= '0;
    end else begin
      cut_tcont <= piece.tcont;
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
      drop_pending_seq <= next_slot.seq;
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

      ev_grant_skip <= skip_now || step_skip || (underrun && !flush);
      if (skip_now || skip_next) begin
        ev_skip_seq <= next_slot.seq;
      end else if (skip_later) begin
        ev_skip_seq <= later_slot.seq;
      end else begin
        ev_skip_seq <= current_seq;
      end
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
    end else if (start_now && !odd_start) begin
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
      slot_value0_1 <= data0 ? byte_a : value0;
      if (odd_start) begin
        slot_kind1_1  <= SLOT_PLAIN;
        slot_value1_1 <= start_value0;
      end else begin
        slot_kind1_1  <= stop_early ? SLOT_NONE : kind1;
        slot_value1_1 <= data1 ? (data0 ? byte_b : byte_a) : value1;
      end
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

  // Carry the events beside their bytes to the pins
  // An event counts once the tx registers have taken the last bit of its byte.
  // With a shift, the second byte of a word, and the first one past a shift of
  // 8, spill into the next tx word, so their events wait one more cycle. A
  // flush clears the pipeline, and with it the events of bytes still in it. A
  // cut follows the events of the bytes sent before it.
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      event_kind1  <= EVENT_NONE;
      event_tcont1 <= '0;
      event_slot1  <= 1'b0;
      cut1         <= 1'b0;
      event_kind2  <= EVENT_NONE;
      event_tcont2 <= '0;
      event_slot2  <= 1'b0;
      cut2         <= 1'b0;
      event_kind3  <= EVENT_NONE;
      event_tcont3 <= '0;
      cut3         <= 1'b0;
    end else if (flush) begin
      event_kind1 <= EVENT_NONE;
      cut1        <= 1'b0;
      event_kind2 <= EVENT_NONE;
      cut2        <= 1'b0;
      event_kind3 <= EVENT_NONE;
      cut3        <= 1'b0;
    end else begin
      event_kind1  <= underrun ? EVENT_NONE : event_kind0;
      event_tcont1 <= event_tcont0;
      event_slot1  <= event_slot0;
      cut1         <= cut_grant;
      event_kind2  <= event_kind1;
      event_tcont2 <= event_tcont1;
      event_slot2  <= event_slot1;
      cut2         <= cut1;
      event_kind3  <= late2 ? event_kind2 : EVENT_NONE;
      event_tcont3 <= event_tcont2;
      cut3         <= cut2 || (cut3 && (event_kind3 != EVENT_NONE || now2));
    end
  end

  assign late2 = event_slot2 ? (word_shift2 != 4'd0) : (word_shift2 > 4'd8);
  assign now2  = event_kind2 != EVENT_NONE && !late2;

  always_comb begin
    event_out       = EVENT_NONE;
    event_out_tcont = cut_tcont;
    if (event_kind3 != EVENT_NONE) begin
      event_out       = now2 ? event_kind2 : event_kind3;
      event_out_tcont = event_tcont3;
    end else if (now2) begin
      event_out       = event_kind2;
      event_out_tcont = event_tcont2;
    end else if (cut3) begin
      event_out = EVENT_CUT;
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      go_event       <= EVENT_NONE;
      go_event_tcont <= '0;
    end else begin
      go_event       <= flush ? EVENT_NONE : event_out;
      go_event_tcont <= event_out_tcont;
    end
  end

  // Check that a late event meets only the END of its own piece of 1 byte
  assert property (@(posedge clk_ln) disable iff (!rst_ln_n)
                   event_kind3 != EVENT_NONE && now2 |-> event_kind3 == EVENT_BEGUN && event_kind2 == EVENT_END
                   && event_tcont3 == event_tcont2);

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
