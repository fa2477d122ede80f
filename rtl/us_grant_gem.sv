// Grant frame rule

module us_grant_gem #(
  parameter int NUM_TCONT = 16
) (
  input  logic [4:0]  tcont,
  input  logic [15:0] data_bytes,
  input  logic        ploam,
  input  logic [1:0]  dbru,
  output logic        gem,
  output logic [4:0]  field_bytes
);

  // Count the PLOAMu and DBRu bytes ahead of the GEM frames
  always_comb begin
    field_bytes = ploam ? 5'd13 : 5'd0;
    case (dbru)
      2'd1:    field_bytes = field_bytes + 5'd2;
      2'd2:    field_bytes = field_bytes + 5'd3;
      2'd3:    field_bytes = field_bytes + 5'd5;
      default: field_bytes = field_bytes;
    endcase
  end

  // Take the T-CONT's frames when a GEM header and a byte fit after them
  assign gem = ({27'd0, tcont} < NUM_TCONT) && (data_bytes >= {11'd0, field_bytes} + 16'd5);

endmodule
