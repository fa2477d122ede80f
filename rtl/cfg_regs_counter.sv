// Saturating statistics counter

module cfg_regs_counter #(
  parameter int ADD_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [ADD_WIDTH-1:0] add,
  output logic [15:0]          value
);

  logic        gclk;
  logic        enable;
  logic [16:0] sum;

  // Count an event of the clearing cycle after the clear
  assign sum    = {1'b0, value} + 17'(add);
  assign enable = clear | (add != '0);

  gtc_clk_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 16'd0;
    end else begin
      if (clear) begin
        value <= 16'(add);
      end else begin
        value <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

endmodule
