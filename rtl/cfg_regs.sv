// Configuration and statistics registers

module cfg_regs #(
  parameter int NUM_TCONT = 16
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    ln_reset_core,
  input  logic                    scan_en,

  // Requests from east_rx
  input  logic                    cq_valid,
  output logic                    cq_ready,
  input  logic                    cq_write,
  input  logic [7:0]              cq_tag,
  input  logic [15:0]             cq_addr,
  input  logic [31:0]             cq_data,

  // Read responses to east_tx
  output logic                    rr_valid,
  input  logic                    rr_ready,
  output logic [7:0]              rr_tag,
  output logic [15:0]             rr_addr,
  output logic [31:0]             rr_data,

  // Events from ds_cdc
  input  logic                    dn_valid,
  input  logic [1:0]              dn_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             dn_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Drop strobes from the core units
  input  logic [1:0]              ra_drop,
  input  logic                    rx_malformed,
  input  logic                    rx_ploamu_drop,
  input  logic                    tx_ploamd_drop,
  input  logic [7:0]              tx_event_drop,
  input  logic                    ev_tail_drop,
  input  logic [4:0]              ev_tail_tcont,
  input  logic                    ev_flush_drop,
  input  logic [4:0]              ev_flush_tcont,
  input  logic [NUM_TCONT*7-1:0]  tcont_occ,

  // Settings
  output logic                    cfg_up_en,
  output logic                    cfg_rdi,
  output logic [7:0]              cfg_onu_id,
  output logic [17:0]             cfg_eqd,
  output logic [7:0]              cfg_pre_byte,
  output logic [4:0]              cfg_pre_len,
  output logic [23:0]             cfg_delim,
  output logic [NUM_TCONT*12-1:0] tcont_alloc_id,
  output logic [NUM_TCONT-1:0]    tcont_alloc_en,
  output logic [NUM_TCONT*2-1:0]  tcont_type,
  output logic [NUM_TCONT*7-1:0]  tcont_cap,

  // Settings copy
  output logic                    set_changed,
  input  logic                    copy_hold,
  input  logic                    copy_done,

  // Port-ID map
  output logic                    pm_a_men,
  output logic                    pm_a_wen,
  output logic [7:0]              pm_a_addr,
  output logic [15:0]             pm_a_din,
  output logic                    pid_req,
  output logic [7:0]              pid_addr,
  output logic [15:0]             pid_data,
  input  logic                    pid_ack,
  output logic                    pid_map_ready
);

  localparam int NUM_COUNTERS = 14;
  localparam int SETTLE       = 8;

  localparam logic [2:0] MAP_QUIET  = 3'd0;
  localparam logic [2:0] MAP_CLEAR  = 3'd1;
  localparam logic [2:0] MAP_DIRECT = 3'd2;
  localparam logic [2:0] MAP_RESUME = 3'd3;
  localparam logic [2:0] MAP_IDLE   = 3'd4;
  localparam logic [2:0] MAP_REQ    = 3'd5;
  localparam logic [2:0] MAP_DROP   = 3'd6;

  // Request register
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_tag;
  logic [15:0] request_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Address decode
  logic        aligned;
  logic        in_base;
  logic        in_tcont_cfg;
  logic        in_tcont_occ;
  logic        in_tcont_drop;
  logic [5:0]  word;
  logic [5:0]  tcont_index;
  logic        tcont_listed;
  logic        write_ctrl;
  logic        write_onu_id;
  logic        write_eqd;
  logic        write_preamble;
  logic        write_delim;
  logic        write_pid_map;
  logic        write_line_side;
  logic        write_allowed;
  logic        write_now;
  logic        read_now;

  // Settings
  logic [12:0] preamble;
  logic [1:0]  sync_state;
  logic        map_pending;
  logic [7:0]  map_pending_addr;
  logic [15:0] map_pending_data;

  // Events
  logic        event_valid;
  logic [4:0]  event_code;
  logic [15:0] event_value;
  logic [1:0]  ra_drop_q;
  logic        rx_malformed_q;
  logic        rx_ploamu_drop_q;
  logic        tx_ploamd_drop_q;
  logic [7:0]  tx_event_drop_q;
  logic        tail_drop_q;
  logic [4:0]  tail_tcont_q;
  logic        flush_drop_q;
  logic [4:0]  flush_tcont_q;
  logic        sync_loss;
  logic [16:0] status_lost;
  logic [15:0] counter_add [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] counter_clear;
  logic [15:0] counter_amount [NUM_COUNTERS];
  logic [15:0] counter_value [NUM_COUNTERS];

  // T-CONT registers
  logic [21:0] tcont_word [NUM_TCONT];
  logic [15:0] drop_value [NUM_TCONT];
  logic        flush_waiting;
  logic [4:0]  flush_waiting_tcont;
  logic        drop_step;
  logic [4:0]  drop_index;
  logic [15:0] drop_current;
  logic [15:0] drop_next;

  // Read pipeline
  logic        lookup_valid;
  logic [7:0]  lookup_tag;
  logic [15:0] lookup_addr;
  logic [1:0]  lookup_region;
  logic [31:0] lookup_base;
  logic [21:0] lookup_tcont_cfg;
  logic [6:0]  lookup_tcont_occ;
  logic [15:0] lookup_tcont_drop;
  logic [31:0] base_value;
  logic [1:0]  lookup_next_region;
  logic [21:0] lookup_next_cfg;
  logic [6:0]  lookup_next_occ;
  logic [15:0] lookup_next_drop;
  logic [31:0] response_data;

  // Port-ID map engine
  logic [2:0]  map_state;
  logic [3:0]  map_settle;
  logic        map_clearing;
  logic        pid_ack_sync;

  // Decode the held request
  assign aligned       = (request_addr[1:0] == 2'd0);
  assign in_base       = aligned & (request_addr[15:8] == 8'h00);
  assign in_tcont_cfg  = aligned & (request_addr[15:8] == 8'h01);
  assign in_tcont_occ  = aligned & (request_addr[15:8] == 8'h02);
  assign in_tcont_drop = aligned & (request_addr[15:8] == 8'h03);
  assign word          = request_addr[7:2];
  assign tcont_index   = request_addr[7:2];
  assign tcont_listed  = (tcont_index < 6'(NUM_TCONT));

  assign write_ctrl      = in_base & (word == 6'h01);
  assign write_onu_id    = in_base & (word == 6'h02);
  assign write_eqd       = in_base & (word == 6'h03);
  assign write_preamble  = in_base & (word == 6'h04);
  assign write_delim     = in_base & (word == 6'h05);
  assign write_pid_map   = in_base & (word == 6'h07);
  assign write_line_side = write_ctrl | write_onu_id | write_eqd | write_preamble | write_delim
                         | (in_tcont_cfg & tcont_listed);

  // Hold a setting write while a copy is in flight, and a map write while one is pending
  assign write_allowed = ~(write_line_side & copy_hold) & ~(write_pid_map & map_pending);
  assign write_now     = request_valid & request_write & write_allowed;
  assign read_now      = request_valid & ~request_write & ~lookup_valid & ~rr_valid;
  assign cq_ready      = ~request_valid;
  assign set_changed   = write_now & write_line_side;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
    end else if ((cq_valid & cq_ready) | write_now | read_now) begin
      request_valid <= cq_valid & cq_ready;
    end
  end

  cfg_regs_bank #(.WIDTH(57), .RESET('0)) u_request (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (cq_valid & cq_ready),
    .d      ({cq_write, cq_tag, cq_addr, cq_data}),
    .q      ({request_write, request_tag, request_addr, request_data})
  );

  // Settings registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_up_en <= 1'b0;
      cfg_rdi   <= 1'b0;
    end else if (write_now & write_ctrl) begin
      cfg_up_en <= request_data[0];
      cfg_rdi   <= request_data[1];
    end
  end

  cfg_regs_bank #(.WIDTH(8), .RESET(8'hFF)) u_onu_id (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (write_now & write_onu_id),
    .d      (request_data[7:0]),
    .q      (cfg_onu_id)
  );

  cfg_regs_bank #(.WIDTH(18), .RESET(18'd0)) u_eqd (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (write_now & write_eqd),
    .d      (request_data[17:0]),
    .q      (cfg_eqd)
  );

  cfg_regs_bank #(.WIDTH(13), .RESET({5'd4, 8'hAA})) u_preamble (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (write_now & write_preamble),
    .d      (request_data[12:0]),
    .q      (preamble)
  );

  assign cfg_pre_byte = preamble[7:0];
  assign cfg_pre_len  = preamble[12:8];

  cfg_regs_bank #(.WIDTH(24), .RESET(24'hAB5983)) u_delim (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (write_now & write_delim),
    .d      (request_data[23:0]),
    .q      (cfg_delim)
  );

  // Per-T-CONT settings: Alloc-ID, enable, type and cap
  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_tcont
    cfg_regs_bank #(.WIDTH(22), .RESET({7'd24, 2'd0, 1'b0, 12'd0})) u_cfg (
      .clk    (clk_core),
      .rst_n  (rst_core_n),
      .scan_en(scan_en),
      .load   (write_now & in_tcont_cfg & (tcont_index == 6'(t))),
      .d      ({request_data[22:16], request_data[14:13], request_data[12], request_data[11:0]}),
      .q      (tcont_word[t])
    );

    assign tcont_cap[t*7 +: 7]       = tcont_word[t][21:15];
    assign tcont_type[t*2 +: 2]      = tcont_word[t][14:13];
    assign tcont_alloc_en[t]         = tcont_word[t][12];
    assign tcont_alloc_id[t*12 +: 12] = tcont_word[t][11:0];
  end

  // Register the event stream and the strobes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_valid      <= 1'b0;
      event_code       <= 5'd0;
      event_value      <= 16'd0;
      ra_drop_q        <= 2'd0;
      rx_malformed_q   <= 1'b0;
      rx_ploamu_drop_q <= 1'b0;
      tx_ploamd_drop_q <= 1'b0;
      tx_event_drop_q  <= 8'd0;
      tail_drop_q      <= 1'b0;
      tail_tcont_q     <= 5'd0;
      flush_drop_q     <= 1'b0;
      flush_tcont_q    <= 5'd0;
    end else begin
      event_valid      <= dn_valid & (dn_kind == 2'd3);
      event_code       <= dn_data[20:16];
      event_value      <= dn_data[15:0];
      ra_drop_q        <= ra_drop;
      rx_malformed_q   <= rx_malformed;
      rx_ploamu_drop_q <= rx_ploamu_drop;
      tx_ploamd_drop_q <= tx_ploamd_drop;
      tx_event_drop_q  <= tx_event_drop;
      tail_drop_q      <= ev_tail_drop;
      tail_tcont_q     <= ev_tail_tcont;
      flush_drop_q     <= ev_flush_drop;
      flush_tcont_q    <= ev_flush_tcont;
    end
  end

  // Follow the sync state and count losses of sync
  assign sync_loss = event_valid & (event_code == 5'd7) & (sync_state == 2'd2) & (event_value[1:0] != 2'd2);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_state <= 2'd0;
    end else if (ln_reset_core) begin
      sync_state <= 2'd0;
    end else if (event_valid & (event_code == 5'd7)) begin
      sync_state <= event_value[1:0];
    end
  end

  // Route each event to its counter
  function automatic logic [15:0] code_amount(input logic [4:0] code);
    return (event_valid & (event_code == code)) ? event_value : 16'd0;
  endfunction

  function automatic logic [15:0] run_amount(input logic [4:0] code);
    return (event_valid & (event_code == code)) ? {8'd0, event_value[15:8]} : 16'd0;
  endfunction

  // Add the grants that the line side could not queue to their own counters
  // and, as lost status packets, to those of east_tx. Codes 8 and 10, 9 and 11
  // never arrive in one cycle, so their amounts are ORed.
  assign status_lost = {9'd0, tx_event_drop_q} + {1'b0, code_amount(5'd10) | code_amount(5'd11)};

  assign counter_add[0]  = code_amount(5'd0);
  assign counter_add[1]  = code_amount(5'd4);
  assign counter_add[2]  = code_amount(5'd5);
  assign counter_add[3]  = code_amount(5'd1);
  assign counter_add[4]  = code_amount(5'd2);
  assign counter_add[5]  = code_amount(5'd3);
  assign counter_add[6]  = run_amount(5'd8) | code_amount(5'd10);
  assign counter_add[7]  = run_amount(5'd9) | code_amount(5'd11);
  assign counter_add[8]  = {15'd0, sync_loss};
  assign counter_add[9]  = code_amount(5'd6) + {14'd0, ra_drop_q};
  assign counter_add[10] = {15'd0, rx_malformed_q};
  assign counter_add[11] = {15'd0, rx_ploamu_drop_q};
  assign counter_add[12] = {15'd0, tx_ploamd_drop_q};
  assign counter_add[13] = status_lost[16] ? 16'hFFFF : status_lost[15:0];

  // Register clears and amounts, so a clear lands one cycle after its write
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter_clear <= '0;
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        counter_amount[k] <= 16'd0;
      end
    end else begin
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        counter_clear[k]  <= write_now & in_base & (word == 6'(16 + k));
        counter_amount[k] <= counter_add[k];
      end
    end
  end

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    cfg_regs_counter #(.ADD_WIDTH(16)) u_counter (
      .clk    (clk_core),
      .rst_n  (rst_core_n),
      .scan_en(scan_en),
      .clear  (counter_clear[k]),
      .add    (counter_amount[k]),
      .value  (counter_value[k])
    );
  end

  // Count tail drops and flushed frames per T-CONT with one incrementer. A
  // flush that meets a tail drop waits one cycle. Tail drops are at least
  // two cycles apart, so the wait never grows.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flush_waiting       <= 1'b0;
      flush_waiting_tcont <= 5'd0;
      drop_step           <= 1'b0;
      drop_index          <= 5'd0;
    end else begin
      drop_step <= tail_drop_q | flush_waiting | flush_drop_q;
      if (tail_drop_q) begin
        drop_index <= tail_tcont_q;
      end else if (flush_waiting) begin
        drop_index <= flush_waiting_tcont;
      end else begin
        drop_index <= flush_tcont_q;
      end

      if (flush_drop_q & (tail_drop_q | flush_waiting)) begin
        flush_waiting       <= 1'b1;
        flush_waiting_tcont <= flush_tcont_q;
      end else if (~tail_drop_q) begin
        flush_waiting <= 1'b0;
      end
    end
  end

  always_comb begin
    drop_current = 16'd0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (drop_index == 5'(t)) begin
        drop_current = drop_value[t];
      end
    end
  end

  assign drop_next = (drop_current == 16'hFFFF) ? drop_current : drop_current + 16'd1;

  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_drop
    logic drop_clear;
    logic drop_count;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        drop_clear <= 1'b0;
      end else begin
        drop_clear <= write_now & in_tcont_drop & (tcont_index == 6'(t));
      end
    end

    assign drop_count = drop_step & (drop_index == 5'(t));

    cfg_regs_bank #(.WIDTH(16), .RESET(16'd0)) u_drop (
      .clk    (clk_core),
      .rst_n  (rst_core_n),
      .scan_en(scan_en),
      .load   (drop_clear | drop_count),
      .d      (drop_clear ? {15'd0, drop_count} : drop_next),
      .q      (drop_value[t])
    );
  end

  // Select the base registers
  always_comb begin
    base_value = 32'd0;
    case (word)
      6'h00: base_value = 32'h47544301;
      6'h01: base_value = {30'd0, cfg_rdi, cfg_up_en};
      6'h02: base_value = {24'd0, cfg_onu_id};
      6'h03: base_value = {14'd0, cfg_eqd};
      6'h04: base_value = {19'd0, preamble};
      6'h05: base_value = {8'd0, cfg_delim};
      6'h06: base_value = {27'd0, copy_done, ~pid_map_ready, ln_reset_core, sync_state};
      default: begin
        for (int k = 0; k < NUM_COUNTERS; k++) begin
          if (word == 6'(16 + k)) begin
            base_value = {16'd0, counter_value[k]};
          end
        end
      end
    endcase
  end

  // Read in two steps: by group, then by region
  always_comb begin
    lookup_next_cfg  = 22'd0;
    lookup_next_occ  = 7'd0;
    lookup_next_drop = 16'd0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (tcont_index == 6'(t)) begin
        lookup_next_cfg  = tcont_word[t];
        lookup_next_occ  = tcont_occ[t*7 +: 7];
        lookup_next_drop = drop_value[t];
      end
    end
    if (in_tcont_cfg) begin
      lookup_next_region = 2'd1;
    end else if (in_tcont_occ) begin
      lookup_next_region = 2'd2;
    end else if (in_tcont_drop) begin
      lookup_next_region = 2'd3;
    end else begin
      lookup_next_region = 2'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_now;
    end
  end

  cfg_regs_bank #(.WIDTH(103), .RESET('0)) u_lookup (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (read_now),
    .d      ({request_tag, request_addr, lookup_next_region, in_base ? base_value : 32'd0,
              lookup_next_cfg, lookup_next_occ, lookup_next_drop}),
    .q      ({lookup_tag, lookup_addr, lookup_region, lookup_base,
              lookup_tcont_cfg, lookup_tcont_occ, lookup_tcont_drop})
  );

  always_comb begin
    case (lookup_region)
      2'd1:    response_data = {9'd0, lookup_tcont_cfg[21:15], 1'b0, lookup_tcont_cfg[14:0]};
      2'd2:    response_data = {25'd0, lookup_tcont_occ};
      2'd3:    response_data = {16'd0, lookup_tcont_drop};
      default: response_data = lookup_base;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rr_valid <= 1'b0;
    end else if (lookup_valid) begin
      rr_valid <= 1'b1;
    end else if (rr_ready) begin
      rr_valid <= 1'b0;
    end
  end

  cfg_regs_bank #(.WIDTH(56), .RESET('0)) u_response (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .scan_en(scan_en),
    .load   (lookup_valid),
    .d      ({lookup_tag, lookup_addr, response_data}),
    .q      ({rr_tag, rr_addr, rr_data})
  );

  // Port-ID map: hold one write outside the handshake
  gtc_sync u_pid_ack_sync (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .async_in(pid_ack),
    .sync_out(pid_ack_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      map_pending      <= 1'b0;
      map_pending_addr <= 8'd0;
      map_pending_data <= 16'd0;
    end else if (write_now & write_pid_map) begin
      map_pending      <= 1'b1;
      map_pending_addr <= request_data[23:16];
      map_pending_data <= request_data[15:0];
    end else if (pm_a_men & pm_a_wen & ~map_clearing) begin
      map_pending <= 1'b0;
    end
  end

  assign pid_addr = map_pending_addr;
  assign pid_data = map_pending_data;

  // Clear the map after a core reset, and write it directly with lookups
  // off while the line is in reset. Lookups stay off for SETTLE cycles on
  // each side of such a write, longer than the line side takes to see
  // pid_map_ready through its synchronizer and its lookup pipeline.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    // Build next values in locals that start at the held value, so that no select
    // of a state the register skips is left undefined.
    logic        new_pid_map_ready;
    logic        new_pid_req;
    logic [7:0]  new_pm_a_addr;
    logic [15:0] new_pm_a_din;

    if (!rst_core_n) begin
      map_state     <= MAP_QUIET;
      map_settle    <= 4'd0;
      map_clearing  <= 1'b1;
      pid_map_ready <= 1'b0;
      pid_req       <= 1'b0;
      pm_a_men      <= 1'b0;
      pm_a_wen      <= 1'b0;
      pm_a_addr     <= 8'd0;
      pm_a_din      <= 16'd0;
    end else begin
      new_pid_map_ready = pid_map_ready;
      new_pid_req       = pid_req;
      new_pm_a_addr     = pm_a_addr;
      new_pm_a_din      = pm_a_din;

      pm_a_men <= 1'b0;
      pm_a_wen <= 1'b0;

      case (map_state)
        MAP_QUIET: begin
          new_pid_map_ready = 1'b0;
          if (map_settle == 4'(SETTLE - 1)) begin
            map_settle <= 4'd0;
            map_state  <= map_clearing ? MAP_CLEAR : MAP_DIRECT;
            new_pm_a_addr  = 8'd0;
          end else begin
            map_settle <= map_settle + 4'd1;
          end
        end

        MAP_CLEAR: begin
          pm_a_men <= 1'b1;
          pm_a_wen <= 1'b1;
          new_pm_a_din = 16'd0;
          if (pm_a_men) begin
            new_pm_a_addr = pm_a_addr + 8'd1;
          end
          if (pm_a_men & (pm_a_addr == 8'd254)) begin
            map_state <= MAP_DIRECT;
          end
        end

        MAP_DIRECT: begin
          map_clearing <= 1'b0;
          if (map_pending & ~(pm_a_men & ~map_clearing)) begin
            pm_a_men  <= 1'b1;
            pm_a_wen  <= 1'b1;
            new_pm_a_addr = map_pending_addr;
            new_pm_a_din  = map_pending_data;
          end
          map_state <= MAP_RESUME;
        end

        MAP_RESUME: begin
          if (map_settle == 4'(SETTLE - 1)) begin
            map_settle    <= 4'd0;
            map_state     <= MAP_IDLE;
            new_pid_map_ready = 1'b1;
          end else begin
            map_settle <= map_settle + 4'd1;
          end
        end

        MAP_IDLE: begin
          if (map_pending & ~pid_ack_sync) begin
            if (ln_reset_core) begin
              new_pid_map_ready = 1'b0;
              map_state     <= MAP_QUIET;
            end else begin
              new_pid_req   = 1'b1;
              map_state <= MAP_REQ;
            end
          end
        end

        MAP_REQ: begin
          if (pid_ack_sync) begin
            pm_a_men  <= 1'b1;
            pm_a_wen  <= 1'b1;
            new_pm_a_addr = map_pending_addr;
            new_pm_a_din  = map_pending_data;
            new_pid_req   = 1'b0;
            map_state <= MAP_DROP;
          end else if (ln_reset_core) begin
            new_pid_req       = 1'b0;
            new_pid_map_ready = 1'b0;
            map_state     <= MAP_QUIET;
          end
        end

        default: begin
          if (~pid_ack_sync) begin
            map_state <= MAP_IDLE;
          end
        end
      endcase

      pid_map_ready <= new_pid_map_ready;
      pid_req       <= new_pid_req;
      pm_a_addr     <= new_pm_a_addr;
      pm_a_din      <= new_pm_a_din;
    end
  end

endmodule
