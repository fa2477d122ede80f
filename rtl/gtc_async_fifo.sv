// Asynchronous flop FIFO

module gtc_async_fifo #(
  parameter int WIDTH      = 38,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             scan_en,

  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_room,
  input  logic [WIDTH-1:0] wr_data,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  localparam logic [1:0] RD_RUN = 2'd0;
  localparam logic [1:0] RD_PRE = 2'd1;
  localparam logic [1:0] RD_ACK = 2'd2;

  logic [WIDTH-1:0] storage [DEPTH];

  // Write side state
  logic          wr_request;
  logic          wr_held;
  logic          wr_hold;
  logic [PW-1:0] wr_binary;
  logic [PW-1:0] wr_binary_next;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray_sync;
  logic [PW-1:0] rd_gray_view;
  logic          rd_ack_sync;
  logic          wr_full;
  logic          wr_push;
  logic [PW-1:0] wr_binary_ahead;
  logic [PW-1:0] wr_gray_ahead;
  logic [PW-1:0] full_gray;
  logic          wr_full_ahead;

  // Read side state
  logic [1:0]    rd_state;
  logic [1:0]    rd_state_next;
  logic          rd_ack;
  logic          rd_synced;
  logic [1:0]    rd_settle;
  logic          rd_settle_hit;
  logic          rd_request;
  logic          rd_run;
  logic [PW-1:0] rd_binary;
  logic [PW-1:0] rd_binary_next;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] wr_gray_view;
  logic          wr_request_sync;
  logic          wr_held_sync;
  logic          rd_empty;
  logic          rd_load;

  // Cross control and pointers
  gtc_sync #(.WIDTH(1)) u_rd_ack_sync (
    .clk     (wr_clk),
    .rst_n   (wr_rst_n),
    .async_in(rd_ack),
    .sync_out(rd_ack_sync)
  );

  gtc_sync #(.WIDTH(PW)) u_rd_gray_sync (
    .clk     (wr_clk),
    .rst_n   (wr_rst_n),
    .async_in(rd_gray),
    .sync_out(rd_gray_sync)
  );

  gtc_sync #(.WIDTH(1)) u_wr_request_sync (
    .clk     (rd_clk),
    .rst_n   (rd_rst_n),
    .async_in(wr_request),
    .sync_out(wr_request_sync)
  );

  gtc_sync #(.WIDTH(1)) u_wr_held_sync (
    .clk     (rd_clk),
    .rst_n   (rd_rst_n),
    .async_in(wr_held),
    .sync_out(wr_held_sync)
  );

  gtc_sync #(.WIDTH(PW)) u_wr_gray_sync (
    .clk     (rd_clk),
    .rst_n   (rd_rst_n),
    .async_in(wr_gray),
    .sync_out(wr_gray_sync)
  );

  // Delay each pointer one stage behind its control bits. A pointer that
  // jumps to zero on a clear then never arrives before the request that
  // explains it.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_view <= '0;
    end else begin
      rd_gray_view <= rd_gray_sync;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_view <= '0;
    end else begin
      wr_gray_view <= wr_gray_sync;
    end
  end

  // Hold the writer while its clear is pending or acknowledged
  assign wr_hold  = wr_request | rd_ack_sync | wr_clear;
  assign full_gray = {~rd_gray_view[PW-1:PW-2], rd_gray_view[PW-3:0]};
  assign wr_full   = (wr_gray == full_gray);
  assign wr_ready = ~wr_hold & ~wr_full;
  assign wr_push  = wr_valid & wr_ready;

  // Report room for a word decided now and written next cycle
  // One word may be written in this cycle, so the FIFO must be neither full nor
  // one word short of full. A held writer discards every word, so it reports room
  // and its user sees no drop.
  assign wr_binary_ahead = wr_binary + PW'(1);
  assign wr_gray_ahead   = wr_binary_ahead ^ (wr_binary_ahead >> 1);
  assign wr_full_ahead   = (wr_gray_ahead == full_gray);
  assign wr_room         = wr_hold | ~(wr_full | wr_full_ahead);

  always_comb begin
    wr_binary_next = wr_binary + PW'(wr_push);
    if (wr_hold) begin
      wr_binary_next = '0;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request <= 1'b1;
      wr_held    <= 1'b1;
      wr_binary  <= '0;
      wr_gray    <= '0;
    end else begin
      wr_request <= wr_clear | (wr_request & ~rd_ack_sync);
      wr_held    <= wr_hold;
      wr_binary  <= wr_binary_next;
      wr_gray    <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Store words, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] entry_word;

    assign entry_load = wr_push & (wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry));

    gtc_clk_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= wr_data;
    end

    assign storage[entry] = entry_word;
  end

  // Sequence read-side clears. Each wait needs three samples in a row, so a
  // value left in the synchronizer from before a reset is never acted on.
  assign rd_request = rd_clear | wr_request_sync;

  always_comb begin
    if (rd_state == RD_PRE) begin
      rd_settle_hit = ~wr_held_sync | wr_request_sync;
    end else begin
      rd_settle_hit = ~rd_clear & ~wr_request_sync & wr_held_sync;
    end
  end

  always_comb begin
    rd_state_next = rd_state;
    case (rd_state)
      RD_RUN: begin
        if (rd_request) begin
          rd_state_next = (rd_synced | wr_request_sync) ? RD_ACK : RD_PRE;
        end
      end
      RD_PRE: begin
        if (rd_settle_hit & (rd_settle == 2'd2)) begin
          rd_state_next = RD_ACK;
        end
      end
      default: begin
        if (rd_settle_hit & (rd_settle == 2'd2)) begin
          rd_state_next = RD_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_state  <= RD_PRE;
      rd_ack    <= 1'b0;
      rd_synced <= 1'b0;
      rd_settle <= 2'd0;
    end else begin
      rd_state <= rd_state_next;
      rd_ack   <= (rd_state_next == RD_ACK);

      if (rd_state != RD_RUN) begin
        rd_synced <= 1'b0;
      end else if (~wr_held_sync) begin
        rd_synced <= 1'b1;
      end

      if ((rd_state != RD_RUN) & (rd_state_next == rd_state) & rd_settle_hit) begin
        rd_settle <= rd_settle + 2'd1;
      end else begin
        rd_settle <= 2'd0;
      end
    end
  end

  // Read into the output register
  assign rd_run   = (rd_state == RD_RUN) & ~rd_request;
  assign rd_empty = (rd_gray == wr_gray_view);
  assign rd_load  = rd_run & ~rd_empty & (~rd_valid | rd_ready);

  always_comb begin
    rd_binary_next = rd_binary + PW'(rd_load);
    if (~rd_run) begin
      rd_binary_next = '0;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
      rd_data   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);

      if (~rd_run) begin
        rd_valid <= 1'b0;
      end else if (rd_load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end

      if (rd_load) begin
        rd_data <= storage[rd_binary[DEPTH_LOG2-1:0]];
      end
    end
  end

endmodule
