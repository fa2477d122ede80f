// GPON ONU transmission convergence core

module bilimbi_gtc #(
  parameter int NUM_TCONT = 16
) (
  // PHY receive
  input  logic        rx_pclk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,

  // PHY transmit
  output logic [15:0] tx_data,
  output logic        tx_burst_en,
  output logic        tx_phase,

  // Bridge upstream
  input  logic        e_up_valid,
  input  logic [31:0] e_up_data,
  input  logic        e_up_last,
  output logic        e_up_ready,

  // Bridge downstream
  output logic        e_dn_valid,
  output logic [31:0] e_dn_data,
  output logic        e_dn_last,
  input  logic        e_dn_ready,

  // Core clock
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
