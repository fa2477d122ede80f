// Data bytes of a grant

module us_grant_bytes (
  input  logic [15:0] length,
  input  logic        fec,
  output logic [15:0] bytes
);

  logic [8:0]  byte_sum;
  logic [1:0]  sum_wraps;
  logic [8:0]  codeword_count;
  logic [7:0]  codeword_tail;
  logic [15:0] full_data;
  logic [15:0] tail_data;

  // Split the length as 256 a + b, so that L mod 255 = (a + b) mod 255
  assign byte_sum  = {1'b0, length[15:8]} + {1'b0, length[7:0]};
  assign sum_wraps = (byte_sum >= 9'd510) ? 2'd2 : ((byte_sum >= 9'd255) ? 2'd1 : 2'd0);

  // Count D = 239 n + max(0, r - 16), with 239 n as 256 n - 16 n - n
  assign codeword_count = {1'b0, length[15:8]} + {7'd0, sum_wraps};
  assign codeword_tail  = 8'(byte_sum - 9'(sum_wraps) * 9'd255);
  assign full_data      = {codeword_count[7:0], 8'd0} - {3'd0, codeword_count, 4'd0} - {7'd0, codeword_count};
  assign tail_data      = (codeword_tail > 8'd16) ? {8'd0, codeword_tail - 8'd16} : 16'd0;
  assign bytes          = fec ? (full_data + tail_data) : length;

endmodule
