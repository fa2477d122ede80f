// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real RX_PERIOD_NS = 6.43;
  localparam real CORE_PERIOD_NS = 8.333;
  localparam int  RESET_CYCLES = 20;
  localparam int  MAX_WORDS = 1 << 20;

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
  logic        e_dn_ready = 1;
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        scan_clk = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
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

  always #(RX_PERIOD_NS / 2.0) rx_pclk = ~rx_pclk;
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  logic [15:0] words [MAX_WORDS];
  int          word_count = 0;
  int          word_index = 0;
  bit          checking = 0;
  bit          rx_reset_acted = 0;
  bit          core_reset_acted = 0;

  // Outputs under watch, by clock
  string       line_names [3] = '{"tx_burst_en", "tx_phase", "scan_out"};
  string       core_names [3] = '{"e_up_ready", "e_dn_valid", "e_dn_last"};
  int          line_unknown [3];
  int          core_unknown [3];
  int          line_high [3];
  int          core_high [3];
  realtime     line_first [3];
  realtime     core_first [3];
  int          line_samples = 0;
  int          core_samples = 0;

  function automatic logic [2:0] line_outputs();
    return {tx_burst_en, tx_phase, ^scan_out};
  endfunction

  function automatic logic [2:0] core_outputs();
    return {e_up_ready, e_dn_valid, e_dn_last};
  endfunction

  // Drive the rx stream of a case, then random words
  always @(negedge rx_pclk) begin
    if (!rx_rst_n || word_index >= word_count) begin
      rx_data <= 16'($urandom);
    end else begin
      rx_data <= words[word_index];
      word_index <= word_index + 1;
    end
  end

  // Vary the idle east inputs
  always @(negedge core_clk) begin
    e_up_data <= $urandom;
    e_dn_ready <= $urandom_range(3, 0) != 0;
  end

  // Sample each output half a cycle after its clock edge
  always @(negedge rx_pclk) begin
    if (checking) begin
      logic [2:0] values;
      values = line_outputs();
      line_samples++;
      for (int index = 0; index < 3; index++) begin
        line_high[index] += values[2 - index] === 1'b1;
        if ($isunknown(values[2 - index])) begin
          if (line_unknown[index] == 0)
            line_first[index] = $realtime;
          line_unknown[index]++;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      logic [2:0] values;
      values = core_outputs();
      core_samples++;
      for (int index = 0; index < 3; index++) begin
        core_high[index] += values[2 - index] === 1'b1;
        if ($isunknown(values[2 - index])) begin
          if (core_unknown[index] == 0)
            core_first[index] = $realtime;
          core_unknown[index]++;
        end
      end
    end
  end

  initial begin
    string path;
    int    run_cycles;
    int    failures;

    // Read the rx stream
    if ($value$plusargs("rx=%s", path)) begin
      int file;
      string text;
      file = $fopen(path, "r");
      if (file == 0) begin
        $error("xprop: cannot open %s", path);
        $finish;
      end
      while (word_count < MAX_WORDS && $fgets(text, file) != 0) begin
        logic [15:0] word;
        if (text.len() > 0 && text[0] != "#" && text[0] != "/" && $sscanf(text, "%h", word) == 1) begin
          words[word_count] = word;
          word_count++;
        end
      end
      $fclose(file);
    end
    run_cycles = 60000;
    void'($value$plusargs("cycles=%d", run_cycles));
    $display("xprop: %0d rx words from the case, %0d rx_pclk cycles after reset", word_count, run_cycles);

    // Assert both resets with a falling edge, then release them
    // The fall comes before the first clock edge, because the design's assertions are
    // disabled by reset and would otherwise judge the unknown start state.
    #1;
    rx_rst_n = 0;
    core_rst_n = 0;
    repeat (4) @(posedge rx_pclk);
    rx_reset_acted = 1;
    repeat (4) @(posedge core_clk);
    core_reset_acted = 1;
    checking = rx_reset_acted && core_reset_acted;
    $display("[%0t] xprop: both resets asserted, watching the control outputs", $time);
    repeat (RESET_CYCLES) @(negedge rx_pclk);
    rx_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    $display("[%0t] xprop: both resets released", $time);

    // Run with traffic and report the unknowns
    for (int cycle = 0; cycle < run_cycles; cycle += 10000) begin
      repeat ((run_cycles - cycle < 10000) ? run_cycles - cycle : 10000) @(posedge rx_pclk);
      $display("[%0t] xprop: %0d rx_pclk cycles after release", $time,
               (cycle + 10000 < run_cycles) ? cycle + 10000 : run_cycles);
    end
    failures = 0;
    for (int index = 0; index < 3; index++) begin
      $display("xprop: %s unknown in %0d of %0d samples, high in %0d%s", line_names[index], line_unknown[index],
               line_samples, line_high[index], line_unknown[index] ? $sformatf(", first at %0t", line_first[index]) : "");
      failures += line_unknown[index] != 0;
    end
    for (int index = 0; index < 3; index++) begin
      $display("xprop: %s unknown in %0d of %0d samples, high in %0d%s", core_names[index], core_unknown[index],
               core_samples, core_high[index], core_unknown[index] ? $sformatf(", first at %0t", core_first[index]) : "");
      failures += core_unknown[index] != 0;
    end
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("xprop: %0d control outputs unknown after reset", failures);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
