// Event run queue

module ds_cdc_runs #(
  parameter bit MERGE = 1'b1,
  parameter int DEPTH = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_value,
  input  logic       take,
  output logic       pending,
  output logic [7:0] head_value,
  output logic [7:0] head_count,
  output logic       lost
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int SLOTS = 2 ** INDEX_WIDTH;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH:0] FULL = (INDEX_WIDTH + 1)'(DEPTH);

  logic [7:0]             value [SLOTS];
  logic [7:0]             count [SLOTS];
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] tail_index;
  logic [INDEX_WIDTH:0]   used;
  logic [7:0]             tail_value;
  logic [7:0]             tail_count;
  logic [7:0]             next_count;
  logic                   tail_leaves;
  logic                   merge;
  logic                   room;
  logic                   start;
  logic                   refused;

  // Extend the tail run when the new value follows it
  // The tail copy keeps the entry mux off the compare. A tail that is taken in
  // this cycle is no longer there to extend.
  assign tail_leaves = take & (used == (INDEX_WIDTH + 1)'(1));
  assign merge = MERGE & push & (used != '0) & ~tail_leaves
               & (push_value == tail_value + tail_count) & (tail_count != 8'hFF);

  // Start a run in a free entry, counting one freed by a take
  assign room    = (used != FULL) | take;
  assign start   = push & ~merge & room;
  assign refused = push & ~merge & ~room;

  assign next_count = start ? 8'd1 : tail_count + 8'd1;

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    if (entry < DEPTH) begin : g_used
      logic       value_load;
      logic       count_load;
      logic       value_clk;
      logic       count_clk;
      logic [7:0] value_q;
      logic [7:0] count_q;

      assign value_load = start & (write_index == INDEX_WIDTH'(entry));
      assign count_load = value_load | (merge & (tail_index == INDEX_WIDTH'(entry)));

      gtc_clk_gate u_value_gate (
        .clk        (clk),
        .enable     (value_load),
        .test_enable(scan_en),
        .gclk       (value_clk)
      );

      gtc_clk_gate u_count_gate (
        .clk        (clk),
        .enable     (count_load),
        .test_enable(scan_en),
        .gclk       (count_clk)
      );

      always_ff @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= 8'd0;
        end else begin
          value_q <= push_value;
        end
      end

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= 8'd0;
        end else begin
          count_q <= next_count;
        end
      end

      assign value[entry] = value_q;
      assign count[entry] = count_q;
    end else begin : g_pad
      assign value[entry] = 8'd0;
      assign count[entry] = 8'd0;
    end
  end

  // Move the pointers and the tail copy
  // A refused strobe leaves as lost one cycle later, which keeps the merge
  // compare off the carry chain of the lost count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost        <= 1'b0;
      read_index  <= '0;
      write_index <= '0;
      tail_index  <= '0;
      used        <= '0;
      tail_value  <= 8'd0;
      tail_count  <= 8'd0;
    end else if (clear) begin
      lost        <= 1'b0;
      read_index  <= '0;
      write_index <= '0;
      used        <= '0;
    end else begin
      lost <= refused;
      if (take) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (start) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
        tail_index  <= write_index;
        tail_value  <= push_value;
      end
      if (start | merge) begin
        tail_count <= next_count;
      end
      used <= used + (INDEX_WIDTH + 1)'(start) - (INDEX_WIDTH + 1)'(take);
    end
  end

  assign pending    = used != '0;
  assign head_value = value[read_index];
  assign head_count = count[read_index];

endmodule
