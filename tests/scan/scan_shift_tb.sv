// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  PATTERN_BITS = 96;
  localparam real SCAN_PERIOD_NS = 40.0;

  logic        rx_pclk = 0;
  logic        rx_rst_n = 1;
  logic [15:0] rx_data = '0;
  logic [15:0] tx_data;
  logic        tx_burst_en;
  logic        tx_phase;
  logic        e_up_valid = 0;
  logic [31:0] e_up_data = '0;
  logic        e_up_last = 0;
  logic        e_up_ready;
  logic        e_dn_valid;
  logic [31:0] e_dn_data;
  logic        e_dn_last;
  logic        e_dn_ready = 0;
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        scan_clk = 0;
  logic        test_mode = 1;
  logic        scan_en = 1;
  // scan_in starts unknown, so that no known bit enters a chain ahead of the pattern
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  bilimbi_gtc dut (
    .rx_pclk    (rx_pclk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .tx_data    (tx_data),
    .tx_burst_en(tx_burst_en),
    .tx_phase   (tx_phase),
    .e_up_valid (e_up_valid),
    .e_up_data  (e_up_data),
    .e_up_last  (e_up_last),
    .e_up_ready (e_up_ready),
    .e_dn_valid (e_dn_valid),
    .e_dn_data  (e_dn_data),
    .e_dn_last  (e_dn_last),
    .e_dn_ready (e_dn_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  int   length [CHAINS];
  int   inverted [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int   first_known [CHAINS];
  int   matched [CHAINS];
  int   cycles;
  int   failures = 0;

  // Read the traced chain lengths and inversions
  task automatic read_lengths();
    string path;
    int    file;
    if (!$value$plusargs("lengths=%s", path)) begin
      $error("scan: no +lengths file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan: cannot open %s", path);
      $finish;
    end
    foreach (length[chain]) begin
      if ($fscanf(file, "%d %d", length[chain], inverted[chain]) != 2 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("scan: %s gives no usable length for chain %0d", path, chain);
        $finish;
      end
    end
    $fclose(file);
  endtask

  initial begin
    int seed;
    int longest;

    read_lengths();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Draw one pattern for each chain
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
      first_known[chain] = -1;
      matched[chain] = 0;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan: test_mode 1, scan_en 1, %0d shift cycles at %0.1f ns", cycles, SCAN_PERIOD_NS);

    // Shift, reading scan_out before each new bit goes in
    // Bit t enters at the rising edge after cycle t, so a chain of L flops gives it
    // back at cycle t + L. Before that the chain still holds its unknown start state.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      foreach (length[chain]) begin
        int sent;
        sent = cycle - length[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (sent >= 0 && sent < PATTERN_BITS && scan_out[chain] === (pattern[chain][sent] ^ inverted[chain][0]))
          matched[chain]++;
      end
      foreach (scan_in[chain])
        scan_in[chain] = pattern[chain][cycle];
      if (cycle % 500 == 0)
        $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Judge each chain
    foreach (length[chain]) begin
      bit passed;
      passed = (first_known[chain] == length[chain]) && (matched[chain] == PATTERN_BITS);
      $display("scan: chain %0d length %0d, first known bit at cycle %0d, %0d of %0d bits back in order: %s",
               chain, length[chain], first_known[chain], matched[chain], PATTERN_BITS, passed ? "PASS" : "FAIL");
      if (!passed)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: %0d of %0d chains fail", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
