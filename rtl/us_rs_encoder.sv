// RS(255,239) parity, two symbols a cycle

module us_rs_encoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       absorb0,
  input  logic [7:0] data0,
  input  logic       absorb1,
  input  logic [7:0] data1,
  output logic [7:0] parity0,
  output logic [7:0] parity1
);

  // Generator g15 down to g0 of prod (x + a^i), i = 0 to 15, field x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [15:0][7:0] GEN = {
    8'h3B, 8'h0D, 8'h68, 8'hBD, 8'h44, 8'hD1, 8'h1E, 8'h08,
    8'hA3, 8'h41, 8'h29, 8'hE5, 8'h62, 8'h32, 8'h24, 8'h3B
  };

  logic [15:0][7:0] remainder;
  logic [15:0][7:0] after0;
  logic [15:0][7:0] after1;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Take one data symbol into the divider, or shift one parity symbol out.
  // Other bytes shift too, which is harmless because the remainder is zero outside a codeword.
  function automatic logic [15:0][7:0] step(input logic [15:0][7:0] seed, input logic absorb,
                                            input logic [7:0] symbol);
    logic [15:0][7:0] next;
    logic [7:0]       feedback;
    feedback = absorb ? (symbol ^ seed[15]) : 8'h00;
    for (int j = 15; j > 0; j--) begin
      next[j] = seed[j-1] ^ gf_mul(feedback, GEN[j]);
    end
    next[0] = gf_mul(feedback, GEN[0]);
    return next;
  endfunction

  assign after0  = step(remainder, absorb0, data0);
  assign after1  = step(after0, absorb1, data1);
  assign parity0 = remainder[15];
  assign parity1 = after0[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (clear) begin
      remainder <= '0;
    end else begin
      remainder <= after1;
    end
  end

endmodule
