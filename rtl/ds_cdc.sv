// Downstream clock crossing

module ds_cdc #(
  parameter int NUM_TCONT = 8
) (
  input  logic        clk_ln,
  input  logic        rst_ln_n,
  input  logic        core_reset_ln,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ln_reset_core,
  input  logic        scan_en,

  // GEM stream from ds_gem
  input  logic        gm_valid,
  input  logic        gm_head,
  input  logic [31:0] gm_data,
  input  logic [2:0]  gm_bytes,
  input  logic        gm_second,
  input  logic        gm_second_head,
  input  logic [31:0] gm_second_data,
  input  logic [2:0]  gm_second_bytes,
  output logic        gm_room,

  // PLOAMd words from ds_pcbd
  input  logic        pd_valid,
  input  logic [31:0] pd_data,
  input  logic        pd_last,

  // Line-side events
  input  logic [9:0]  ev_strobe,
  input  logic [3:0]  ev_bip_bits,
  input  logic [1:0]  ev_sync_state,
  input  logic [7:0]  ev_drop_seq,
  input  logic [7:0]  ev_skip_seq,

  // Core-side stream
  output logic        dn_valid,
  output logic [1:0]  dn_kind,
  output logic [31:0] dn_data,
  output logic [2:0]  dn_bytes,
  output logic        dn_last
);

  localparam int NUM_CODES = 12;

  // A bandwidth map carries up to 2 x NUM_TCONT grants of ours
  localparam int RUN_DEPTH = 2 * NUM_TCONT;

  localparam logic [1:0] KIND_HEAD    = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_PLOAMD  = 2'd2;
  localparam logic [1:0] KIND_EVENT   = 2'd3;

  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic [73:0] fifo_wr_data;
  logic        fifo_rd_valid;
  logic        fifo_rd_ready;
  logic [73:0] fifo_rd_data;
  logic [35:0] second_word;
  logic        read_second;
  logic [36:0] read_word;

  // PLOAMd hold buffer
  logic [32:0] pd_word [4];
  logic [1:0]  pd_head;
  logic [1:0]  pd_tail;
  logic [2:0]  pd_count;
  logic        pd_push;
  logic        pd_pop;

  // Event accumulators
  logic [NUM_CODES-1:0] code_pending;
  logic [NUM_CODES-1:0] code_take;
  logic [15:0]          code_value [16];
  logic [7:0]           sync_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]           sync_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]           drop_seq;
  logic [7:0]           drop_count;
  logic [7:0]           skip_seq;
  logic [7:0]           skip_count;
  logic                 drop_lost;
  logic                 skip_lost;

  // Event arbiter and staging register
  logic [3:0]           last_code;
  logic [NUM_CODES-1:0] above_last;
  logic [NUM_CODES-1:0] pending_above;
  logic [NUM_CODES-1:0] candidates;
  logic [3:0]           pick_code;
  logic                 pick_valid;
  logic                 stage_valid;
  logic [3:0]           stage_code;
  logic [15:0]          stage_value;
  logic                 stage_sent;
  logic                 stage_load;

  // Accept PLOAMd words while a slot is free
  assign pd_push = pd_valid & (pd_count != 3'd4);
  assign pd_pop  = ~gm_valid & (pd_count != 3'd0) & fifo_wr_ready;

  for (genvar slot = 0; slot < 4; slot++) begin : g_pd
    logic        slot_clk;
    logic        slot_load;
    logic [32:0] slot_word;

    assign slot_load = pd_push & (pd_tail == 2'(slot));

    gtc_clk_gate u_gate (
      .clk        (clk_ln),
      .enable     (slot_load),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_ln_n) begin
      if (!rst_ln_n) begin
        slot_word <= 33'd0;
      end else begin
        slot_word <= {pd_last, pd_data};
      end
    end

    assign pd_word[slot] = slot_word;
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      pd_head  <= 2'd0;
      pd_tail  <= 2'd0;
      pd_count <= 3'd0;
    end else if (core_reset_ln) begin
      pd_head  <= 2'd0;
      pd_tail  <= 2'd0;
      pd_count <= 3'd0;
    end else begin
      pd_head  <= pd_head + 2'(pd_pop);
      pd_tail  <= pd_tail + 2'(pd_push);
      pd_count <= pd_count + 3'(pd_push) - 3'(pd_pop);
    end
  end

  // Count strobes that carry no value of their own
  ds_cdc_counter #(.ADD_WIDTH(4)) u_bip (
    .clk    (clk_ln),
    .rst_n  (rst_ln_n),
    .clear  (core_reset_ln),
    .add    (ev_strobe[0] ? ev_bip_bits : 4'd0),
    .take   (code_take[0]),
    .pending(code_pending[0]),
    .value  (code_value[0])
  );

  for (genvar code = 1; code < 7; code++) begin : g_count
    ds_cdc_counter #(.ADD_WIDTH(1)) u_count (
      .clk    (clk_ln),
      .rst_n  (rst_ln_n),
      .clear  (core_reset_ln),
      .add    (ev_strobe[code]),
      .take   (code_take[code]),
      .pending(code_pending[code]),
      .value  (code_value[code])
    );
  end

  // Report the sync state again when the core side leaves reset
  // The core side's copy of the state is cleared by its reset, and the framer only
  // reports changes, so the present state is sent once the core side runs again.
  logic core_reset_q;
  logic sync_resend;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= core_reset_ln;
    end
  end

  assign sync_resend = core_reset_q & ~core_reset_ln;

  // Queue sync changes and runs of grant sequence numbers
  ds_cdc_runs #(.MERGE(1'b0), .DEPTH(2)) u_sync (
    .clk       (clk_ln),
    .rst_n     (rst_ln_n),
    .clear     (core_reset_ln),
    .scan_en   (scan_en),
    .push      (ev_strobe[7] | sync_resend),
    .push_value({6'd0, ev_sync_state}),
    .take      (code_take[7]),
    .pending   (code_pending[7]),
    .head_value(sync_value),
    .head_count(sync_count),
    .lost      ()
  );

  ds_cdc_runs #(.MERGE(1'b1), .DEPTH(RUN_DEPTH)) u_drop (
    .clk       (clk_ln),
    .rst_n     (rst_ln_n),
    .clear     (core_reset_ln),
    .scan_en   (scan_en),
    .push      (ev_strobe[8]),
    .push_value(ev_drop_seq),
    .take      (code_take[8]),
    .pending   (code_pending[8]),
    .head_value(drop_seq),
    .head_count(drop_count),
    .lost      (drop_lost)
  );

  ds_cdc_runs #(.MERGE(1'b1), .DEPTH(RUN_DEPTH)) u_skip (
    .clk       (clk_ln),
    .rst_n     (rst_ln_n),
    .clear     (core_reset_ln),
    .scan_en   (scan_en),
    .push      (ev_strobe[9]),
    .push_value(ev_skip_seq),
    .take      (code_take[9]),
    .pending   (code_pending[9]),
    .head_value(skip_seq),
    .head_count(skip_count),
    .lost      (skip_lost)
  );

  // Count the grants whose run found its queue full
  // They give no status packet, but the core side still counts every drop and
  // skip from these totals.
  ds_cdc_counter #(.ADD_WIDTH(1)) u_drop_lost (
    .clk    (clk_ln),
    .rst_n  (rst_ln_n),
    .clear  (core_reset_ln),
    .add    (drop_lost),
    .take   (code_take[10]),
    .pending(code_pending[10]),
    .value  (code_value[10])
  );

  ds_cdc_counter #(.ADD_WIDTH(1)) u_skip_lost (
    .clk    (clk_ln),
    .rst_n  (rst_ln_n),
    .clear  (core_reset_ln),
    .add    (skip_lost),
    .take   (code_take[11]),
    .pending(code_pending[11]),
    .value  (code_value[11])
  );

  // Pad the values to a power of two so that no read passes their end
  for (genvar code = NUM_CODES; code < 16; code++) begin : g_code_pad
    assign code_value[code] = 16'd0;
  end

  assign code_value[7] = {8'd0, sync_value};
  assign code_value[8] = {drop_count, drop_seq};
  assign code_value[9] = {skip_count, skip_seq};

  // Pick the next pending code after the last one sent
  always_comb begin
    for (int code = 0; code < NUM_CODES; code++) begin
      above_last[code] = (4'(code) > last_code);
    end
  end

  assign pending_above = code_pending & above_last;
  assign candidates    = (pending_above != '0) ? pending_above : code_pending;
  assign pick_valid    = (code_pending != '0);

  always_comb begin
    pick_code = 4'd0;
    for (int code = NUM_CODES - 1; code >= 0; code--) begin
      if (candidates[code]) begin
        pick_code = 4'(code);
      end
    end
  end

  assign stage_sent = stage_valid & ~gm_valid & (pd_count == 3'd0) & fifo_wr_ready;
  assign stage_load = pick_valid & (~stage_valid | stage_sent);

  always_comb begin
    for (int code = 0; code < NUM_CODES; code++) begin
      code_take[code] = stage_load & (pick_code == 4'(code));
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      stage_valid <= 1'b0;
      stage_code  <= 4'd0;
      stage_value <= 16'd0;
      last_code   <= 4'd0;
    end else if (core_reset_ln) begin
      stage_valid <= 1'b0;
      last_code   <= 4'd0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_code  <= pick_code;
        stage_value <= code_value[pick_code];
        last_code   <= pick_code;
      end else if (stage_sent) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // Merge into the FIFO with GEM words first
  assign second_word = {gm_second_head, gm_second_bytes, gm_second_data};

  always_comb begin
    fifo_wr_valid = 1'b1;
    if (gm_valid) begin
      fifo_wr_data = {gm_second, second_word, gm_head ? KIND_HEAD : KIND_PAYLOAD, gm_bytes, gm_data};
    end else if (pd_count != 3'd0) begin
      fifo_wr_data = {37'd0, KIND_PLOAMD, 2'd0, pd_word[pd_head]};
    end else begin
      fifo_wr_valid = stage_valid;
      fifo_wr_data  = {37'd0, KIND_EVENT, 3'd0, 11'd0, 1'b0, stage_code, stage_value};
    end
  end

  gtc_async_fifo #(
    .WIDTH     (74),
    .DEPTH_LOG2(4)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (clk_ln),
    .wr_rst_n(rst_ln_n),
    .wr_clear(core_reset_ln),
    .wr_valid(fifo_wr_valid),
    .wr_ready(fifo_wr_ready),
    .wr_room (gm_room),
    .wr_data (fifo_wr_data),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_clear(ln_reset_core),
    .rd_valid(fifo_rd_valid),
    .rd_ready(fifo_rd_ready),
    .rd_data (fifo_rd_data)
  );

  // Give an entry of two words in two cycles
  assign fifo_rd_ready = ~fifo_rd_data[73] | read_second;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_second <= 1'b0;
    end else begin
      read_second <= fifo_rd_valid & fifo_rd_data[73] & ~read_second;
    end
  end

  // Unpack on the core side
  assign read_word = read_second ? {fifo_rd_data[72] ? KIND_HEAD : KIND_PAYLOAD, fifo_rd_data[71:37]}
                                  : fifo_rd_data[36:0];
  assign dn_valid  = fifo_rd_valid;
  assign dn_kind   = read_word[36:35];
  assign dn_bytes  = read_word[34:32];
  assign dn_data   = read_word[31:0];
  assign dn_last   = (read_word[36:35] == KIND_PLOAMD) & read_word[32];

endmodule
