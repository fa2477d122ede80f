// Upstream T-CONT queue

module us_queue #(
  parameter int NUM_TCONT = 16
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,

  // Frames from east_rx
  input  logic                   uq_valid,
  output logic                   uq_ready,
  input  logic                   uq_first,
  input  logic [31:0]            uq_data,
  input  logic                   uq_last,
  input  logic                   uq_error,

  // Settings and status
  input  logic [7*NUM_TCONT-1:0] tcont_cap,
  output logic [7*NUM_TCONT-1:0] tcont_occ,
  output logic [NUM_TCONT-1:0]   frame_ready,
  output logic [NUM_TCONT-1:0]   frame_unread,
  output logic [NUM_TCONT-1:0]   head_held,
  output logic                   ev_tail_drop,
  output logic [4:0]             ev_tail_tcont,

  // Commands and read data for us_payload
  input  logic                   qc_valid,
  output logic                   qc_ready,
  input  logic [2:0]             qc_op,
  input  logic                   qc_end,
  input  logic [4:0]             qc_tcont,
  input  logic [3:0]             qc_word,
  output logic                   qc_head_last,
  output logic                   qr_valid,
  output logic [63:0]            qr_data,

  // Queue macros u_queue0..3
  output logic [3:0]             q_men,
  output logic [3:0]             q_wen,
  output logic [3:0]             q_ren,
  output logic [35:0]            q_addr,
  output logic [255:0]           q_din,
  input  logic [255:0]           q_dout
);

  localparam int PAGES = 128;
  localparam int WB_DEPTH = 4;

  localparam logic [2:0] OP_READ    = 3'd0;
  localparam logic [2:0] OP_NEXT    = 3'd1;
  localparam logic [2:0] OP_FREE    = 3'd2;
  localparam logic [2:0] OP_REWIND  = 3'd3;
  localparam logic [2:0] OP_STEP    = 3'd4;
  localparam logic [2:0] OP_RELEASE = 3'd5;
  localparam logic [2:0] OP_RESTART = 3'd6;

  logic running;

  // Gated clocks
  logic w1_clk;
  logic w2_clk;
  logic din_clk;
  logic high_clk;

  // Page lists
  logic [6:0] link [PAGES];
  logic [6:0] head [NUM_TCONT];
  logic [6:0] tail [NUM_TCONT];
  logic [NUM_TCONT-1:0] filled;
  logic [6:0] rd_page [NUM_TCONT];
  logic [NUM_TCONT-1:0] rd_filled;
  logic [6:0] commit_page [NUM_TCONT];
  logic [NUM_TCONT-1:0] commit_filled;
  logic [NUM_TCONT-1:0] head_last;
  logic [PAGES-1:0] page_last;
  logic [6:0] occ [NUM_TCONT];
  logic [6:0] free_head;
  logic [7:0] free_count;

  // Write pipeline
  logic        w1_valid;
  logic        w1_first;
  logic        w1_last;
  logic        w1_error;
  logic [31:0] w1_data;
  logic [4:0]  w1_need;
  logic [4:0]  w1_tcont;
  logic [6:0]  w1_occ;
  logic [6:0]  w1_cap;
  logic [4:0]  w1_correction;

  logic        w2_valid;
  logic        w2_first;
  logic        w2_last;
  logic        w2_error;
  logic [31:0] w2_data;
  logic [4:0]  w2_need;
  logic [7:0]  w2_sum;
  logic [7:0]  w2_limit;
  logic        w2_tcont_ok;
  logic [4:0]  w2_tcont;

  // Frame being written
  logic        wr_active;
  logic [4:0]  wr_tcont;
  logic [4:0]  wr_need;
  logic [4:0]  wr_pages;
  logic [6:0]  wr_first_page;
  logic [6:0]  wr_page;
  logic [3:0]  wr_word;
  logic        wr_half;
  logic [31:0] wr_high;
  logic [9:0]  wr_beats;
  logic        wr_final;

  // List operations of this cycle
  logic        w_admit;
  logic        w_chain;
  logic        w_commit;
  logic        w_abort;
  logic        w_tail_drop;
  logic        w_push;
  logic [63:0] w_push_data;
  logic [10:0] w_push_addr;
  logic        w_alloc;
  logic        alloc_possible;
  logic [6:0]  alloc_page;
  logic        empty_after;
  logic [6:0]  occ_w2;
  logic [6:0]  occ_admitted;
  logic [6:0]  tail_sel;
  logic        filled_sel;
  logic [6:0]  link_read;
  logic [6:0]  link_value;
  logic [6:0]  chain_value;
  logic [6:0]  commit_value;

  // Write buffer
  logic [63:0] wb_data [WB_DEPTH];
  logic [10:0] wb_addr [WB_DEPTH];
  logic [1:0]  wb_rd_ptr;
  logic [1:0]  wb_wr_ptr;
  logic [2:0]  wb_count;

  // Command stage
  logic        x_valid;
  logic [2:0]  x_op;
  logic        x_free;
  logic        x_end;
  logic [4:0]  x_tcont;
  logic [3:0]  x_word;
  logic [6:0]  x_page;
  logic        x_fire;
  logic        x_list;
  logic        r_free;
  logic        r_next;
  logic        r_rewind;
  logic        r_step;
  logic        r_restart;
  logic        x_walk;
  logic        r_read;
  logic        w_write;
  logic        read_turn;
  logic        read_hazard;
  logic [6:0]  head_sel;
  logic [6:0]  rd_page_sel;
  logic [6:0]  commit_sel;

  // Macro port
  logic [3:0]  q_men_r;
  logic [3:0]  q_wen_r;
  logic [3:0]  q_ren_r;
  logic [8:0]  q_addr_r;
  logic [63:0] q_din_r;
  logic [3:0]  read_d;
  logic [63:0] dout_r [4];
  logic [1:0]  qr_select;

  // Accept nothing until the cycle after reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Count pages of the frame, descriptor word included
  logic [4:0]  need_in;

  assign need_in = 5'(({1'b0, uq_data[10:0]} + 12'd135) >> 7);

  // Take beats
  assign uq_ready = running && ({1'b0, wb_count} + {3'b0, w1_valid} + {3'b0, w2_valid}) < 4'(WB_DEPTH);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= uq_valid && uq_ready;
    end
  end

  gtc_clk_gate u_w1_gate (
    .clk        (clk_core),
    .enable     (uq_valid && uq_ready),
    .test_enable(scan_en),
    .gclk       (w1_clk)
  );

  always_ff @(posedge w1_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w1_first <= 1'b0;
      w1_last  <= 1'b0;
      w1_error <= 1'b0;
      w1_data  <= '0;
      w1_need  <= '0;
    end else begin
      w1_first <= uq_first;
      w1_last  <= uq_last;
      w1_error <= uq_error;
      w1_data  <= uq_data;
      w1_need  <= need_in;
    end
  end

  // Select occupancy and cap of the descriptor's T-CONT
  assign w1_tcont = w1_data[27:23];

  always_comb begin
    w1_occ = '0;
    w1_cap = '0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (w1_tcont == 5'(t)) begin
        w1_occ = occ[t];
        w1_cap = tcont_cap[7*t +: 7];
      end
    end
  end

  // Correct for pages leaving that T-CONT in this cycle. Stage 1 sees the
  // occupancy before this cycle's abort or free, and adding them to the limit
  // makes the decision in stage 2 exact.
  always_comb begin
    w1_correction = '0;
    if (w_abort && wr_tcont == w1_tcont) begin
      w1_correction = wr_need;
    end
    if (r_free && x_tcont == w1_tcont) begin
      w1_correction = w1_correction + 5'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
    end
  end

  gtc_clk_gate u_w2_gate (
    .clk        (clk_core),
    .enable     (w1_valid),
    .test_enable(scan_en),
    .gclk       (w2_clk)
  );

  always_ff @(posedge w2_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      w2_first    <= 1'b0;
      w2_last     <= 1'b0;
      w2_error    <= 1'b0;
      w2_data     <= '0;
      w2_need     <= '0;
      w2_sum      <= '0;
      w2_limit    <= '0;
      w2_tcont_ok <= 1'b0;
      w2_tcont    <= '0;
    end else begin
      w2_first    <= w1_first;
      w2_last     <= w1_last;
      w2_error    <= w1_error;
      w2_data     <= w1_data;
      w2_need     <= w1_need;
      w2_sum      <= {1'b0, w1_occ} + {3'b0, w1_need};
      w2_limit    <= {1'b0, w1_cap} + {3'b0, w1_correction};
      w2_tcont_ok <= {27'b0, w1_tcont} < NUM_TCONT;
      w2_tcont    <= w1_tcont;
    end
  end

  // Decide each beat
  always_comb begin
    w_admit      = 1'b0;
    w_chain      = 1'b0;
    w_commit     = 1'b0;
    w_abort      = 1'b0;
    w_tail_drop  = 1'b0;
    w_push       = 1'b0;
    w_push_data  = {w2_data, 32'b0};
    w_push_addr  = {wr_page, wr_word};
    if (w2_valid && w2_first) begin
      if (wr_active) begin
        w_abort = 1'b1;
      end else if (!w2_last && w2_tcont_ok && w2_data[10:0] != 11'd0) begin
        if (w2_sum <= w2_limit && {3'b0, w2_need} <= free_count) begin
          w_admit     = 1'b1;
          w_push      = 1'b1;
          w_push_addr = {alloc_page, 4'd0};
        end else begin
          w_tail_drop = 1'b1;
        end
      end
    end else if (w2_valid && wr_active) begin
      if (w2_last != wr_final || (w2_last && w2_error)) begin
        w_abort = 1'b1;
      end else begin
        w_push      = wr_half || w2_last;
        w_push_data = wr_half ? {wr_high, w2_data} : {w2_data, 32'b0};
        w_commit    = w2_last;
        w_chain     = wr_half && !w2_last && wr_word == 4'd15;
      end
    end
  end

  assign w_alloc = w_admit || w_chain;

  // Flag a cycle that may allocate, from stage-2 registers alone
  assign alloc_possible = w2_valid && (w2_first || (wr_active && wr_half && wr_word == 4'd15));

  // Hand a page freed in this cycle straight to the writer. The select is
  // taken from the command registers alone, since an allocation never comes
  // with an abort or a commit, which are all that can hold a free back.
  assign alloc_page = x_free ? x_page : free_head;

  // Select list state of the frame's T-CONT
  always_comb begin
    tail_sel   = '0;
    filled_sel = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (wr_tcont == 5'(t)) begin
        tail_sel   = tail[t];
        filled_sel = filled[t];
      end
    end
  end

  assign empty_after = !filled_sel;

  // Track the frame being written
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_active     <= 1'b0;
      wr_tcont      <= '0;
      wr_need       <= '0;
      wr_pages      <= '0;
      wr_first_page <= '0;
      wr_page       <= '0;
      wr_word       <= '0;
      wr_half       <= 1'b0;
      wr_beats      <= '0;
      wr_final      <= 1'b0;
    end else if (w2_valid) begin
      if (w_admit) begin
        wr_active     <= 1'b1;
        wr_tcont      <= w2_tcont;
        wr_need       <= w2_need;
        wr_pages      <= 5'd1;
        wr_first_page <= alloc_page;
        wr_page       <= alloc_page;
        wr_word       <= 4'd1;
        wr_half       <= 1'b0;
        wr_beats      <= 10'(({1'b0, w2_data[10:0]} + 12'd3) >> 2);
        wr_final      <= w2_data[10:2] == 9'd0 || w2_data[10:0] == 11'd4;
      end else if (w_abort || w_commit) begin
        wr_active <= 1'b0;
      end else if (wr_active) begin
        wr_beats <= wr_beats - 10'd1;
        wr_final <= wr_beats == 10'd2;
        wr_half  <= !wr_half;
        if (w_push) begin
          wr_word <= wr_word + 4'd1;
        end
        if (w_chain) begin
          wr_page  <= alloc_page;
          wr_pages <= wr_pages + 5'd1;
        end
      end
    end
  end

  gtc_clk_gate u_high_gate (
    .clk        (clk_core),
    .enable     (w2_valid && !wr_half),
    .test_enable(scan_en),
    .gclk       (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_high <= '0;
    end else begin
      wr_high <= w2_data;
    end
  end

  // Report tail drops
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ev_tail_drop  <= 1'b0;
      ev_tail_tcont <= '0;
    end else begin
      ev_tail_drop <= w_tail_drop;
      if (w_tail_drop) begin
        ev_tail_tcont <= w2_tcont;
      end
    end
  end

  // Buffer words for the macros
  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_wb
    logic        entry_clk;
    logic [63:0] data_q;
    logic [10:0] addr_q;

    gtc_clk_gate u_entry_gate (
      .clk        (clk_core),
      .enable     (w_push && wb_wr_ptr == 2'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= w_push_data;
      addr_q <= w_push_addr;
    end

    assign wb_data[entry] = data_q;
    assign wb_addr[entry] = addr_q;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wb_rd_ptr <= '0;
      wb_wr_ptr <= '0;
      wb_count  <= '0;
    end else begin
      if (w_push) begin
        wb_wr_ptr <= wb_wr_ptr + 2'd1;
      end
      if (w_write) begin
        wb_rd_ptr <= wb_rd_ptr + 2'd1;
      end
      wb_count <= wb_count + {2'b0, w_push} - {2'b0, w_write};
    end
  end

  // Take one command at a time from us_payload
  assign qc_ready = running && !x_valid;

  always_comb begin
    head_sel     = '0;
    rd_page_sel  = '0;
    commit_sel   = '0;
    qc_head_last = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (qc_tcont == 5'(t)) begin
        head_sel     = head[t];
        rd_page_sel  = rd_page[t];
        commit_sel   = commit_page[t];
        qc_head_last = head_last[t];
      end
    end
  end

  // Address the head page for frees, the commit page for steps and the read page otherwise
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      x_valid <= 1'b0;
      x_op    <= OP_READ;
      x_free  <= 1'b0;
      x_end   <= 1'b0;
      x_tcont <= '0;
      x_word  <= '0;
      x_page  <= '0;
    end else if (qc_ready) begin
      x_valid <= qc_valid;
      x_op    <= qc_op;
      x_free  <= qc_valid && (qc_op == OP_FREE || qc_op == OP_RELEASE);
      x_end   <= qc_end;
      x_tcont <= qc_tcont;
      x_word  <= qc_word;
      if (qc_op == OP_FREE || qc_op == OP_RELEASE) begin
        x_page <= head_sel;
      end else if (qc_op == OP_STEP) begin
        x_page <= commit_sel;
      end else begin
        x_page <= rd_page_sel;
      end
    end else if (x_fire) begin
      x_valid <= 1'b0;
      x_free  <= 1'b0;
    end
  end

  // Hold a read while its page still has a buffered write
  always_comb begin
    read_hazard = 1'b0;
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      if (3'(2'(entry - int'(wb_rd_ptr))) < wb_count && wb_addr[entry][10:4] == x_page) begin
        read_hazard = 1'b1;
      end
    end
  end

  // Share the macro port, alternating when both sides want it
  assign r_read  = x_valid && x_op == OP_READ && !read_hazard && (wb_count == 3'd0 || read_turn);
  assign w_write = wb_count != 3'd0 && !r_read;
  // Hold list commands while the writer commits or aborts, so that at most one
  // link is written per cycle and the lists never see a command and an append
  // together. A next or commit step also waits out a cycle that may allocate,
  // because the allocation needs the one link read.
  assign x_list    = x_valid && !w_abort && !w_commit;
  assign x_walk    = x_op == OP_NEXT || x_op == OP_STEP;
  assign r_free    = x_list && x_free;
  assign r_next    = x_list && x_op == OP_NEXT && !alloc_possible;
  assign r_step    = x_list && x_op == OP_STEP && !alloc_possible;
  assign r_rewind  = x_list && x_op == OP_REWIND;
  assign r_restart = x_list && x_op == OP_RESTART;
  assign x_fire    = r_read || r_free || r_next || r_step || r_rewind || r_restart;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_turn <= 1'b0;
    end else if (x_valid && x_op == OP_READ && wb_count != 3'd0) begin
      read_turn <= !read_turn;
    end
  end

  // Read one link per cycle: the successor of a page waiting to be freed or
  // stepped past by the read or commit page, else that of the free head. An
  // allocation while a free waits always takes the freed page, so it never
  // needs the free head's link.
  assign link_read = link[x_valid && (x_free || (x_walk && !alloc_possible)) ? x_page : free_head];

  // Update the free list and links
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    // Build next values in locals that start at the held value, so that no select
    // of a state the register skips is left undefined.
    logic [6:0] new_free_head;
    logic [7:0] new_free_count;

    if (!rst_core_n) begin
      free_head  <= '0;
      free_count <= 8'(PAGES);
    end else begin
      new_free_head  = free_head;
      new_free_count = free_count;
      if (w_abort) begin
        new_free_head  = wr_first_page;
        new_free_count = free_count + {3'b0, wr_pages};
      end else if (w_alloc && !r_free) begin
        new_free_head  = link_read;
        new_free_count = free_count - 8'd1;
      end else if (r_free && !w_alloc) begin
        new_free_head  = x_page;
        new_free_count = free_count + 8'd1;
      end
      free_head  <= new_free_head;
      free_count <= new_free_count;
    end
  end

  // Write at most one link per cycle, from one shared value. The value is
  // picked from registers, with w2_last last, because it drives all 128 links:
  // a chain and a commit each happen only in their own half of the select.
  assign chain_value  = w2_valid && wr_active && !w2_first && wr_half && wr_word == 4'd15 && !wr_final ? alloc_page : free_head;
  assign commit_value = w2_valid && wr_active && !w2_first && wr_final && !w2_error ? wr_first_page : free_head;
  assign link_value   = w2_last ? commit_value : chain_value;

  for (genvar page = 0; page < PAGES; page++) begin : g_link
    logic       write_hit;
    logic       read_hit;
    logic       link_clk;
    logic [6:0] link_q;

    assign write_hit = ((w_chain || w_abort) && wr_page == 7'(page)) || (w_commit && !empty_after && tail_sel == 7'(page));
    assign read_hit  = r_free && !w_alloc && x_page == 7'(page);

    gtc_clk_gate u_link_gate (
      .clk        (clk_core),
      .enable     (write_hit || read_hit),
      .test_enable(scan_en),
      .gclk       (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        link_q <= 7'((page + 1) % PAGES);
      end else begin
        link_q <= link_value;
      end
    end

    assign link[page] = link_q;
  end

  // Work out the admitted T-CONT's occupancy beside the decision, not after it
  always_comb begin
    occ_w2 = '0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (w2_tcont == 5'(t)) begin
        occ_w2 = occ[t];
      end
    end
  end

  assign occ_admitted = occ_w2 + {2'b0, w2_need} - {6'b0, x_free && x_tcont == w2_tcont};

  // Update per-T-CONT lists
  for (genvar t = 0; t < NUM_TCONT; t++) begin : g_tcont
    logic       write_side;
    logic       read_side;
    logic [6:0] occ_sub;
    logic [6:0] head_q;
    logic       filled_q;
    logic [6:0] rd_page_q;
    logic       rd_filled_q;
    logic [6:0] commit_q;
    logic       commit_filled_q;
    logic       head_last_q;

    assign write_side = wr_tcont == 5'(t);
    assign read_side  = r_free && x_tcont == 5'(t);

    always_comb begin
      occ_sub = '0;
      if (w_abort && write_side) begin
        occ_sub = {2'b0, wr_need};
      end
      if (read_side) begin
        occ_sub = occ_sub + 7'd1;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      // Build next values in locals that start at the held value, so that no select
      // of a state the register skips is left undefined.
      logic [6:0] new_head;
      logic       new_filled;
      logic [6:0] new_rd_page;
      logic       new_rd_filled;
      logic [6:0] new_commit;
      logic       new_commit_filled;
      logic       new_head_last;

      if (!rst_core_n) begin
        head_q          <= '0;
        tail[t]         <= '0;
        filled_q        <= 1'b0;
        occ[t]          <= '0;
        rd_page_q       <= '0;
        rd_filled_q     <= 1'b0;
        commit_q        <= '0;
        commit_filled_q <= 1'b0;
        head_last_q     <= 1'b0;
      end else begin
        new_head          = head_q;
        new_filled        = filled_q;
        new_rd_page       = rd_page_q;
        new_rd_filled     = rd_filled_q;
        new_commit        = commit_q;
        new_commit_filled = commit_filled_q;
        new_head_last     = head_last_q;
        if (w_admit && w2_tcont == 5'(t)) begin
          occ[t] <= occ_admitted;
        end else begin
          occ[t] <= occ[t] - occ_sub;
        end
        if (w_commit && write_side && empty_after) begin
          new_head      = wr_first_page;
          new_head_last = wr_first_page == wr_page;
        end else if (read_side) begin
          new_head      = link_read;
          new_head_last = page_last[link_read];
        end
        if (w_commit && write_side) begin
          tail[t] <= wr_page;
        end
        if (w_commit && write_side) begin
          new_filled = 1'b1;
        end else if (read_side && x_page == tail[t]) begin
          new_filled = 1'b0;
        end

        // Move the read page, which runs ahead of the head for frames taken
        if (w_commit && write_side) begin
          if (!rd_filled_q) begin
            new_rd_page = wr_first_page;
          end
          new_rd_filled = 1'b1;
        end else if (r_next && x_tcont == 5'(t)) begin
          new_rd_page = link_read;
          if (x_page == tail[t]) begin
            new_rd_filled = 1'b0;
          end
        end else if (r_rewind && x_tcont == 5'(t)) begin
          new_rd_page   = commit_q;
          new_rd_filled = commit_filled_q;
        end else if (r_restart && x_tcont == 5'(t)) begin
          new_rd_page   = head_q;
          new_rd_filled = filled_q;
        end else if (read_side && x_page == rd_page_q) begin
          new_rd_page = link_read;
          if (x_page == tail[t]) begin
            new_rd_filled = 1'b0;
          end
        end

        // Move the commit page, which stays between the head and the read page
        if (w_commit && write_side) begin
          if (!commit_filled_q) begin
            new_commit = wr_first_page;
          end
          new_commit_filled = 1'b1;
        end else if (r_step && x_tcont == 5'(t)) begin
          new_commit = link_read;
          if (x_page == tail[t]) begin
            new_commit_filled = 1'b0;
          end
        end else if (r_restart && x_tcont == 5'(t)) begin
          new_commit        = head_q;
          new_commit_filled = filled_q;
        end else if (read_side && x_page == commit_q) begin
          new_commit = link_read;
          if (x_page == tail[t]) begin
            new_commit_filled = 1'b0;
          end
        end

        head_q          <= new_head;
        filled_q        <= new_filled;
        rd_page_q       <= new_rd_page;
        rd_filled_q     <= new_rd_filled;
        commit_q        <= new_commit;
        commit_filled_q <= new_commit_filled;
        head_last_q     <= new_head_last;
      end
    end

    assign head[t]             = head_q;
    assign filled[t]           = filled_q;
    assign rd_page[t]          = rd_page_q;
    assign rd_filled[t]        = rd_filled_q;
    assign tcont_occ[7*t +: 7] = occ[t];
    assign frame_ready[t]      = filled[t];
    assign frame_unread[t]     = rd_filled[t];
    assign commit_page[t]      = commit_q;
    assign commit_filled[t]    = commit_filled_q;
    assign head_last[t]        = head_last_q;

    // Judge the head that a free in the command stage leaves, so that
    // us_payload can issue the next free while that one is carried out
    assign head_held[t] = commit_filled_q && commit_q == (x_free && x_tcont == 5'(t) ? link_read : head_q);
  end

  // Mark the last page of each kept frame as the writer fills it
  for (genvar page = 0; page < PAGES; page++) begin : g_last
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        page_last[page] <= 1'b0;
      end else if ((w_chain || w_commit) && wr_page == 7'(page)) begin
        page_last[page] <= w_commit;
      end
    end
  end

  // Drive the macros from registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      q_men_r  <= '0;
      q_wen_r  <= '0;
      q_ren_r  <= '0;
      q_addr_r <= '0;
    end else begin
      q_men_r <= '0;
      q_wen_r <= '0;
      q_ren_r <= '0;
      if (w_write) begin
        q_men_r[wb_addr[wb_rd_ptr][10:9]] <= 1'b1;
        q_wen_r[wb_addr[wb_rd_ptr][10:9]] <= 1'b1;
        q_addr_r                          <= wb_addr[wb_rd_ptr][8:0];
      end else if (r_read) begin
        q_men_r[x_page[6:5]] <= 1'b1;
        q_ren_r[x_page[6:5]] <= 1'b1;
        q_addr_r             <= {x_page[4:0], x_word};
      end
    end
  end

  gtc_clk_gate u_din_gate (
    .clk        (clk_core),
    .enable     (w_write),
    .test_enable(scan_en),
    .gclk       (din_clk)
  );

  always_ff @(posedge din_clk) begin
    q_din_r <= wb_data[wb_rd_ptr];
  end

  assign q_men  = q_men_r;
  assign q_wen  = q_wen_r;
  assign q_ren  = q_ren_r;
  assign q_addr = {4{q_addr_r}};
  assign q_din  = {4{q_din_r}};

  // Register read data next to each macro
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_d    <= '0;
      qr_valid  <= 1'b0;
      qr_select <= '0;
    end else begin
      read_d   <= q_men_r & q_ren_r;
      qr_valid <= read_d != 4'd0;
      if (read_d[1]) begin
        qr_select <= 2'd1;
      end else if (read_d[2]) begin
        qr_select <= 2'd2;
      end else if (read_d[3]) begin
        qr_select <= 2'd3;
      end else begin
        qr_select <= 2'd0;
      end
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_dout
    logic        dout_clk;
    logic [63:0] dout_q;

    gtc_clk_gate u_dout_gate (
      .clk        (clk_core),
      .enable     (read_d[macro]),
      .test_enable(scan_en),
      .gclk       (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_q <= q_dout[64*macro +: 64];
    end

    assign dout_r[macro] = dout_q;
  end

  assign qr_data = dout_r[qr_select];

  // Check that every page is in exactly one place
  function automatic logic [8:0] pages_held();
    logic [8:0] sum;
    sum = {1'b0, free_count};
    for (int t = 0; t < NUM_TCONT; t++) begin
      sum = sum + {2'b0, occ[t]};
    end
    if (wr_active) begin
      sum = sum - {4'b0, wr_need} + {4'b0, wr_pages};
    end
    return sum;
  endfunction

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) pages_held() == 9'(PAGES));

  // Check that only the end of a frame steps past a list's last page
  function automatic logic at_tail();
    logic hit;
    hit = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (x_tcont == 5'(t) && x_page == tail[t]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) r_next && at_tail() |-> x_end);

  // Check that reads and next steps find frames at the read page, since a read
  // page that has passed the tail holds a stale link until the next append
  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) (r_read || r_next) |-> rd_filled[x_tcont]);

  // Check that the link value matches the list operation of the cycle
  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) w_chain |-> link_value == alloc_page);

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) w_commit |-> link_value == wr_first_page);

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) w_abort || (r_free && !w_alloc) |-> link_value == free_head);

  // Check that a free takes the commit or read page only in a release
  function automatic logic free_held();
    logic hit;
    hit = 1'b0;
    for (int t = 0; t < NUM_TCONT; t++) begin
      if (x_tcont == 5'(t) && ((commit_filled[t] && x_page == commit_page[t]) || (rd_filled[t] && x_page == rd_page[t]))) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) r_free && x_op == OP_FREE |-> !free_held());

  // Check that the commit page steps only over frames and never passes the read page
  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) r_step |-> commit_filled[x_tcont]);

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running)
                   r_step && x_page == rd_page[x_tcont] |-> !rd_filled[x_tcont]);

  // Check that the writer takes the freed page only when the free goes ahead
  assert property (@(posedge clk_core) disable iff (!rst_core_n || !running) w_alloc && x_valid && x_op == OP_FREE |-> r_free);

endmodule
