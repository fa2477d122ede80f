// Clocks and resets

module gtc_clk_rst (
  input  logic rx_pclk,
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rx_rst_n,
  input  logic core_rst_n,
  output logic clk_rx,
  output logic clk_ln,
  output logic clk_core,
  output logic ln_div_q,
  output logic rst_rx_n,
  output logic rst_ln_n,
  output logic rst_core_n,
  output logic ln_reset_core,
  output logic core_reset_ln
);

  logic ln_div;
  logic ln_up_core;
  logic core_up_ln;

  // Select the tester clock on every root in test mode
  gtc_clk_mux u_rx_mux (
    .clk0   (rx_pclk),
    .clk1   (scan_clk),
    .sel    (test_mode),
    .clk_out(clk_rx)
  );

  gtc_clk_mux u_core_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .sel    (test_mode),
    .clk_out(clk_core)
  );

  gtc_rst_sync u_rx_rst (
    .clk      (clk_rx),
    .rst_in_n (rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_rx_n)
  );

  // Divide the line clock by two
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      ln_div <= 1'b0;
    end else begin
      ln_div <= ~ln_div;
    end
  end

  // Export the divider phase
  // ln_div_q is 1 in the rx_pclk cycle that ends with an ln_clk falling edge.
  assign ln_div_q = ln_div;

  gtc_clk_mux u_ln_mux (
    .clk0   (ln_div),
    .clk1   (scan_clk),
    .sel    (test_mode),
    .clk_out(clk_ln)
  );

  gtc_rst_sync u_ln_rst (
    .clk      (clk_ln),
    .rst_in_n (rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ln_n)
  );

  gtc_rst_sync u_core_rst (
    .clk      (clk_core),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  // Follow the other side's reset with both edges synchronized
  gtc_sync u_ln_up_core (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .async_in(rst_ln_n),
    .sync_out(ln_up_core)
  );

  gtc_sync u_core_up_ln (
    .clk     (clk_ln),
    .rst_n   (rst_ln_n),
    .async_in(rst_core_n),
    .sync_out(core_up_ln)
  );

  assign ln_reset_core = ~ln_up_core;
  assign core_reset_ln = ~core_up_ln;

endmodule
