// bilimbi_gtc top-level testbench

`timescale 1ns/1ps

module bilimbi_gtc_tb;

  localparam real    CORE_PERIOD_NS = 8.333;
  localparam real    SCAN_PERIOD_NS = 40.0;
  localparam longint FRAME_BITS = 311040;
  localparam int     FRAME_WORDS = 19440;
  localparam int     READ_TIMEOUT = 5000;
  localparam real    PRE_RESET_NS = 100.0;

  // Line start of eqd after the core reset
  // ds_reassembly ages its contexts in steps that count from the release of
  // core_rst_n, and eqd resumes a frame just before one of them. eqd releases
  // the line side this many rx words after the core side, whatever the
  // read-back takes, so that the steps fall on the same rx words in every
  // run. The read-back takes about 150 rx words, and a lead of more than
  // about 760 would move the step out of the resumed fragment.
  localparam int     EQD_LINE_LEAD_WORDS = 250;

  // Watch of the appended frames
  // The run goes on this many rx words past the case's last word, or past
  // the point where its checks end if that comes later, so that the first
  // frame that the bench appends has been parsed and its PLOAMd and empty
  // map have crossed to the core side while the pins are watched.
  localparam int     APPENDED_WATCH_WORDS = 256;

  // Ports
  logic        rx_pclk = 0;
  logic        rx_rst_n;
  logic [15:0] rx_data;
  logic [15:0] tx_data;
  logic        tx_burst_en;
  logic        tx_phase;
  logic        e_up_valid;
  logic [31:0] e_up_data;
  logic        e_up_last;
  logic        e_up_ready;
  logic        e_dn_valid;
  logic [31:0] e_dn_data;
  logic        e_dn_last;
  logic        e_dn_ready;
  logic        core_clk = 0;
  logic        core_rst_n;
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

  tb_phy_rx u_rx (
    .rx_pclk(rx_pclk),
    .rx_data(rx_data)
  );

  tb_phy_tx u_tx (
    .rx_pclk    (rx_pclk),
    .rx_rst_n   (rx_rst_n),
    .tx_data    (tx_data),
    .tx_burst_en(tx_burst_en),
    .tx_phase   (tx_phase)
  );

  tb_eup_driver u_eup (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .e_up_ready(e_up_ready),
    .e_up_valid(e_up_valid),
    .e_up_data (e_up_data),
    .e_up_last (e_up_last)
  );

  tb_edn_monitor u_edn (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .e_dn_valid(e_dn_valid),
    .e_dn_data (e_dn_data),
    .e_dn_last (e_dn_last),
    .e_dn_ready(e_dn_ready)
  );

  // Run settings
  string  test_name;
  string  case_name;
  string  case_dir;
  real    rx_period_ns = 6.43;
  int     phase = 0;
  int     seed = 1;
  int     errors = 0;
  bit     verbose = 0;
  bit     figures = 0;
  bit     core_reset_seen = 0;

  // Case contents
  logic [15:0] config_addr [$];
  logic [31:0] config_data [$];
  logic [15:0] count_addr [$];
  logic [31:0] count_value [$];
  int          action_word [$];
  string       action_kind [$];
  longint      action_arg0 [$];
  longint      action_arg1 [$];
  int          meta_offset = -1;
  int          meta_psync_word = -1;
  int          meta_rx_words = -1;
  int          meta_bursts = -1;
  int          meta_eup_packets = -1;
  int          meta_dn_packets = -1;
  longint      reconfig_by = -1;
  longint      pidmap_done_by = -1;
  int          num_tcont = 16;
  logic [7:0]  onu_id = 8'hFF;
  int          pre_len = 4;
  int          eqd = 0;
  longint      drain_bits = 3 * FRAME_BITS;
  int          tag_next = 0;
  int          rx_resets = 0;
  int          edn_low_max = 0;
  int          eup_stall_max = 0;
  int          release_parity = 0;
  int          divider_phase = 0;
  int          actions_left = 0;
  int          line_lead = 0;
  realtime     core_release_time = 0;
  longint      done_cycles = -1;
  logic [15:0] all_counter_addr [$];

  // Assert both resets with a falling edge
  // A register on a clock that is gated off during reset is reset only by
  // the edge of its reset. In four states the resets fall from unknown at
  // time 0. In two states they stay high for the first clock cycles, so
  // that the reset synchronizers hold 1 and pass the fall on as an edge.
  logic four_state_probe;

  initial begin
    if ($isunknown(four_state_probe)) begin
      rx_rst_n = 1'b0;
      core_rst_n = 1'b0;
    end else begin
      rx_rst_n = 1'b1;
      core_rst_n = 1'b1;
      #(PRE_RESET_NS);
      rx_rst_n = 1'b0;
      core_rst_n = 1'b0;
    end
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", rx_period_ns));
    forever #(rx_period_ns / 2.0) rx_pclk = ~rx_pclk;
  end

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Run scan_clk only until the line side leaves reset
  // No clock tree takes scan_clk while test_mode is low. Its edges would be
  // about one time step in twelve for the rest of the run.
  bit scan_clk_on = 1;

  initial
    while (scan_clk_on)
      #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] tb: ERROR %s", $time, text);
  endfunction

  // Read the register writes
  function automatic bit load_config(input string path);
    int    fd;
    string line;
    string key;
    logic [31:0] addr;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb: cannot open %s", path);
      return 0;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line[0] == "#" || line[0] == "/")
        continue;
      if ($sscanf(line, "%s %h %h", key, addr, data) == 3 && key == "W") begin
        config_addr.push_back(addr[15:0]);
        config_data.push_back(data);
        if (addr[15:0] == 16'h0008)
          onu_id = data[7:0];
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  // Read the meta keys
  function automatic bit load_meta(input string path);
    int     fd;
    string  line;
    string  key;
    longint a;
    longint b;
    longint c;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb: cannot open %s", path);
      return 0;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line[0] == "#" || line[0] == "/")
        continue;
      void'($sscanf(line, "%s", key));
      if (key == "COUNT") begin
        logic [31:0] addr;
        logic [31:0] value;
        void'($sscanf(line, "%s %h %h", key, addr, value));
        count_addr.push_back(addr[15:0]);
        count_value.push_back(value);
      end else if (key == "PSYNC_OFFSET") begin
        void'($sscanf(line, "%s %d", key, meta_offset));
      end else if (key == "PSYNC_WORD") begin
        void'($sscanf(line, "%s %d", key, meta_psync_word));
      end else if (key == "RX_WORDS") begin
        void'($sscanf(line, "%s %d", key, meta_rx_words));
      end else if (key == "BURSTS") begin
        void'($sscanf(line, "%s %d", key, meta_bursts));
      end else if (key == "EUP_PACKETS") begin
        void'($sscanf(line, "%s %d", key, meta_eup_packets));
      end else if (key == "DN_PACKETS") begin
        void'($sscanf(line, "%s %d", key, meta_dn_packets));
      end else if (key == "RECONFIG_BY") begin
        void'($sscanf(line, "%s %d", key, reconfig_by));
      end else if (key == "PIDMAP_DONE_BY") begin
        void'($sscanf(line, "%s %d", key, pidmap_done_by));
      end else if (key == "SEND") begin
        void'($sscanf(line, "%s %d %d %d", key, a, b, c));
        u_eup.send_earliest[int'(a)] = b;
        u_eup.send_deadline[int'(a)] = c;
      end else if (key == "EDN_READY_LOW_MAX_PCT") begin
        void'($sscanf(line, "%s %d", key, a));
        edn_low_max = int'(a);
      end else if (key == "EUP_STALL_MAX_PCT") begin
        void'($sscanf(line, "%s %d", key, a));
        eup_stall_max = int'(a);
      end else if (key == "NUM_TCONT") begin
        void'($sscanf(line, "%s %d", key, num_tcont));
      end else if (key == "RX_RESET" || key == "CORE_RESET" || key == "CFG_AT" || key == "EDN_READY_HOLD") begin
        a = 0;
        b = 0;
        c = 0;
        if (key == "CFG_AT")
          void'($sscanf(line, "%s %d %h %h", key, a, b, c));
        else
          void'($sscanf(line, "%s %d %d", key, a, b));
        action_kind.push_back(key);
        action_word.push_back(int'(a));
        action_arg0.push_back(b);
        action_arg1.push_back(c);
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  // Configuration packets
  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [32:0] words [$];
    words.push_back({1'b0, 4'h2, 8'(tag_next), 4'h0, addr});
    words.push_back({1'b1, data});
    tag_next = (tag_next + 1) % 256;
    u_eup.post(words);
    note_setting(addr, data);
  endtask

  function automatic int post_read(input logic [15:0] addr);
    logic [32:0] words [$];
    int tag = tag_next;
    tag_next = (tag_next + 1) % 256;
    u_edn.response_seen[tag] = 0;
    words.push_back({1'b1, 4'h3, 8'(tag), 4'h0, addr});
    u_eup.post(words);
    return tag;
  endfunction

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, output bit ok);
    int tag = post_read(addr);
    wait_response(tag, addr, data, ok);
  endtask

  task automatic wait_response(input int tag, input logic [15:0] addr, output logic [31:0] data, output bit ok);
    ok = 0;
    data = '0;
    for (int i = 0; i < READ_TIMEOUT; i++) begin
      @(posedge core_clk);
      if (u_edn.response_seen[tag]) begin
        ok = 1;
        data = u_edn.response_data[tag];
        if (u_edn.response_addr[tag] != addr)
          error($sformatf("read of %04h answered for address %04h", addr, u_edn.response_addr[tag]));
        break;
      end
    end
    if (!ok && core_rst_n)
      error($sformatf("no response to the read of %04h", addr));
  endtask

  // Check the reset values
  // The reads are posted ahead of the settings, so the first access after a
  // core reset is a read of ID, and the others see the values of the reset.
  int reset_tag [$];
  logic [15:0] reset_addr [$];
  logic [31:0] reset_value [$];

  function automatic void post_reset_reads();
    logic [15:0] addr [7] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0100};
    logic [31:0] value [7] = '{32'h47544301, 32'h0, 32'hFF, 32'h0, 32'h04AA, 32'hAB5983, 32'h00180000};
    reset_tag.delete();
    reset_addr.delete();
    reset_value.delete();
    foreach (addr[i]) begin
      reset_tag.push_back(post_read(addr[i]));
      reset_addr.push_back(addr[i]);
      reset_value.push_back(value[i]);
    end
  endfunction

  task automatic check_reset_reads();
    logic [31:0] data;
    bit ok;
    foreach (reset_tag[i]) begin
      wait_response(reset_tag[i], reset_addr[i], data, ok);
      if (ok && data != reset_value[i])
        error($sformatf("register %04h reads %08h after reset, expected %08h", reset_addr[i], data, reset_value[i]));
    end
  endtask

  // Follow settings that the checkers need
  function automatic void note_setting(input logic [15:0] addr, input logic [31:0] data);
    if (addr == 16'h000C) begin
      eqd = data[17:0];
      u_tx.eqd = eqd;
    end
    if (addr == 16'h0010) begin
      pre_len = data[12:8];
      u_tx.pre_len = pre_len;
    end
  endfunction

  function automatic bit is_setting(input logic [15:0] addr);
    return (addr >= 16'h0004 && addr <= 16'h0014) || (addr >= 16'h0100 && addr < 16'h0100 + 4 * num_tcont);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait for a STATUS bit
  task automatic wait_status(input int bit_index, input logic value, input int tries, input string what);
    logic [31:0] status;
    bit ok;
    for (int i = 0; i < tries; i++) begin
      read_reg(16'h0018, status, ok);
      if (ok && status[bit_index] == value)
        return;
      wait_core(32);
    end
    error($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  // Write the case settings in file order
  // After a core reset the map words meet the map clear, which holds the
  // first one and stalls e_up for the rest until it ends.
  task automatic post_settings();
    foreach (config_addr[i])
      write_reg(config_addr[i], config_data[i]);
  endtask

  // Read the settings back
  // Every read is posted before the first answer is awaited, so the
  // answers come back to back.
  task automatic read_back();
    int tag [$];
    int index [$];
    logic [31:0] value;
    bit ok;
    foreach (config_addr[i]) begin
      if (!is_setting(config_addr[i]))
        continue;
      tag.push_back(post_read(config_addr[i]));
      index.push_back(i);
    end
    foreach (tag[j]) begin
      int i = index[j];
      wait_response(tag[j], config_addr[i], value, ok);
      if (ok && value != expected_readback(config_addr[i], config_data[i]))
        error($sformatf("register %04h reads %08h after writing %08h", config_addr[i], value, config_data[i]));
    end
  endtask

  function automatic logic [31:0] expected_readback(input logic [15:0] addr, input logic [31:0] data);
    case (addr)
      16'h0004: return data & 32'h3;
      16'h0008: return data & 32'hFF;
      16'h000C: return data & 32'h3FFFF;
      16'h0010: return data & 32'h1FFF;
      16'h0014: return data & 32'hFFFFFF;
      default:  return data & 32'h007F7FFF;
    endcase
  endfunction

  // Keep the driver on rx words
  always @(posedge rx_pclk)
    u_eup.rx_word <= u_rx.word_index - 1;

  // Allow e_dn losses around a reset
  // Downstream frames in flight at a reset may be lost, but whatever is
  // delivered must still match, and strict order returns a frame later.
  task automatic lenient_window();
    u_edn.lenient = 1;
    fork
      begin
        #(2.0 * FRAME_WORDS * rx_period_ns);
        u_edn.lenient = 0;
      end
    join_none
  endtask

  // Reset one side in mid-traffic
  // Each rx reset is released on the other divider phase than the release
  // before it, so that runs with resets see both phases.
  task automatic reset_rx(input int cycles);
    $display("[%0t] tb: rx reset at rx word %0d for %0d cycles", $time, u_rx.word_index, cycles);
    rx_resets++;
    lenient_window();
    @(negedge rx_pclk);
    rx_rst_n = 0;
    if ((u_rx.edge_count + cycles) % 2 == release_parity)
      cycles++;
    repeat (cycles) @(negedge rx_pclk);
    rx_rst_n = 1;
    release_parity = int'(u_rx.edge_count % 2);
    divider_phase = 1 - divider_phase;
    $display("[%0t] tb: rx reset released after %0d cycles, divider phase %0d", $time, cycles, divider_phase);
    wait_status(4, 1'b1, 400, "settings copy after rx reset");
  endtask

  task automatic reset_core(input int cycles);
    $display("[%0t] tb: core reset at rx word %0d for %0d cycles", $time, u_rx.word_index, cycles);
    core_reset_seen = 1;
    lenient_window();
    @(negedge core_clk);
    core_rst_n = 0;
    u_eup.offer_in_reset = 1;
    u_eup.taken_after_reset = -1;
    post_reset_reads();
    post_settings();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
    $display("[%0t] tb: core reset released", $time);
    check_reset_reads();
    read_back();
    u_eup.offer_in_reset = 0;
    if (u_eup.taken_after_reset < 0)
      error("no e_up word taken after the core reset");
    wait_status(4, 1'b1, 400, "settings copy after core reset");
    if (reconfig_by >= 0 && u_rx.word_index > reconfig_by)
      error($sformatf("settings back at rx word %0d, the case needs them by %0d", u_rx.word_index, reconfig_by));
    else
      $display("[%0t] tb: settings back at rx word %0d", $time, u_rx.word_index);
  endtask

  // Wait for an rx word to be driven
  // Sleep most of the way first, since a wait on an expression is
  // evaluated at every step of the simulation.
  task automatic wait_word(input longint word);
    if (word - u_rx.word_index > 8)
      #((word - u_rx.word_index - 8) * rx_period_ns);
    while (u_rx.word_index < word)
      @(negedge rx_pclk);
  endtask

  // Start each case action when its word comes up
  // The actions of a case are listed by kind, so they are taken in word order.
  task automatic run_actions();
    int order [$];
    foreach (action_word[i])
      order.push_back(i);
    order.sort() with (action_word[item]);
    foreach (order[i]) begin
      wait_word(action_word[order[i]]);
      fork
        automatic int index = order[i];
        run_action(index);
      join_none
    end
  endtask

  // Apply one case action
  task automatic run_action(input int index);
    if (action_kind[index] == "RX_RESET") begin
      reset_rx(int'(action_arg0[index]));
    end else if (action_kind[index] == "CORE_RESET") begin
      reset_core(int'(action_arg0[index]));
    end else if (action_kind[index] == "EDN_READY_HOLD") begin
      $display("[%0t] tb: e_dn_ready held low at rx word %0d for %0d cycles", $time, u_rx.word_index,
               action_arg0[index]);
      u_edn.hold = 1;
      wait_core(int'(action_arg0[index]));
      u_edn.hold = 0;
    end else if (action_kind[index] == "CFG_AT") begin
      $display("[%0t] tb: write %04h = %08h at rx word %0d", $time, action_arg0[index][15:0],
               action_arg1[index][31:0], u_rx.word_index);
      write_reg(action_arg0[index][15:0], action_arg1[index][31:0]);
      if (action_arg0[index][15:0] == 16'h001C) begin
        while (u_eup.config_words.size() != 0 || u_eup.current.size() != 0)
          @(posedge core_clk);
        if (pidmap_done_by >= 0 && u_rx.word_index > pidmap_done_by)
          error($sformatf("Port-ID map write taken at rx word %0d, the case needs it by %0d",
                          u_rx.word_index, pidmap_done_by));
        else
          $display("[%0t] tb: Port-ID map write taken by rx word %0d", $time, u_rx.word_index);
      end
    end
    actions_left--;
  endtask

  // Whether every expected burst and packet has been judged and every action taken
  function automatic bit checks_done();
    return u_tx.all_due_seen() && u_edn.data_next >= u_edn.data_base.size() &&
           u_edn.ploam_next >= u_edn.ploam_base.size() && u_eup.case_done() && u_eup.idle() &&
           actions_left == 0;
  endfunction

  // Read and compare the counters
  // Every read is posted before the first answer is awaited, except where
  // the case lets e_dn_ready fall. Posted together behind random e_dn
  // stalls, the reads can hold e_up off for longer than the driver allows,
  // so they are then made one at a time.
  task automatic check_counters();
    logic [15:0] addr [$];
    logic [31:0] result [$];
    int          tag [$];
    int          last;
    bit          one_at_a_time;
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] skips;
    logic [31:0] losses;
    logic [31:0] lost_events;
    bit ok;
    addr.push_back(16'h0018);
    foreach (count_addr[i])
      addr.push_back(count_addr[i]);
    addr.push_back(16'h0074);
    addr.push_back(16'h0058);
    addr.push_back(16'h005C);
    addr.push_back(16'h0060);
    one_at_a_time = edn_low_max > 0;
    if (!one_at_a_time)
      foreach (addr[i])
        tag.push_back(post_read(addr[i]));
    foreach (addr[i]) begin
      if (one_at_a_time)
        tag.push_back(post_read(addr[i]));
      wait_response(tag[i], addr[i], value, ok);
      result.push_back(ok ? value : 32'hxxxxxxxx);
    end

    value = result[0];
    if (!$isunknown(value) && (value[1:0] != 2'd2 || value[2] || !value[4]))
      error($sformatf("STATUS reads %08h at the end, expected sync, line out of reset and settings copied", value));

    foreach (count_addr[i]) begin
      value = result[1 + i];
      if (!$isunknown(value) && value != count_value[i])
        error($sformatf("counter %04h reads %0d, expected %0d", count_addr[i], value, count_value[i]));
      else if (!$isunknown(value))
        $display("[%0t] tb: counter %04h = %0d as expected", $time, count_addr[i], value);
    end

    last = result.size();
    lost_events = result[last - 4];
    drops = result[last - 3];
    skips = result[last - 2];
    losses = result[last - 1];

    // Compare events with their counters
    // A reset clears counters or hides events, so these hold only without one.
    // Such a run locks once, ahead of every grant, and east_tx drops no sync
    // change, so the status packets lost at 0x0074 are all grant events.
    if (!core_reset_seen && rx_resets == 0) begin
      int sync_losses;
      sync_losses = 0;
      if (u_edn.event_count[2] + lost_events != drops + skips)
        error($sformatf("%0d grant events and %0d lost, counters give %0d dropped and %0d skipped",
                        u_edn.event_count[2], lost_events, drops, skips));
      else if (lost_events != 0)
        $display("[%0t] tb: %0d grant events and %0d lost add up to %0d dropped and %0d skipped", $time,
                 u_edn.event_count[2], lost_events, drops, skips);
      for (int i = 1; i < u_edn.sync_states.size(); i++)
        if (u_edn.sync_states[i - 1] == 2)
          sync_losses++;
      if (sync_losses != losses)
        error($sformatf("%0d sync losses in events, counter reads %0d", sync_losses, losses));
    end
  endtask

  // Read every counter, one read at a time
  // Posted together, the reads would wait behind the random e_dn stalls of
  // backpressure and hold e_up off for longer than the driver allows.
  task automatic read_counters(output logic [31:0] values [$]);
    logic [31:0] value;
    bit          ok;
    values.delete();
    foreach (all_counter_addr[i]) begin
      read_reg(all_counter_addr[i], value, ok);
      values.push_back(ok ? value : 32'hxxxxxxxx);
    end
  endtask

  // Check the idle fill and the appended frames up to the end of the run
  // The case's work is done, so only answers to the bench's reads may come
  // on e_dn, the laser stays off and no counter moves. The last counters
  // are read at the end of the run, inside the appended frames.
  task automatic check_idle_fill();
    logic [31:0] first_read [$];
    logic [31:0] last_read [$];
    int          first_word;
    int          last_word;
    int          changed;
    first_word = u_rx.word_index;
    last_word = (first_word > u_rx.case_words ? first_word : u_rx.case_words) + APPENDED_WATCH_WORDS;
    changed = 0;
    for (int address = 16'h0040; address <= 16'h0074; address += 4)
      all_counter_addr.push_back(16'(address));
    for (int t = 0; t < num_tcont; t++)
      all_counter_addr.push_back(16'h0300 + 16'(4 * t));
    read_counters(first_read);
    if (u_rx.word_index < u_rx.case_words)
      $display("[%0t] tb: watching the idle fill from rx word %0d", $time, first_word);
    wait_word(u_rx.case_words);
    $display("[%0t] tb: watching the appended frames from rx word %0d to %0d", $time, u_rx.word_index, last_word);
    wait_word(last_word);
    read_counters(last_read);
    foreach (first_read[i]) begin
      if (last_read[i] !== first_read[i]) begin
        changed++;
        error($sformatf("counter %04h moves from %0d to %0d after the case's work", all_counter_addr[i],
                        first_read[i], last_read[i]));
      end
    end
    $display("[%0t] tb: idle fill and appended frames from rx word %0d to %0d: %0d packets, %0d burst words, %0d of %0d counters moved",
             $time, first_word, u_rx.word_index, u_edn.idle_packets, u_tx.idle_words, changed, first_read.size());
  endtask

  // Print the run figures
  function automatic void report();
    real up_fill;
    real dn_delivered;
    u_tx.slots_expected = 0;
    foreach (u_tx.exp_bytes[i])
      u_tx.slots_expected += u_tx.exp_bytes[i] / 2;
    up_fill = (u_tx.slots_expected > 0) ? 100.0 * u_tx.slots_matched / u_tx.slots_expected : 0.0;
    dn_delivered = (u_edn.bytes_expected > 0) ? 100.0 * u_edn.bytes_delivered / u_edn.bytes_expected : 0.0;
    $display("tb: bursts %0d expected, %0d seen, %0d matched, %0d missing",
             u_tx.exp_time.size(), u_tx.bursts_seen, u_tx.bursts_matched, u_tx.bursts_missing);
    $display("tb: e_dn %0d data packets expected, %0d delivered intact, %0d lost around resets; %0d packets in all",
             u_edn.data_base.size(), u_edn.data_matched, u_edn.data_lost, u_edn.packets);
    $display("tb: e_dn %0d PLOAMd packets expected, %0d lost around resets; %0d grant events, %0d sync events",
             u_edn.ploam_base.size(), u_edn.ploam_lost, u_edn.event_count[2], u_edn.event_count[1]);
    if (u_edn.drop_sequence.size() > 0)
      $display("tb: grants dropped or skipped: %p", u_edn.drop_sequence);
    $display("tb: e_up %0d case packets and %0d configuration packets sent, longest wait %0d cycles",
             u_eup.data_packets_sent, u_eup.config_packets_sent, u_eup.longest_wait);
    if (u_tx.delta_any)
      $display("tb: burst latency from %0d to %0d downstream bits over %0d offsets",
               u_tx.delta_min, u_tx.delta_max, u_tx.offsets_seen.num());
    if (figures) begin
      $display("FIGURE up_fill_pct %0.2f", up_fill);
      $display("FIGURE dn_delivered_pct %0.2f", dn_delivered);
      $display("FIGURE cycles %0d", done_cycles >= 0 ? done_cycles : u_rx.edge_count);
    end
  endfunction

  function automatic void finish_run();
    int total;
    u_tx.check_missing(u_tx.now_time(), 1);
    u_edn.finish();
    report();
    total = errors + u_tx.errors + u_edn.errors + u_eup.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tb: %0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Watchdog
  initial begin
    real limit_ns;
    while (u_rx.words.size() == 0)
      #1000;
    limit_ns = (u_rx.words.size() + 8.0 * FRAME_WORDS) * rx_period_ns + 200000.0;
    #(limit_ns);
    $display("[%0t] tb: ERROR watchdog after %0.0f ns", $time, limit_ns);
    report();
    $display("BENCH FAIL");
    $finish;
  end

  // Run sequence
  initial begin
    int     count;
    bit     ok;
    longint stop_time;

    ok = 1;

    // Select the run
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("tb: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    u_tx.verbose = verbose;
    u_edn.verbose = verbose;
    case_name = test_name;
    case (test_name)
      "workload": figures = 1;
      "offsets": phase = 1;
      "backpressure": phase = 1;
      "eqd": line_lead = EQD_LINE_LEAD_WORDS;
      "errors", "idle_gem", "fec", "frames1522", "fragment", "pidmap", "resets_rx", "resets_core": ;
      default: begin
        $display("tb: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("line_lead=%d", line_lead));
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    case_dir = {"tests/cases/", case_name};
    void'($value$plusargs("case_dir=%s", case_dir));
    $display("tb: run %s on case %s, rx_pclk %0.3f ns, divider phase %0d", test_name, case_name, rx_period_ns, phase);

    // Load the case
    ok &= load_config({case_dir, "/cfg.txt"});
    ok &= load_meta({case_dir, "/meta.txt"});
    count = u_rx.load({case_dir, "/rx.hex"});
    ok &= count > 0;
    $display("tb: %0d rx words, first Psync at word %0d offset %0d, %0d Psyncs", count,
             u_rx.first_psync_word, u_rx.first_psync_offset, u_rx.psync_bit.size());
    count = u_eup.load({case_dir, "/eup.hex"});
    ok &= count >= 0;
    $display("tb: %0d e_up packets", count);
    count = u_edn.load({case_dir, "/edn.hex"});
    ok &= count >= 0;
    $display("tb: %0d e_dn packets expected", count);
    count = u_tx.load({case_dir, "/tx.txt"});
    ok &= count >= 0;
    $display("tb: %0d bursts expected", count);
    if (!ok || u_rx.first_psync_word < 0) begin
      $display("tb: ERROR case %s cannot be read", case_dir);
      $display("BENCH FAIL");
      $finish;
    end

    // Check the case against its own counts
    if (meta_offset >= 0 && meta_offset != u_rx.first_psync_offset)
      error($sformatf("meta gives Psync offset %0d, rx.hex holds %0d", meta_offset, u_rx.first_psync_offset));
    if (meta_psync_word >= 0 && meta_psync_word != u_rx.first_psync_word)
      error($sformatf("meta gives the first Psync in word %0d, rx.hex in %0d", meta_psync_word, u_rx.first_psync_word));
    if (meta_rx_words >= 0 && meta_rx_words != u_rx.words.size())
      error($sformatf("meta gives %0d rx words, rx.hex holds %0d", meta_rx_words, u_rx.words.size()));
    if (meta_bursts >= 0 && meta_bursts != u_tx.exp_time.size())
      error($sformatf("meta gives %0d bursts, tx.txt holds %0d", meta_bursts, u_tx.exp_time.size()));
    if (meta_eup_packets >= 0 && meta_eup_packets != u_eup.case_base.size())
      error($sformatf("meta gives %0d e_up packets, eup.hex holds %0d", meta_eup_packets, u_eup.case_base.size()));
    if (meta_dn_packets >= 0 && meta_dn_packets != u_edn.data_base.size() + u_edn.ploam_base.size())
      error($sformatf("meta gives %0d e_dn packets, edn.hex holds %0d", meta_dn_packets,
                      u_edn.data_base.size() + u_edn.ploam_base.size()));
    foreach (u_rx.psync_bit[i]) begin
      u_tx.psync_time.push_back(u_rx.psync_bit[i] - u_rx.psync_bit[0]);
      u_tx.psync_offset.push_back(u_rx.psync_offset[i]);
    end
    u_tx.reference_offset = u_rx.first_psync_offset;

    // Stall both east streams where the case allows it
    // Half the allowed share goes to single cycles, and stalls of up to 100
    // cycles add about a tenth of the cycles, which keeps the total under
    // the limit.
    if (edn_low_max > 0) begin
      u_edn.ready_low_percent = edn_low_max / 2;
      u_edn.ready_stall_max = 100;
      $display("tb: e_dn_ready low in about %0d%% of the cycles", edn_low_max / 2 + edn_low_max / 10);
    end
    if (eup_stall_max > 0) begin
      u_eup.stall_percent = eup_stall_max / 2;
      $display("tb: e_up stalled in about %0d%% of the cycles", eup_stall_max / 2);
    end
    u_rx.extend(onu_id);

    // Release the core side with a word already offered
    while (core_rst_n !== 1'b0)
      @(posedge core_clk);
    u_eup.offer_in_reset = 1;
    post_reset_reads();
    post_settings();
    wait_core(16);
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_time = $realtime;
    $display("[%0t] tb: core reset released", $time);

    // Read the settings back with the line side still in reset
    check_reset_reads();
    read_back();
    if (u_eup.taken_after_reset < 0)
      error("no e_up word taken after the core reset");
    u_eup.offer_in_reset = 0;

    // Wait for a fixed line start
    if (line_lead > 0) begin
      realtime line_start;
      line_start = core_release_time + (line_lead - 2) * rx_period_ns;
      if ($realtime > line_start)
        error($sformatf("settings read back %0.0f ns after the core reset, after the line start %0d rx words after it",
                        $realtime - core_release_time, line_lead));
      else
        #(line_start - $realtime);
    end

    // Release the line side on the chosen divider phase
    u_eup.data_enable = 1;
    @(posedge rx_pclk);
    u_rx.start(phase);
    @(negedge rx_pclk);
    rx_rst_n = 1;
    scan_clk_on = 0;
    release_parity = int'(u_rx.edge_count % 2);
    divider_phase = phase;
    $display("[%0t] tb: rx reset released %0.1f rx words after the core reset, divider phase %0d", $time,
             ($realtime - core_release_time) / rx_period_ns, phase);
    while (u_rx.first_edge < 0)
      @(negedge rx_pclk);
    u_tx.reference_edge = u_rx.reference_edge();

    // Start the case actions, each in its own process
    actions_left = action_word.size();
    fork
      run_actions();
    join_none

    // Run the stream until the case's checks are done
    // After its last burst and packet a case holds only idle fill, and the
    // appended frames that follow it carry nothing for the block. Both are
    // watched from here to the end of the run.
    while (!checks_done() && u_rx.word_index < u_rx.case_words)
      wait_word(u_rx.word_index + 64 < u_rx.case_words ? u_rx.word_index + 64 : u_rx.case_words);
    if (u_rx.word_index >= u_rx.case_words) begin
      $display("[%0t] tb: rx stream sent", $time);
      stop_time = u_tx.now_time() + drain_bits;
      while (u_tx.now_time() < stop_time) begin
        repeat (256) @(posedge rx_pclk);
        u_tx.check_missing(u_tx.now_time(), 0);
        if (u_tx.all_due_seen() && u_edn.data_next >= u_edn.data_base.size() &&
            u_edn.ploam_next >= u_edn.ploam_base.size())
          break;
      end
    end
    $display("[%0t] tb: bursts, packets and actions done at rx word %0d of %0d", $time,
             u_rx.word_index, u_rx.case_words);
    u_edn.idle_watch = 1;
    u_tx.idle_watch = 1;
    check_counters();
    done_cycles = u_rx.edge_count;
    check_idle_fill();
    finish_run();
  end

endmodule
