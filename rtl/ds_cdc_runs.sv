// Two-entry event queue

module ds_cdc_runs #(
  parameter bit MERGE = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       push,
  input  logic [7:0] push_value,
  input  logic       take,
  output logic       pending,
  output logic [7:0] head_value,
  output logic [7:0] head_count
);

  logic       valid0;
  logic       valid1;
  logic [7:0] value0;
  logic [7:0] value1;
  logic [7:0] count0;
  logic [7:0] count1;

  logic       left_valid0;
  logic       left_valid1;
  logic [7:0] left_value0;
  logic [7:0] left_count0;
  logic [7:0] tail_value;
  logic [7:0] tail_count;
  logic       merge_tail;

  // Shift the queue on a take
  assign left_valid0 = take ? valid1 : valid0;
  assign left_valid1 = take ? 1'b0   : valid1;
  assign left_value0 = take ? value1 : value0;
  assign left_count0 = take ? count1 : count0;

  // Extend the tail run when the new value follows it
  assign tail_value = left_valid1 ? value1 : left_value0;
  assign tail_count = left_valid1 ? count1 : left_count0;
  assign merge_tail = MERGE & left_valid0 & (push_value == tail_value + tail_count) & (tail_count != 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      value0 <= 8'd0;
      value1 <= 8'd0;
      count0 <= 8'd0;
      count1 <= 8'd0;
    end else if (clear) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= left_valid0;
      valid1 <= left_valid1;
      value0 <= left_value0;
      count0 <= left_count0;

      if (push & merge_tail & left_valid1) begin
        count1 <= count1 + 8'd1;
      end else if (push & merge_tail) begin
        count0 <= left_count0 + 8'd1;
      end else if (push & ~left_valid0) begin
        valid0 <= 1'b1;
        value0 <= push_value;
        count0 <= 8'd1;
      end else if (push & ~left_valid1) begin
        valid1 <= 1'b1;
        value1 <= push_value;
        count1 <= 8'd1;
      end
    end
  end

  assign pending    = valid0;
  assign head_value = value0;
  assign head_count = count0;

endmodule
