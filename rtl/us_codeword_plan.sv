// Next segment of a grant

module us_codeword_plan (
  input  logic [15:0] bytes_left,
  input  logic        fec,
  output logic [1:0]  seg_kind,
  output logic [15:0] seg_length,
  output logic [15:0] bytes_after
);

  localparam logic [1:0] SEG_DATA = 2'd0;
  localparam logic [1:0] SEG_ZERO = 2'd2;

  logic full_codeword;
  logic short_codeword;

  assign full_codeword  = (bytes_left[15:8] != 8'd0) || (bytes_left[7:0] == 8'hFF);
  assign short_codeword = bytes_left > 16'd16;

  // Split off a full codeword, a shortened one, or a tail sent as zeros
  always_comb begin
    if (!fec) begin
      seg_kind    = SEG_DATA;
      seg_length  = bytes_left;
      bytes_after = '0;
    end else if (full_codeword) begin
      seg_kind    = SEG_DATA;
      seg_length  = 16'd239;
      bytes_after = bytes_left - 16'd255;
    end else if (short_codeword) begin
      seg_kind    = SEG_DATA;
      seg_length  = bytes_left - 16'd16;
      bytes_after = '0;
    end else begin
      seg_kind    = SEG_ZERO;
      seg_length  = bytes_left;
      bytes_after = '0;
    end
  end

endmodule
