// Event count accumulator

module ds_cdc_counter #(
  parameter int ADD_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [ADD_WIDTH-1:0] add,
  input  logic                 take,
  output logic                 pending,
  output logic [15:0]          value
);

  logic [16:0] sum;

  // Add first and apply a take last, keeping the take off the carry chain
  assign sum = {1'b0, value} + 17'(add);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value   <= 16'd0;
      pending <= 1'b0;
    end else if (clear) begin
      value   <= 16'd0;
      pending <= 1'b0;
    end else begin
      if (take) begin
        value <= 16'(add);
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
      pending <= (add != '0) | (pending & ~take);
    end
  end

endmodule
