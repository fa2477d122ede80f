// GEM header with HEC

module up_hec (
  input  logic [11:0] pli,
  input  logic [11:0] port_id,
  input  logic [2:0]  pti,
  output logic [39:0] header
);

  logic [26:0] fields;
  logic [11:0] check;
  logic        parity;

  assign fields = {pli, port_id, pti};

  // Divide by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1
  always_comb begin
    check = '0;
    for (int position = 26; position >= 0; position--) begin
      if (check[11] ^ fields[position]) begin
        check = {check[10:0], 1'b0} ^ 12'h539;
      end else begin
        check = {check[10:0], 1'b0};
      end
    end
  end

  // Make the parity of all 40 bits even
  assign parity = ^{fields, check};

  assign header = {fields, check, parity} ^ 40'hB6AB31E0F0;

endmodule
