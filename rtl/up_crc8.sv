// CRC-8 over whole bytes

module up_crc8 #(
  parameter int BYTES = 1
) (
  input  logic [8*BYTES-1:0] data,
  output logic [7:0]         crc
);

  // Divide by x^8 + x^2 + x + 1 from a zero start, first bit on the left
  always_comb begin
    crc = '0;
    for (int position = 8*BYTES-1; position >= 0; position--) begin
      if (crc[7] ^ data[position]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
  end

endmodule
