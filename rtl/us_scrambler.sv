// Upstream scrambler

module us_scrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       restart0,
  input  logic       restart1,
  input  logic       advance0,
  input  logic       advance1,
  output logic [7:0] key0,
  output logic [7:0] key1
);

  logic [6:0] state;
  logic [6:0] start0;
  logic [6:0] start1;
  logic [6:0] after0;
  logic [6:0] after1;

  // Run x^7 + x^6 + 1 for one byte, first bit in bit 7
  function automatic logic [14:0] run_byte(input logic [6:0] seed);
    logic [6:0] taps;
    logic [7:0] sequence_bits;
    taps = seed;
    for (int i = 7; i >= 0; i--) begin
      sequence_bits[i] = taps[6];
      taps = {taps[5:0], taps[6] ^ taps[5]};
    end
    return {sequence_bits, taps};
  endfunction

  // Restart at all ones on the BIP byte
  assign start0 = restart0 ? 7'h7F : state;
  assign {key0, after0} = run_byte(start0);

  assign start1 = restart1 ? 7'h7F : (advance0 ? after0 : state);
  assign {key1, after1} = run_byte(start1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 7'h7F;
    end else if (clear) begin
      state <= 7'h7F;
    end else if (advance1) begin
      state <= after1;
    end else if (advance0) begin
      state <= after0;
    end
  end

endmodule
