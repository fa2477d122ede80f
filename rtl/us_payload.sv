// Upstream grant payload builder

module us_payload #(
  parameter int NUM_TCONT = 16
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic                   ln_reset_core,

  // Grant records
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [33:0]            rd_data,

  // Flush handshake
  input  logic                   up_flush_req,
  output logic                   up_flush_ack,
  output logic                   up_flush_core,

  // Settings and queue state
  input  logic [7:0]             cfg_onu_id,
  input  logic                   cfg_rdi,
  input  logic [2*NUM_TCONT-1:0] tcont_type,
  input  logic [7*NUM_TCONT-1:0] tcont_occ,
  input  logic [NUM_TCONT-1:0]   frame_ready,
  input  logic [NUM_TCONT-1:0]   frame_unread,
  input  logic [NUM_TCONT-1:0]   head_held,

  // Grant outcomes from the line side
  input  logic                   oc_valid,
  input  logic                   oc_sent,
  input  logic                   oc_toggle,
  input  logic [7:0]             oc_seq,
  input  logic [1:0]             oc_event,
  input  logic [4:0]             oc_event_tcont,
  input  logic [7:0]             up_hurry_gray,

  // PLOAMu buffer
  input  logic                   pu_valid,
  input  logic [87:0]            pu_data,
  output logic                   pu_read,
  output logic                   pu_pop,
  output logic                   pu_return,
  output logic                   pu_rewind,

  // Queue commands and read data
  output logic                   qc_valid,
  input  logic                   qc_ready,
  output logic [2:0]             qc_op,
  output logic                   qc_end,
  output logic [4:0]             qc_tcont,
  output logic [3:0]             qc_word,
  input  logic                   qc_head_last,
  input  logic                   qr_valid,
  input  logic [63:0]            qr_data,

  // Port A of u_stage
  output logic                   st_a_men,
  output logic                   st_a_wen,
  output logic [7:0]             st_a_addr,
  output logic [31:0]            st_a_din,
  output logic [8:0]             stage_wr_gray,
  input  logic [8:0]             stage_rd_gray,

  // Frames released by a flush or a cut
  output logic                   ev_flush_drop,
  output logic [4:0]             ev_flush_tcont
);

  localparam int SQ_DEPTH = 4 * NUM_TCONT + 4;
  localparam int SW       = $clog2(SQ_DEPTH);
  localparam int CQ_DEPTH = 2 * NUM_TCONT + 4;
  localparam int CW       = $clog2(CQ_DEPTH);
  localparam int OQ_DEPTH = 32;
  localparam int OW       = $clog2(OQ_DEPTH);

  localparam logic [2:0] OP_READ    = 3'd0;
  localparam logic [2:0] OP_NEXT    = 3'd1;
  localparam logic [2:0] OP_FREE    = 3'd2;
  localparam logic [2:0] OP_REWIND  = 3'd3;
  localparam logic [2:0] OP_STEP    = 3'd4;
  localparam logic [2:0] OP_RELEASE = 3'd5;
  localparam logic [2:0] OP_RESTART = 3'd6;

  localparam logic [1:0] EV_BEGUN = 2'd1;
  localparam logic [1:0] EV_END   = 2'd2;
  localparam logic [1:0] EV_CUT   = 2'd3;

  typedef enum logic [4:0] {
    S_HOLD,
    S_DRAIN,
    S_SETTLE,
    S_SCAN,
    S_SCAN_FREE,
    S_SCAN_REWIND,
    S_IDLE,
    S_CALC1,
    S_CALC2,
    S_CALC3,
    S_CLAIM,
    S_HEAD,
    S_DBRU,
    S_FIELD,
    S_GEM_LOAD,
    S_GEM,
    S_DESC,
    S_DESC_WAIT,
    S_GEM_HEADER,
    S_PAYLOAD,
    S_GEM_WAIT,
    S_IDLE_FILL,
    S_ZERO,
    S_END
  } state_t;

  typedef enum logic [2:0] {
    A_IDLE,
    A_STEP,
    A_RELEASE,
    A_REWIND,
    A_RESTART,
    A_TAKE,
    A_EXEC
  } apply_t;

  typedef struct packed {
    logic [4:0]  tcont;
    logic [11:0] pid;
    logic [10:0] rem;
    logic [6:0]  pos;
    logic [7:0]  pages;
  } staged_t;

  state_t state;
  state_t field_next;
  logic   flushing;
  logic   scanning;

  logic        flush_req_sync;
  logic        flush_start;
  logic        grant_clk;
  logic        field_clk;
  logic        pack_clk;

  // Grant record
  logic [7:0]  grant_seq;
  logic [4:0]  grant_tcont;
  logic [15:0] grant_len;
  logic        grant_ploam;
  logic        grant_fec;
  logic [1:0]  grant_dbru;
  logic        grant_first;
  logic        grant_tcont_ok;
  logic        grant_active;
  logic [8:0]  codewords;
  logic [7:0]  fec_tail;
  logic [15:0] fec_full;
  logic [15:0] data_bytes;
  logic [15:0] budget;
  logic [6:0]  grant_occ;
  logic [87:0] message;
  logic        grant_take;
  logic        field_load;
  logic        field_shift;
  logic [103:0] field_next_value;
  logic [3:0]  field_left_next;
  logic [3:0]  traffic;
  logic [7:0]  ind;

  // Frame context of the grant's T-CONT
  logic [11:0] frame_pid;
  logic [10:0] frame_rem;
  logic [6:0]  frame_pos;
  logic        frame_begun;
  logic [11:0] gem_pli;
  logic [2:0]  gem_pti;
  logic [11:0] gem_pid;

  // Stored contexts
  logic [11:0] ctx_pid [NUM_TCONT];
  logic [10:0] ctx_rem [NUM_TCONT];
  logic [6:0]  ctx_pos [NUM_TCONT];
  logic [11:0] com_pid [NUM_TCONT];
  logic [10:0] com_rem [NUM_TCONT];
  logic [6:0]  com_pos [NUM_TCONT];
  logic        ctx_write;
  logic        ctx_loaded;
  logic [11:0] ctx_pid_sel;
  logic [10:0] ctx_rem_sel;
  logic [6:0]  ctx_pos_sel;
  logic [6:0]  occ_sel;
  logic        old_sel;
  logic [7:0]  grant_pages;

  // Wait before the header
  logic        gem_wanted;
  logic        claim_ok;
  logic        claim;
  logic        grant_msg;
  logic [2:0]  msg_count;
  logic        msg_old;
  logic [7:0]  hurry_gray;
  logic [7:0]  hurry_count;
  logic [7:0]  hurry_lead;
  logic        hurry;
  logic        msg_take;
  logic [NUM_TCONT-1:0] epoch;
  logic        epoch_sel;
  logic        grant_epoch;

  // Staged grants, in grant order, and their outcomes. Only a grant that took
  // its T-CONT's frame context holds a context entry.
  logic [7:0]  sq_seq [SQ_DEPTH];
  logic        sq_gem [SQ_DEPTH];
  logic        sq_msg [SQ_DEPTH];
  logic        sq_sent [SQ_DEPTH];
  logic        sq_toggle [SQ_DEPTH];
  staged_t     sq_in;
  logic        sq_in_gem;
  logic        sq_in_msg;
  logic        sq_head_gem;
  logic        sq_head_msg;
  logic        sq_head_sent;
  logic        sq_head_toggle;
  staged_t     cq_entry [CQ_DEPTH];
  staged_t     cq_head;
  logic [CW-1:0] cq_wr;
  logic [CW-1:0] cq_rd;
  logic [CW:0] cq_count;
  logic        cq_room;
  logic        cq_push;
  logic        cq_pop;
  logic        sq_push;
  logic        sq_pop;
  logic        sq_room;
  logic [SW-1:0] sq_wr;
  logic [SW-1:0] sq_rd;
  logic [SW-1:0] sq_mark;
  logic [SW:0] sq_count;
  logic [SW:0] sq_decided;
  logic        drain_push;
  logic        drain_idle;
  logic [3:0]  drain_timer;
  logic [9:0]  oq_entry [OQ_DEPTH];
  logic [OW-1:0] oq_wr;
  logic [OW-1:0] oq_rd;
  logic [OW:0] oq_count;
  logic        oq_mark;
  logic        oq_pop;
  logic [9:0]  oq_head;
  logic        live_commit;
  logic        grant_started;
  logic [6:0]  pend_count [NUM_TCONT];
  logic [NUM_TCONT-1:0] pend_old;

  // Outcomes applied to the queues
  apply_t      apply_state;
  logic [4:0]  apply_tcont;
  logic [7:0]  apply_pages;
  logic        live_step;
  logic [7:0]  pages_next;
  logic        head_step;
  logic        apply_ready;
  logic        apply_commit;
  logic        apply_rollback;
  logic        apply_blocked;
  logic        apply_issue;
  logic        writer_issue;
  logic        writer_due;
  logic        port_window;

  // Frames sent on the line, and grants cut for a missing byte
  logic        event_in;
  logic [NUM_TCONT-1:0] begun;
  logic [6:0]  end_count [NUM_TCONT];
  logic [NUM_TCONT-1:0] cut_wait;
  logic        end_want;
  logic [4:0]  end_tcont;
  logic        end_issue;
  logic        end_taken;
  logic        qc_end_free;
  logic        cut_want;
  logic [4:0]  cut_tcont;
  logic        cut_start;
  logic        cut_begun;
  logic        release_taken;
  logic        release_last;
  logic        idle_counts;
  logic        scan_begun;

  // Byte sources
  logic [103:0] field;
  logic [3:0]   field_left;
  logic [2:0]   byte_offset;
  logic [10:0]  payload_left;
  logic [31:0]  payload_chunk;
  logic         tcont_has_frame;
  logic [31:0]  chunk;
  logic [2:0]   chunk_bytes;
  logic         emit;
  logic         pop_word;

  // Packer
  logic [55:0]  pack;
  logic [2:0]   pack_bytes;
  logic [55:0]  pack_merged;
  logic [3:0]   pack_total;
  logic [31:0]  chunk_masked;
  logic         stage_write;
  logic [31:0]  stage_data;
  logic         stage_room;

  // Fetcher
  logic         fetch_active;
  logic [10:0]  fetch_bytes;
  logic [6:0]   fetch_pos;
  logic [10:0]  fetch_rem;
  logic         fetch_free;
  logic         fetch_free_end;
  logic [3:0]   fetch_step;
  logic [3:0]   word_room;
  logic [7:0]   fetch_pos_next;
  logic [2:0]   in_flight;
  logic         issue_read;
  logic         desc_wanted;
  logic         issue_desc;
  logic         issue_fetch_read;
  logic         issue_fetch_free;
  logic         credit;

  // Read word buffer
  logic [63:0]  word_buffer [4];
  logic [1:0]   word_rd_ptr;
  logic [1:0]   word_wr_ptr;
  logic [2:0]   word_count;
  logic [63:0]  word_head;
  logic         words_clear;

  // Idle fill
  logic [2:0]   idle_pos;
  logic [2:0]   idle_tail;
  logic         idle_last;
  logic [5:0]   nibble_sum;
  logic [2:0]   budget_mod5;
  logic [31:0]  idle_chunk;

  // Release after a flush
  logic [4:0]   scan_tcont;
  logic         scan_last;

  // CRCs
  logic [7:0]   ploam_crc;
  logic [7:0]   dbru_crc1;
  logic [7:0]   dbru_crc2;
  logic [7:0]   dbru_crc4;
  logic [39:0]  gem_header;

  // Synchronize the flush request
  gtc_sync u_flush_sync (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .async_in(up_flush_req),
    .sync_out(flush_req_sync)
  );

  // Take the count of grants whose header is due soon, and see whether it covers this grant
  gtc_sync #(
    .WIDTH(8)
  ) u_hurry_sync (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .async_in(up_hurry_gray),
    .sync_out(hurry_gray)
  );

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      hurry_count[position] = ^(hurry_gray >> position);
    end
  end

  assign hurry_lead = hurry_count - grant_seq;
  assign hurry      = (hurry_lead != 8'd0) && !hurry_lead[7];

  assign scanning      = state == S_SCAN || state == S_SCAN_FREE || state == S_SCAN_REWIND || state == S_HOLD;
  assign flushing      = scanning || state == S_DRAIN || state == S_SETTLE;
  assign flush_start   = (flush_req_sync || ln_reset_core) && !flushing;
  assign up_flush_core = flushing;

  // Take a record only while the staged-grant queue has room for it
  assign rd_ready = state == S_IDLE && !flush_req_sync && !ln_reset_core && sq_room;

  // Summarize waiting traffic by T-CONT type
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      traffic <= '0;
    end else begin
      traffic <= '0;
      for (int t = 0; t < NUM_TCONT; t++) begin
        if (frame_ready[t]) begin
          traffic[tcont_type[2*t +: 2]] <= 1'b1;
        end
      end
    end
  end

  // Select the stored context of the grant's T-CONT and the state of the one scanned
  always_comb begin
    scan_begun  = 1'b0;
    ctx_pid_sel = '0;
    ctx_rem_sel = '0;
    ctx_pos_sel = '0;
    occ_sel     = '0;
    old_sel     = 1'b0;
    epoch_sel   = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (grant_tcont == 5'(t)) begin
        ctx_pid_sel = ctx_pid[t];
        ctx_rem_sel = ctx_rem[t];
        ctx_pos_sel = ctx_pos[t];
        occ_sel     = tcont_occ[7*t +: 7];
        old_sel     = pend_old[t];
        epoch_sel   = epoch[t];
      end
      if (scan_tcont == 5'(t)) begin
        scan_begun = begun[t];
      end
    end
  end

  // Build the CRCs and the GEM header
  up_crc8 #(
    .BYTES(12)
  ) u_ploam_crc (
    .data(field[103:8]),
    .crc (ploam_crc)
  );

  up_crc8 #(
    .BYTES(1)
  ) u_dbru_crc1 (
    .data({1'b0, grant_occ}),
    .crc (dbru_crc1)
  );

  up_crc8 #(
    .BYTES(2)
  ) u_dbru_crc2 (
    .data({1'b0, grant_occ, 8'h00}),
    .crc (dbru_crc2)
  );

  up_crc8 #(
    .BYTES(4)
  ) u_dbru_crc4 (
    .data({1'b0, grant_occ, 24'h000000}),
    .crc (dbru_crc4)
  );

  up_hec u_hec (
    .pli    (gem_pli),
    .port_id(gem_pid),
    .pti    (gem_pti),
    .header (gem_header)
  );

  assign ind = {grant_first ? {pu_valid, grant_fec, cfg_rdi, traffic[0], traffic[1], traffic[2], traffic[3]} : 7'h00,
                ctx_loaded && grant_epoch};

  // Pick the bytes of this cycle
  always_comb begin
    payload_chunk = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int position = 0; position < 8; position++) begin
        if (32'(byte_offset) + 32'(lane) == 32'(position)) begin
          payload_chunk[31-8*lane -: 8] = word_head[63-8*position -: 8];
        end
      end
    end
  end

  // Take the budget modulo 5 from its hex digits, since 16 leaves 1
  assign nibble_sum  = {2'b0, budget[15:12]} + {2'b0, budget[11:8]} + {2'b0, budget[7:4]} + {2'b0, budget[3:0]};
  assign budget_mod5 = 3'(nibble_sum % 6'd5);
  assign idle_last   = budget <= {13'b0, idle_tail} + 16'd4;

  // Repeat the idle header B6 AB 31 E0 F0 from its current byte
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case ((32'(idle_pos) + 32'(lane)) % 5)
        0: idle_chunk[31-8*lane -: 8] = 8'hB6;
        1: idle_chunk[31-8*lane -: 8] = 8'hAB;
        2: idle_chunk[31-8*lane -: 8] = 8'h31;
        3: idle_chunk[31-8*lane -: 8] = 8'hE0;
        default: idle_chunk[31-8*lane -: 8] = 8'hF0;
      endcase
    end
  end

  // Look up whether the grant's T-CONT holds a frame not yet taken
  always_comb begin
    tcont_has_frame = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (grant_tcont == 5'(t)) begin
        tcont_has_frame = frame_unread[t];
      end
    end
  end

  always_comb begin
    chunk       = '0;
    chunk_bytes = '0;
    emit        = 1'b0;
    pop_word    = 1'b0;
    case (state)
      S_FIELD: begin
        chunk = field[103:72];
        if (budget != 16'd0) begin
          emit = stage_room;
        end
        if (field_left < 4'd4 && {12'b0, field_left} <= budget) begin
          chunk_bytes = field_left[2:0];
        end else if (budget < 16'd4) begin
          chunk_bytes = budget[2:0];
        end else begin
          chunk_bytes = 3'd4;
        end
      end
      S_PAYLOAD: begin
        chunk = payload_chunk;
        emit  = stage_room && word_count != 3'd0;
        if (byte_offset >= 3'd5 && {8'b0, 3'd0 - byte_offset} <= payload_left) begin
          chunk_bytes = 3'd0 - byte_offset;
        end else if (payload_left < 11'd4) begin
          chunk_bytes = payload_left[2:0];
        end else begin
          chunk_bytes = 3'd4;
        end
        pop_word = emit && ({1'b0, byte_offset} + {1'b0, chunk_bytes} == 4'd8 || {8'b0, chunk_bytes} == payload_left);
      end
      S_IDLE_FILL: begin
        chunk = idle_chunk;
        emit  = stage_room;
        if (idle_last) begin
          chunk_bytes = budget[2:0] - idle_tail;
        end else begin
          chunk_bytes = 3'd4;
        end
      end
      S_ZERO: begin
        emit = stage_room;
        if (budget < 16'd4) begin
          chunk_bytes = budget[2:0];
        end else begin
          chunk_bytes = 3'd4;
        end
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  // Pack bytes into staging words
  always_comb begin
    chunk_masked = chunk;
    for (int lane = 0; lane < 4; lane++) begin
      if (3'(lane) >= chunk_bytes) begin
        chunk_masked[31-8*lane -: 8] = 8'h00;
      end
    end
  end

  assign pack_merged = pack | ({chunk_masked, 24'b0} >> {pack_bytes, 3'b000});
  assign pack_total  = {1'b0, pack_bytes} + {1'b0, chunk_bytes};

  always_comb begin
    stage_write = 1'b0;
    stage_data  = pack_merged[55:24];
    if (state == S_HEAD) begin
      stage_write = stage_room;
      stage_data  = {grant_seq, ind, data_bytes};
    end else if (state == S_END) begin
      stage_write = stage_room && pack_bytes != 3'd0;
      stage_data  = pack[55:24];
    end else if (emit) begin
      stage_write = pack_total >= 4'd4;
    end
  end

  gtc_clk_gate u_pack_gate (
    .clk        (clk_core),
    .enable     (emit || state == S_DRAIN || state == S_END),
    .test_enable(scan_en),
    .gclk       (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pack       <= '0;
      pack_bytes <= '0;
    end else if (state == S_DRAIN || state == S_END) begin
      if (state == S_DRAIN || stage_room) begin
        pack       <= '0;
        pack_bytes <= '0;
      end
    end else begin
      if (pack_total >= 4'd4) begin
        pack       <= {pack_merged[23:0], 32'b0};
        pack_bytes <= 3'(pack_total - 4'd4);
      end else begin
        pack       <= pack_merged;
        pack_bytes <= pack_total[2:0];
      end
    end
  end

  up_stage_wr u_stage_wr (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .flushing     (up_flush_core),
    .write        (stage_write),
    .data         (stage_data),
    .room         (stage_room),
    .st_a_men     (st_a_men),
    .st_a_wen     (st_a_wen),
    .st_a_addr    (st_a_addr),
    .st_a_din     (st_a_din),
    .stage_wr_gray(stage_wr_gray),
    .stage_rd_gray(stage_rd_gray)
  );

  // Hold the grant record
  assign grant_take = state == S_IDLE && rd_valid && sq_room && !flush_start;

  gtc_clk_gate u_grant_gate (
    .clk        (clk_core),
    .enable     (grant_take),
    .test_enable(scan_en),
    .gclk       (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grant_seq      <= '0;
      grant_tcont    <= '0;
      grant_len      <= '0;
      grant_ploam    <= 1'b0;
      grant_fec      <= 1'b0;
      grant_dbru     <= '0;
      grant_first    <= 1'b0;
      grant_tcont_ok <= 1'b0;
    end else begin
      grant_seq      <= rd_data[33:26];
      grant_tcont    <= rd_data[25:21];
      grant_len      <= rd_data[20:5];
      grant_ploam    <= rd_data[4];
      grant_fec      <= rd_data[3];
      grant_dbru     <= rd_data[2:1];
      grant_first    <= rd_data[0];
      grant_tcont_ok <= {27'b0, rd_data[25:21]} < NUM_TCONT;
    end
  end

  // Load the byte field: PLOAMu, DBRu or GEM header
  assign message = msg_take ? pu_data : {8'h04, 80'b0};

  always_comb begin
    field_load       = 1'b1;
    field_next_value = {field[71:0], 32'b0};
    field_left_next  = field_left <= 4'd4 ? 4'd0 : field_left - 4'd4;
    case (state)
      S_CLAIM: begin
        field_load       = claim_ok;
        field_next_value = {cfg_onu_id, message, 8'h00};
        field_left_next  = 4'd13;
      end
      S_HEAD: begin
        field_next_value = {field[103:8], ploam_crc};
        field_left_next  = field_left;
      end
      S_DBRU: begin
        if (grant_dbru == 2'd1) begin
          field_next_value = {1'b0, grant_occ, dbru_crc1, 88'b0};
          field_left_next  = 4'd2;
        end else if (grant_dbru == 2'd2) begin
          field_next_value = {1'b0, grant_occ, 8'h00, dbru_crc2, 80'b0};
          field_left_next  = 4'd3;
        end else begin
          field_next_value = {1'b0, grant_occ, 24'h000000, dbru_crc4, 64'b0};
          field_left_next  = 4'd5;
        end
      end
      S_GEM_HEADER: begin
        field_next_value = {gem_header, 64'b0};
        field_left_next  = 4'd5;
      end
      default: begin
        field_load = 1'b0;
      end
    endcase
  end

  assign field_shift = state == S_FIELD && emit && budget != 16'd0;

  gtc_clk_gate u_field_gate (
    .clk        (clk_core),
    .enable     ((field_load || field_shift) && !flush_start),
    .test_enable(scan_en),
    .gclk       (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      field      <= '0;
      field_left <= '0;
    end else begin
      field      <= field_next_value;
      field_left <= field_left_next;
    end
  end

  // Hold a grant before its header while a grant of an earlier burst can still
  // roll back the context or the PLOAMu message that it would take. Waiting
  // here, outside every grant, keeps a rollback from ever waiting on the
  // writer. Once the line side has no time left for the header, the grant goes
  // ahead on the context as it stands, with its T-CONT's epoch in the header, and
  // a PLOAMu grant sends no message, so that it takes none that can come back.
  // The grant takes its T-CONT's frames by the rule that us_burst applies to it.
  us_grant_gem #(
    .NUM_TCONT(NUM_TCONT)
  ) u_grant_gem (
    .tcont      (grant_tcont),
    .data_bytes (data_bytes),
    .ploam      (grant_ploam),
    .dbru       (grant_dbru),
    .gem        (gem_wanted),
    .field_bytes()
  );

  assign claim_ok   = !(gem_wanted && ((old_sel && !hurry) || !cq_room
                                       || (apply_state >= A_RELEASE && apply_tcont == grant_tcont)
                                       || (apply_rollback && cq_head.tcont == grant_tcont)))
                      && !(grant_ploam && msg_old && !hurry);
  assign claim      = state == S_CLAIM && claim_ok && !flush_start;

  // Read a PLOAMu message at the read index, and pop it once its grant starts
  assign msg_take  = pu_valid && !msg_old;
  assign pu_read   = claim && grant_ploam && msg_take;
  assign pu_pop    = (live_commit && grant_msg) || (sq_pop && sq_head_sent && sq_head_msg);
  assign pu_return = sq_pop && !sq_head_sent && sq_head_msg;
  assign pu_rewind = state == S_SCAN && scan_tcont == '0;

  // Run the grant
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    // Build next values in locals that start at the held value, so that no select
    // of a state the register skips is left undefined.
    logic        new_up_flush_ack;
    state_t      new_field_next;
    logic        new_grant_active;
    logic [6:0]  new_frame_pos;
    logic        new_frame_begun;
    logic [2:0]  new_byte_offset;
    logic [10:0] new_payload_left;
    logic [2:0]  new_idle_pos;
    logic [4:0]  new_scan_tcont;
    logic [11:0] new_frame_pid;
    logic [10:0] new_frame_rem;

    if (!rst_core_n) begin
      state          <= S_HOLD;
      field_next     <= S_GEM;
      up_flush_ack   <= 1'b0;
      grant_active   <= 1'b0;
      grant_occ      <= '0;
      grant_epoch    <= 1'b0;
      codewords      <= '0;
      fec_tail       <= '0;
      fec_full       <= '0;
      data_bytes     <= '0;
      budget         <= '0;
      frame_begun    <= 1'b0;
      frame_pid      <= '0;
      frame_rem      <= '0;
      frame_pos      <= '0;
      gem_pli        <= '0;
      gem_pti        <= '0;
      gem_pid        <= '0;
      byte_offset    <= '0;
      payload_left   <= '0;
      scan_tcont     <= '0;
      idle_pos       <= '0;
      idle_tail      <= '0;
      scan_last      <= 1'b0;
    end else if (flush_start) begin
      state        <= S_DRAIN;
      up_flush_ack <= 1'b0;
    end else begin
      new_up_flush_ack = up_flush_ack;
      new_field_next   = field_next;
      new_grant_active = grant_active;
      new_frame_pos    = frame_pos;
      new_frame_begun  = frame_begun;
      new_byte_offset  = byte_offset;
      new_payload_left = payload_left;
      new_idle_pos     = idle_pos;
      new_scan_tcont   = scan_tcont;
      new_frame_pid    = frame_pid;
      new_frame_rem    = frame_rem;

      if (emit) begin
        budget <= budget - {13'b0, chunk_bytes};
      end
      case (state)
        S_HOLD: begin
          if (ln_reset_core) begin
            new_up_flush_ack = 1'b0;
          end else if (!up_flush_ack && flush_req_sync) begin
            new_up_flush_ack = 1'b1;
          end else if (up_flush_ack && !flush_req_sync) begin
            new_up_flush_ack = 1'b0;
            state        <= S_IDLE;
          end
        end

        // Stage the grant in progress as it stands, so that its outcome can
        // still commit what it sent
        S_DRAIN: begin
          if (drain_idle) begin
            new_grant_active = 1'b0;
            state        <= S_SETTLE;
          end
        end

        // Apply the outcomes and events still crossing and free the frames sent,
        // then restart every T-CONT
        S_SETTLE: begin
          if (drain_timer == 4'd15 && apply_state == A_IDLE && sq_decided == '0 && !qc_valid && qc_ready
              && (oq_count == '0 || sq_decided == sq_count) && idle_counts) begin
            new_scan_tcont = '0;
            state          <= S_SCAN;
          end
        end

        // Release a frame whose first bytes have left the line, up to its last page
        S_SCAN: begin
          scan_last <= scan_tcont == 5'(NUM_TCONT - 1);
          if (scan_begun) begin
            state <= S_SCAN_FREE;
          end else begin
            state <= S_SCAN_REWIND;
          end
        end

        S_SCAN_FREE: begin
          if (release_last) begin
            state <= S_SCAN_REWIND;
          end
        end

        S_SCAN_REWIND: begin
          if (!qc_valid) begin
            if (scan_last) begin
              state <= S_HOLD;
            end else begin
              new_scan_tcont = scan_tcont + 5'd1;
              state          <= S_SCAN;
            end
          end
        end

        S_IDLE: begin
          if (rd_valid && sq_room) begin
            state <= S_CALC1;
          end
        end

        // Split the grant into RS(255,239) codewords
        S_CALC1: begin
          codewords    <= 9'(({1'b0, grant_len} + 17'd1 + {9'b0, grant_len[15:8]}) >> 8);
          new_grant_active = 1'b1;
          state        <= S_CALC2;
        end

        S_CALC2: begin
          fec_tail <= 8'(grant_len - {codewords[7:0], 8'b0} + {7'b0, codewords});
          fec_full <= {codewords[7:0], 8'b0} - {3'b0, codewords, 4'b0} - {7'b0, codewords};
          state    <= S_CALC3;
        end

        S_CALC3: begin
          if (!grant_fec) begin
            data_bytes <= grant_len;
          end else if (fec_tail > 8'd16) begin
            data_bytes <= fec_full + {8'b0, fec_tail} - 16'd16;
          end else begin
            data_bytes <= fec_full;
          end
          state <= S_CLAIM;
        end

        // Take the occupancy and the T-CONT's frame context once no earlier burst can roll them back
        S_CLAIM: begin
          if (claim_ok) begin
            grant_occ   <= occ_sel;
            grant_epoch <= epoch_sel;
            if (gem_wanted) begin
              new_frame_pid   = ctx_pid_sel;
              new_frame_rem   = ctx_rem_sel;
              new_frame_pos   = ctx_pos_sel;
              new_frame_begun = ctx_rem_sel != 11'd0;
            end
            state <= S_HEAD;
          end
        end

        S_HEAD: begin
          if (stage_room) begin
            budget <= data_bytes;
            if (data_bytes == 16'd0) begin
              state <= S_END;
            end else if (grant_ploam) begin
              new_field_next = grant_dbru != 2'd0 ? S_DBRU : S_GEM_LOAD;
              state      <= S_FIELD;
            end else if (grant_dbru != 2'd0) begin
              state <= S_DBRU;
            end else begin
              state <= S_GEM_LOAD;
            end
          end
        end

        S_DBRU: begin
          new_field_next = S_GEM_LOAD;
          state      <= S_FIELD;
        end

        S_GEM_LOAD: begin
          if (!ctx_loaded) begin
            new_frame_rem = '0;
          end
          state <= S_GEM;
        end

        S_FIELD: begin
          if (budget == 16'd0) begin
            state <= S_END;
          end else if (emit && field_left <= 4'd4) begin
            state <= field_next;
          end
        end

        // Choose the next GEM frame: a fragment, the rest of a frame, or idle
        S_GEM: begin
          gem_pli <= '0;
          gem_pid <= '0;
          gem_pti <= '0;
          if (budget == 16'd0) begin
            state <= S_END;
          end else if (budget < 16'd5) begin
            state <= S_ZERO;
          end else if (frame_rem != 11'd0 && budget >= {5'b0, frame_rem} + 16'd5) begin
            gem_pli <= {1'b0, frame_rem};
            gem_pid <= frame_pid;
            gem_pti <= 3'b001;
            state   <= S_GEM_HEADER;
          end else if (frame_rem != 11'd0 && budget >= 16'd6) begin
            gem_pli <= 12'(budget - 16'd5);
            gem_pid <= frame_pid;
            gem_pti <= 3'b000;
            state   <= S_GEM_HEADER;
          end else if (frame_rem == 11'd0 && tcont_has_frame) begin
            state <= issue_desc ? S_DESC_WAIT : S_DESC;
          end else if (frame_rem != 11'd0) begin
            state <= S_GEM_HEADER;
          end else begin
            new_idle_pos  = '0;
            idle_tail <= budget_mod5;
            state     <= S_IDLE_FILL;
          end
        end

        // Fill the rest of the grant with idle GEM headers, then the tail
        S_IDLE_FILL: begin
          if (emit) begin
            new_idle_pos = 3'(({1'b0, idle_pos} + {1'b0, chunk_bytes}) % 4'd5);
            if (idle_last) begin
              state <= idle_tail != 3'd0 ? S_ZERO : S_END;
            end
          end
        end

        S_DESC: begin
          if (issue_read) begin
            state <= S_DESC_WAIT;
          end
        end

        S_DESC_WAIT: begin
          if (word_count != 3'd0) begin
            new_frame_pid = word_head[54:43];
            new_frame_rem = word_head[42:32];
            new_frame_pos   = 7'd8;
            new_frame_begun = 1'b0;
            state       <= S_GEM;
          end
        end

        S_GEM_HEADER: begin
          new_byte_offset  = frame_pos[2:0];
          new_payload_left = gem_pli[10:0];
          state        <= S_FIELD;
          if (gem_pli != 12'd0) begin
            new_frame_begun = 1'b1;
            new_frame_rem   = frame_rem - gem_pli[10:0];
            new_frame_pos   = frame_pos + gem_pli[6:0];
            new_field_next  = S_PAYLOAD;
          end else begin
            new_field_next = S_GEM;
          end
        end

        S_PAYLOAD: begin
          if (emit) begin
            new_payload_left = payload_left - {8'b0, chunk_bytes};
            new_byte_offset  = byte_offset + chunk_bytes;
            if ({8'b0, chunk_bytes} == payload_left) begin
              state <= S_GEM_WAIT;
            end
          end
        end

        // Wait until the queue has taken every free, so that frame_ready is current
        S_GEM_WAIT: begin
          if (!fetch_active && !qc_valid && qc_ready) begin
            state <= S_GEM;
          end
        end

        S_ZERO: begin
          if (emit && {13'b0, chunk_bytes} == budget) begin
            state <= S_END;
          end
        end

        S_END: begin
          if (stage_room || pack_bytes == 3'd0) begin
            new_grant_active = 1'b0;
            state        <= S_IDLE;
          end
        end

        default: begin
          state <= S_HOLD;
        end
      endcase

      up_flush_ack <= new_up_flush_ack;
      field_next   <= new_field_next;
      grant_active <= new_grant_active;
      frame_pos    <= new_frame_pos;
      frame_begun  <= new_frame_begun;
      byte_offset  <= new_byte_offset;
      payload_left <= new_payload_left;
      idle_pos     <= new_idle_pos;
      scan_tcont   <= new_scan_tcont;
      frame_pid    <= new_frame_pid;
      frame_rem    <= new_frame_rem;
    end
  end

  // Store the writer's context at the end of a grant
  assign ctx_write = state == S_END && (stage_room || pack_bytes == 3'd0) && ctx_loaded && grant_tcont_ok && !flush_start;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctx_loaded  <= 1'b0;
      grant_msg   <= 1'b0;
      grant_pages <= '0;
    end else begin
      // Give each flag a value in every branch, since the equivalence reference
      // leaves an x in the select of two constants that it cannot prove apart
      ctx_loaded <= (claim && gem_wanted) || (ctx_loaded && !(ctx_write || drain_push));
      grant_msg  <= (state != S_CALC1) && (pu_read || grant_msg);
      if (state == S_CALC1) begin
        grant_pages <= '0;
      end else if (issue_fetch_free) begin
        grant_pages <= grant_pages + 8'd1;
      end
    end
  end

  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_ctx
    logic        writer_hit;
    logic        rollback_hit;
    logic        commit_hit;
    logic        scan_hit;
    logic        clear_hit;
    logic        ctx_clk;
    logic        com_clk;
    logic [11:0] pid_q;
    logic [10:0] rem_q;
    logic [6:0]  pos_q;
    logic [11:0] com_pid_q;
    logic [10:0] com_rem_q;
    logic [6:0]  com_pos_q;

    assign writer_hit   = ctx_write && grant_tcont == 5'(t);
    assign rollback_hit = apply_rollback && cq_head.tcont == 5'(t);
    assign commit_hit   = apply_commit && sq_head_gem && cq_head.tcont == 5'(t);
    assign scan_hit     = state == S_SCAN_REWIND && !qc_valid && scan_tcont == 5'(t);
    assign clear_hit    = scan_hit || (cut_start && cut_tcont == 5'(t));

    gtc_clk_gate u_ctx_gate (
      .clk        (clk_core),
      .enable     (writer_hit || rollback_hit || clear_hit),
      .test_enable(scan_en),
      .gclk       (ctx_clk)
    );

    gtc_clk_gate u_com_gate (
      .clk        (clk_core),
      .enable     (commit_hit || clear_hit),
      .test_enable(scan_en),
      .gclk       (com_clk)
    );

    // A flush or a cut restarts the T-CONT at its head, so both copies are left
    // without a current frame
    always_ff @(posedge ctx_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pid_q <= '0;
        rem_q <= '0;
        pos_q <= '0;
      end else if (rollback_hit) begin
        pid_q <= com_pid_q;
        rem_q <= com_rem_q;
        pos_q <= com_pos_q;
      end else if (clear_hit) begin
        pid_q <= com_pid_q;
        rem_q <= '0;
        pos_q <= '0;
      end else begin
        pid_q <= frame_pid;
        rem_q <= frame_begun ? frame_rem : 11'd0;
        pos_q <= frame_pos;
      end
    end

    always_ff @(posedge com_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        com_pid_q <= '0;
        com_rem_q <= '0;
        com_pos_q <= '0;
      end else if (clear_hit) begin
        com_rem_q <= '0;
        com_pos_q <= '0;
      end else begin
        com_pid_q <= cq_head.pid;
        com_rem_q <= cq_head.rem;
        com_pos_q <= cq_head.pos;
      end
    end

    assign ctx_pid[t] = pid_q;
    assign ctx_rem[t] = rem_q;
    assign ctx_pos[t] = pos_q;
    assign com_pid[t] = com_pid_q;
    assign com_rem[t] = com_rem_q;
    assign com_pos[t] = com_pos_q;
  end

  // Stage each grant once written, or as it stands when a flush stops it
  assign drain_idle = !fetch_free && !qc_valid && qc_ready && in_flight == 3'd0;
  assign drain_push = state == S_DRAIN && drain_idle && grant_active;
  assign sq_push    = (state == S_END && (stage_room || pack_bytes == 3'd0) && !flush_start) || drain_push;
  assign sq_room    = sq_count != (SW+1)'(SQ_DEPTH);

  always_comb begin
    sq_in.tcont = grant_tcont;
    sq_in.pid   = frame_pid;
    sq_in.rem   = frame_begun ? frame_rem : 11'd0;
    sq_in.pos   = frame_pos;
    sq_in.pages = grant_started ? 8'd0 : grant_pages;
    if (state == S_DRAIN && fetch_active) begin
      sq_in.rem = fetch_rem;
      sq_in.pos = fetch_pos;
    end
  end

  // Leave the popping of a message that a started grant in progress took to its live commit
  assign sq_in_gem = ctx_loaded && grant_tcont_ok;
  assign sq_in_msg = grant_msg && !grant_started;

  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_staged
    logic       entry_clk;
    logic [7:0] seq_q;
    logic       gem_q;
    logic       msg_q;
    logic       sent_q;
    logic       toggle_q;

    gtc_clk_gate u_entry_gate (
      .clk        (clk_core),
      .enable     (sq_push && sq_wr == SW'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        seq_q <= '0;
        gem_q <= 1'b0;
        msg_q <= 1'b0;
      end else begin
        seq_q <= grant_seq;
        gem_q <= sq_in_gem;
        msg_q <= sq_in_msg;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        sent_q   <= 1'b0;
        toggle_q <= 1'b0;
      end else if (oq_mark && sq_mark == SW'(entry)) begin
        sent_q   <= oq_head[8];
        toggle_q <= oq_head[9];
      end else if (sq_push && grant_started && sq_wr == SW'(entry)) begin
        sent_q   <= 1'b1;
        toggle_q <= 1'b0;
      end
    end

    assign sq_seq[entry]    = seq_q;
    assign sq_gem[entry]    = gem_q;
    assign sq_msg[entry]    = msg_q;
    assign sq_sent[entry]   = sent_q;
    assign sq_toggle[entry] = toggle_q;
  end

  always_comb begin
    sq_head_gem    = 1'b0;
    sq_head_msg    = 1'b0;
    sq_head_sent   = 1'b0;
    sq_head_toggle = 1'b0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      if (sq_rd == SW'(entry)) begin
        sq_head_gem    = sq_gem[entry];
        sq_head_msg    = sq_msg[entry];
        sq_head_sent   = sq_sent[entry];
        sq_head_toggle = sq_toggle[entry];
      end
    end
  end

  // Keep the frame contexts of staged grants that took one
  assign cq_push = sq_push && sq_in_gem;
  assign cq_pop  = sq_pop && sq_head_gem;
  assign cq_room = cq_count != (CW+1)'(CQ_DEPTH);

  for (genvar entry = 0; entry < CQ_DEPTH; entry++) begin : g_context
    logic    entry_clk;
    staged_t entry_q;

    gtc_clk_gate u_entry_gate (
      .clk        (clk_core),
      .enable     (cq_push && cq_wr == CW'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= sq_in;
      end
    end

    assign cq_entry[entry] = entry_q;
  end

  always_comb begin
    cq_head = '0;
    for (int entry = 0; entry < CQ_DEPTH; entry++) begin
      if (cq_rd == CW'(entry)) begin
        cq_head = cq_entry[entry];
      end
    end
  end

  // Queue outcomes until their grant is staged. The outcome of the grant in
  // progress commits it at once when it started, so that a long grant frees
  // the pages it has read while it is still being written. In the cycle that
  // stages the grant the outcome stays queued and marks the new entry next,
  // because the push clears grant_started and the entry would lose it.
  assign oq_head     = oq_entry[oq_rd];
  assign oq_mark     = oq_count != '0 && sq_decided != sq_count;
  assign live_commit = oq_count != '0 && sq_count == '0 && oq_head[8] && !sq_push
                       && grant_active && !grant_started && apply_state == A_IDLE && state != S_DRAIN && !scanning;
  assign oq_pop      = oq_mark || live_commit;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grant_started <= 1'b0;
    end else if (sq_push || scanning) begin
      grant_started <= 1'b0;
    end else if (live_commit) begin
      grant_started <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < OQ_DEPTH; entry++) begin : g_outcome
    logic [9:0] outcome_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        outcome_q <= '0;
      end else if (oc_valid && oq_wr == OW'(entry)) begin
        outcome_q <= {oc_toggle, oc_sent, oc_seq};
      end
    end

    assign oq_entry[entry] = outcome_q;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      oq_wr       <= '0;
      oq_rd       <= '0;
      oq_count    <= '0;
      sq_wr       <= '0;
      sq_rd       <= '0;
      sq_mark     <= '0;
      sq_count    <= '0;
      sq_decided  <= '0;
      cq_wr       <= '0;
      cq_rd       <= '0;
      cq_count    <= '0;
      drain_timer <= '0;
    end else if (scanning) begin
      oq_wr       <= '0;
      oq_rd       <= '0;
      oq_count    <= '0;
      sq_wr       <= '0;
      sq_rd       <= '0;
      sq_mark     <= '0;
      sq_count    <= '0;
      sq_decided  <= '0;
      cq_wr       <= '0;
      cq_rd       <= '0;
      cq_count    <= '0;
    end else begin
      if (oc_valid) begin
        oq_wr <= oq_wr + OW'(1);
      end
      if (oq_pop) begin
        oq_rd <= oq_rd + OW'(1);
      end
      oq_count <= oq_count + (OW+1)'(oc_valid) - (OW+1)'(oq_pop);

      if (cq_push) begin
        cq_wr <= cq_wr == CW'(CQ_DEPTH - 1) ? '0 : cq_wr + CW'(1);
      end
      if (cq_pop) begin
        cq_rd <= cq_rd == CW'(CQ_DEPTH - 1) ? '0 : cq_rd + CW'(1);
      end
      cq_count <= cq_count + (CW+1)'(cq_push) - (CW+1)'(cq_pop);

      if (sq_push) begin
        sq_wr <= sq_wr == SW'(SQ_DEPTH - 1) ? '0 : sq_wr + SW'(1);
      end
      if (oq_mark || (sq_push && grant_started)) begin
        sq_mark <= sq_mark == SW'(SQ_DEPTH - 1) ? '0 : sq_mark + SW'(1);
      end
      if (sq_pop) begin
        sq_rd <= sq_rd == SW'(SQ_DEPTH - 1) ? '0 : sq_rd + SW'(1);
      end
      sq_count   <= sq_count + (SW+1)'(sq_push) - (SW+1)'(sq_pop);
      sq_decided <= sq_decided + (SW+1)'(oq_mark || (sq_push && grant_started)) - (SW+1)'(sq_pop);

      if (flush_start) begin
        drain_timer <= '0;
      end else if (drain_timer != 4'd15) begin
        drain_timer <= drain_timer + 4'd1;
      end
    end
  end

  // Count the staged grants of each T-CONT that took its context, and mark
  // those left from before the latest burst began
  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_pending
    logic       push_hit;
    logic       pop_hit;
    logic [6:0] count_next;

    assign push_hit   = cq_push && grant_tcont == 5'(t);
    assign pop_hit    = cq_pop && cq_head.tcont == 5'(t);
    assign count_next = pend_count[t] + 7'(push_hit) - 7'(pop_hit);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pend_count[t] <= '0;
        pend_old[t]   <= 1'b0;
      end else if (scanning) begin
        pend_count[t] <= '0;
        pend_old[t]   <= 1'b0;
      end else begin
        pend_count[t] <= count_next;
        if (count_next == 7'd0) begin
          pend_old[t] <= 1'b0;
        end else if (grant_take && rd_data[0] && pend_count[t] != 7'd0) begin
          pend_old[t] <= 1'b1;
        end
      end
    end
  end

  // Count the staged grants that took a PLOAMu message, which are never more than
  // the buffer's four, and mark them when a later burst begins
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    logic [2:0] count_next;

    if (!rst_core_n) begin
      msg_count <= '0;
      msg_old   <= 1'b0;
    end else if (scanning) begin
      msg_count <= '0;
      msg_old   <= 1'b0;
    end else begin
      count_next = msg_count + 3'(sq_push && sq_in_msg) - 3'(sq_pop && sq_head_msg);
      msg_count <= count_next;
      if (count_next == 3'd0) begin
        msg_old <= 1'b0;
      end else if (grant_take && rd_data[0] && msg_count != 3'd0) begin
        msg_old <= 1'b1;
      end
    end
  end

  // Apply the oldest outcome: a started grant commits its context and steps the
  // commit page over the pages it finished, a grant not sent rolls its T-CONT
  // back. A rollback waits while the writer holds that T-CONT's context. A grant
  // not sent whose outcome leaves the epoch as it was was written on frames that
  // an earlier rollback has already given back, so it rolls nothing back.
  assign apply_ready    = sq_decided != '0 && apply_state == A_IDLE && !scanning;
  assign apply_blocked  = ctx_loaded && grant_tcont == cq_head.tcont;
  assign apply_commit   = apply_ready && sq_head_sent;
  assign apply_rollback = apply_ready && !sq_head_sent && sq_head_gem && sq_head_toggle && !apply_blocked;
  assign sq_pop         = apply_commit
                          || (apply_ready && !sq_head_sent && (!sq_head_gem || !sq_head_toggle || !apply_blocked));

  // Turn the T-CONT's epoch over with each rollback and cut, as the line side did
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      epoch <= '0;
    end else if (scanning) begin
      epoch <= '0;
    end else begin
      for (int t = 0; t < NUM_TCONT; t++) begin
        if ((apply_rollback && cq_head.tcont == 5'(t)) || (cut_start && cut_tcont == 5'(t))) begin
          epoch[t] <= !epoch[t];
        end
      end
    end
  end

  // Leave the queue port to the writer, which has the rate to keep. A command
  // holds the port for two cycles, so a step, free or rewind also waits in the
  // cycle before the writer's descriptor or payload read, and while the last
  // words of a payload can still be written, since S_GEM_WAIT would then wait
  // for it.
  assign writer_issue = issue_fetch_free || issue_read;
  assign writer_due   = state == S_GEM || state == S_GEM_HEADER
                        || (state == S_PAYLOAD && fetch_bytes == 11'd0 && stage_room);
  assign port_window  = !qc_valid && !writer_issue && !writer_due && state != S_GEM_WAIT && state != S_DRAIN;
  assign apply_issue  = (apply_state == A_STEP || apply_state == A_RELEASE || apply_state == A_REWIND
                         || apply_state == A_RESTART) && port_window && !end_issue;

  // Count the steps still to issue
  assign live_step = live_commit && grant_pages + 8'(issue_fetch_free) != 8'd0;
  assign head_step = apply_commit && sq_head_gem && cq_head.pages != 8'd0;

  always_comb begin
    pages_next = apply_pages;
    if (!scanning) begin
      if (grant_started && issue_fetch_free) begin
        pages_next = apply_pages + 8'd1;
      end else if (apply_state == A_IDLE && live_step) begin
        pages_next = grant_pages + 8'(issue_fetch_free);
      end else if (apply_state == A_IDLE && head_step) begin
        pages_next = cq_head.pages;
      end else if (apply_state == A_STEP && apply_issue) begin
        pages_next = apply_pages - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      apply_pages <= '0;
    end else begin
      apply_pages <= pages_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      apply_state <= A_IDLE;
      apply_tcont <= '0;
    end else if (scanning) begin
      apply_state <= A_IDLE;
    end else if (grant_started && issue_fetch_free) begin
      apply_state <= A_STEP;
      apply_tcont <= grant_tcont;
    end else begin
      case (apply_state)
        A_IDLE: begin
          if (live_step) begin
            apply_state <= A_STEP;
            apply_tcont <= grant_tcont;
          end else if (head_step) begin
            apply_state <= A_STEP;
            apply_tcont <= cq_head.tcont;
          end else if (apply_rollback) begin
            apply_state <= A_REWIND;
            apply_tcont <= cq_head.tcont;
          end else if (cut_start) begin
            apply_state <= cut_begun ? A_RELEASE : A_RESTART;
            apply_tcont <= cut_tcont;
          end
        end
        A_STEP: begin
          if (apply_issue && apply_pages == 8'd1) begin
            apply_state <= A_IDLE;
          end
        end
        A_RELEASE: begin
          if (release_last) begin
            apply_state <= A_RESTART;
          end
        end
        A_REWIND, A_RESTART: begin
          if (apply_issue) begin
            apply_state <= A_TAKE;
          end
        end
        // Wait until the queue has carried out the rewind, so that frame_unread is current
        A_TAKE: begin
          if (qc_ready) begin
            apply_state <= A_EXEC;
          end
        end
        default: begin
          if (qc_ready) begin
            apply_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  // Follow the frames on the line
  // BEGUN marks the oldest frame not yet ended as begun, END counts it as sent
  // and due to be freed, and CUT waits until the T-CONT can be restarted.
  assign event_in = oc_event != 2'd0 && !scanning;

  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_sent
    logic event_hit;
    logic free_hit;

    assign event_hit = event_in && oc_event_tcont == 5'(t);
    assign free_hit  = end_taken && qc_tcont == 5'(t) && qc_head_last;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        begun[t]     <= 1'b0;
        end_count[t] <= '0;
        cut_wait[t]  <= 1'b0;
      end else if (scanning) begin
        if (state == S_SCAN_REWIND && scan_tcont == 5'(t)) begin
          begun[t] <= 1'b0;
        end
        end_count[t] <= '0;
        cut_wait[t]  <= 1'b0;
      end else begin
        if (event_hit && oc_event == EV_BEGUN) begin
          begun[t] <= 1'b1;
        end else if ((event_hit && oc_event == EV_END) || (cut_start && cut_tcont == 5'(t))) begin
          begun[t] <= 1'b0;
        end
        end_count[t] <= end_count[t] + 7'(event_hit && oc_event == EV_END) - 7'(free_hit);
        if (event_hit && oc_event == EV_CUT) begin
          cut_wait[t] <= 1'b1;
        end else if (cut_start && cut_tcont == 5'(t)) begin
          cut_wait[t] <= 1'b0;
        end
      end
    end
  end

  // Pick a T-CONT with a sent frame to free whose head page the commit page has
  // left, and a cut T-CONT that the writer does not hold
  always_comb begin
    end_want    = 1'b0;
    end_tcont   = '0;
    cut_want    = 1'b0;
    cut_tcont   = '0;
    cut_begun   = 1'b0;
    idle_counts = 1'b1;
    for (int t = NUM_TCONT - 1; t >= 0; t--) begin
      if (end_count[t] != 7'd0) begin
        idle_counts = 1'b0;
      end
      if (end_count[t] != 7'd0 && !head_held[t]) begin
        end_want  = 1'b1;
        end_tcont = 5'(t);
      end
      if (cut_wait[t] && end_count[t] == 7'd0 && !(ctx_loaded && grant_tcont == 5'(t))) begin
        cut_want  = 1'b1;
        cut_tcont = 5'(t);
        cut_begun = begun[t];
      end
    end
  end

  // Free the pages of sent frames in cycles that the writer leaves free, ahead
  // of steps, which only a rollback or a free of the commit page waits for. A
  // rollback or cut in progress keeps the port.
  assign end_issue = end_want && port_window && (apply_state == A_IDLE || apply_state == A_STEP) && !scanning;
  assign end_taken = qc_valid && qc_ready && qc_end_free;

  // Restart a cut T-CONT once every outcome that has crossed is applied, which
  // includes the cut grant's, and the frames sent before the cut are freed
  assign cut_start = cut_want && apply_state == A_IDLE && sq_decided == '0 && !oq_mark && !live_commit
                     && !grant_started && !flushing && state != S_CLAIM;

  // Release up to the head frame's last page
  assign release_taken = qc_valid && qc_ready && qc_op == OP_RELEASE;
  assign release_last  = release_taken && qc_head_last;

  // Report each frame released by a flush or a cut
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ev_flush_drop  <= 1'b0;
      ev_flush_tcont <= '0;
    end else begin
      ev_flush_drop <= release_last;
      if (release_taken) begin
        ev_flush_tcont <= qc_tcont;
      end
    end
  end

  // Fetch the words of a fragment and free each page once read
  assign word_room      = 4'd8 - {1'b0, fetch_pos[2:0]};
  assign fetch_step     = fetch_bytes < {7'b0, word_room} ? fetch_bytes[3:0] : word_room;
  assign fetch_pos_next = {1'b0, fetch_pos} + {4'b0, fetch_step};

  assign credit           = {1'b0, in_flight} + {1'b0, word_count} < 4'd4;
  assign issue_fetch_free = !qc_valid && fetch_free;
  assign issue_fetch_read = !qc_valid && !fetch_free && fetch_active && fetch_bytes != 11'd0 && credit && !up_flush_core;

  // Issue the descriptor read from S_GEM when the port is free, a cycle ahead of S_DESC
  assign desc_wanted = state == S_DESC || (state == S_GEM && budget >= 16'd5 && frame_rem == 11'd0 && tcont_has_frame);
  assign issue_desc  = desc_wanted && !qc_valid && credit;
  assign issue_read  = issue_fetch_read || issue_desc;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    // Build next values in locals that start at the held value, so that no select
    // of a state the register skips is left undefined.
    logic new_fetch_free;

    if (!rst_core_n) begin
      fetch_active   <= 1'b0;
      fetch_bytes    <= '0;
      fetch_pos      <= '0;
      fetch_rem      <= '0;
      fetch_free     <= 1'b0;
      fetch_free_end <= 1'b0;
    end else begin
      new_fetch_free = fetch_free;
      if (state == S_GEM_HEADER && gem_pli != 12'd0 && !flush_start) begin
        fetch_active <= 1'b1;
        fetch_bytes  <= gem_pli[10:0];
        fetch_pos    <= frame_pos;
        fetch_rem    <= frame_rem;
      end else if (issue_fetch_free) begin
        new_fetch_free = 1'b0;
        if (fetch_bytes == 11'd0) begin
          fetch_active <= 1'b0;
        end
      end else if (issue_fetch_read) begin
        fetch_bytes <= fetch_bytes - {7'b0, fetch_step};
        fetch_rem   <= fetch_rem - {7'b0, fetch_step};
        fetch_pos   <= fetch_pos_next[6:0];
        if (fetch_pos_next[7] || fetch_rem == {7'b0, fetch_step}) begin
          new_fetch_free = 1'b1;
          fetch_free_end <= fetch_rem == {7'b0, fetch_step};
        end else if (fetch_bytes == {7'b0, fetch_step}) begin
          fetch_active <= 1'b0;
        end
      end else if (state == S_DRAIN) begin
        fetch_active <= fetch_active && !(!fetch_free && !qc_valid && qc_ready && in_flight == 3'd0);
      end
      fetch_free <= new_fetch_free;
    end
  end

  // Drive the queue command register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    // Build next values in locals that start at the held value, so that no select
    // of a state the register skips is left undefined.
    logic       new_valid;
    logic [2:0] new_op;
    logic       new_end;
    logic [4:0] new_tcont;
    logic [3:0] new_word;
    logic       new_end_free;

    if (!rst_core_n) begin
      qc_valid    <= 1'b0;
      qc_op       <= OP_READ;
      qc_end      <= 1'b0;
      qc_tcont    <= '0;
      qc_word     <= '0;
      qc_end_free <= 1'b0;
    end else begin
      new_valid    = qc_valid;
      new_op       = qc_op;
      new_end      = qc_end;
      new_tcont    = qc_tcont;
      new_word     = qc_word;
      new_end_free = qc_end_free;
      if (!qc_valid) begin
        new_end_free = 1'b0;
        if (state == S_SCAN_FREE) begin
          new_valid = 1'b1;
          new_op    = OP_RELEASE;
          new_end   = 1'b0;
          new_tcont = scan_tcont;
        end else if (state == S_SCAN_REWIND) begin
          new_valid = 1'b1;
          new_op    = OP_RESTART;
          new_end   = 1'b0;
          new_tcont = scan_tcont;
        end else if (issue_fetch_free) begin
          new_valid = 1'b1;
          new_op    = OP_NEXT;
          new_end   = fetch_free_end;
          new_tcont = grant_tcont;
        end else if (issue_read) begin
          new_valid = 1'b1;
          new_op    = OP_READ;
          new_end   = 1'b0;
          new_tcont = grant_tcont;
          new_word  = issue_desc ? 4'd0 : fetch_pos[6:3];
        end else if (apply_issue) begin
          new_valid = 1'b1;
          new_end   = 1'b0;
          new_tcont = apply_tcont;
          if (apply_state == A_STEP) begin
            new_op = OP_STEP;
          end else if (apply_state == A_RELEASE) begin
            new_op = OP_RELEASE;
          end else if (apply_state == A_RESTART) begin
            new_op = OP_RESTART;
          end else begin
            new_op = OP_REWIND;
          end
        end else if (end_issue) begin
          new_valid    = 1'b1;
          new_op       = OP_FREE;
          new_end      = 1'b0;
          new_tcont    = end_tcont;
          new_end_free = 1'b1;
        end
      end else if (qc_ready) begin
        new_valid = 1'b0;
      end
      qc_valid    <= new_valid;
      qc_op       <= new_op;
      qc_end      <= new_end;
      qc_tcont    <= new_tcont;
      qc_word     <= new_word;
      qc_end_free <= new_end_free;
    end
  end

  // Keep read words in order
  assign words_clear = state == S_DRAIN;
  assign word_head   = word_buffer[word_rd_ptr];

  for (genvar entry = 0; entry < 4; entry++) begin : g_words
    logic        entry_clk;
    logic [63:0] word_q;

    gtc_clk_gate u_entry_gate (
      .clk        (clk_core),
      .enable     (qr_valid && word_wr_ptr == 2'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= qr_data;
    end

    assign word_buffer[entry] = word_q;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_rd_ptr <= '0;
      word_wr_ptr <= '0;
      word_count  <= '0;
      in_flight   <= '0;
    end else begin
      in_flight <= in_flight + {2'b0, issue_read} - {2'b0, qr_valid};
      if (words_clear) begin
        word_rd_ptr <= '0;
        word_wr_ptr <= '0;
        word_count  <= '0;
      end else begin
        if (qr_valid) begin
          word_wr_ptr <= word_wr_ptr + 2'd1;
        end
        if (pop_word || (state == S_DESC_WAIT && word_count != 3'd0)) begin
          word_rd_ptr <= word_rd_ptr + 2'd1;
        end
        word_count <= word_count + {2'b0, qr_valid} - {2'b0, pop_word || (state == S_DESC_WAIT && word_count != 3'd0)};
      end
    end
  end

  // Check that every outcome decides the oldest grant still waiting for one
  // The marked number is a signal of its own, so that the property samples it like
  // the outcome; a function reading the queue would see its values after the edge.
  logic [7:0] marked_seq;

  always_comb begin
    marked_seq = '0;
    for (int entry = 0; entry < SQ_DEPTH; entry++) begin
      if (sq_mark == SW'(entry)) begin
        marked_seq = sq_seq[entry];
      end
    end
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n) oq_mark |-> oq_head[7:0] == marked_seq);

  assert property (@(posedge clk_core) disable iff (!rst_core_n)
                   oq_count != '0 && sq_count == '0 && grant_active && !grant_started |-> oq_head[7:0] == grant_seq);

  // Check that neither queue is written past its depth
  assert property (@(posedge clk_core) disable iff (!rst_core_n) oc_valid && !oq_pop |-> oq_count != (OW+1)'(OQ_DEPTH));

  assert property (@(posedge clk_core) disable iff (!rst_core_n) sq_push |-> sq_room);

  assert property (@(posedge clk_core) disable iff (!rst_core_n) cq_push |-> cq_room);

endmodule
