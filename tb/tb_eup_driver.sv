// Bridge upstream driver

`timescale 1ns/1ps

module tb_eup_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        e_up_ready,
  output logic        e_up_valid,
  output logic [31:0] e_up_data,
  output logic        e_up_last
);

  localparam int WAIT_LIMIT = 64;

  // Leave ready unwatched while the Port-ID map is cleared after a core reset
  localparam int CLEAR_CYCLES = 320;

  // Packets from the case
  logic [32:0] case_words [$];
  int          case_base [$];
  int          case_size [$];
  int          case_next = 0;

  // Configuration packets from the bench
  logic [32:0] config_words [$];

  // Send windows in rx words
  longint send_earliest [int];
  longint send_deadline [int];
  longint rx_word = -1;
  bit     data_enable = 0;

  // Offer pattern
  int  stall_percent = 0;
  bit  offer_in_reset = 0;

  // Results
  int     errors = 0;
  int     data_packets_sent = 0;
  int     config_packets_sent = 0;
  int     late_packets = 0;
  int     packets_cut = 0;
  int     longest_wait = 0;
  longint taken_after_reset = -1;

  // Packet on the wire
  logic [32:0] current [$];
  int          current_pos = 0;
  bit          current_is_case = 0;
  int          current_index = 0;
  int          wait_cycles = 0;
  bit          was_in_reset = 0;
  bit          pending = 0;
  bit          offer = 0;
  longint      cycle = 0;
  longint      release_cycle = -1;

  initial begin
    e_up_valid = 1'b0;
    e_up_data = '0;
    e_up_last = 1'b0;
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] e_up: ERROR %s", $time, text);
  endfunction

  // Read the case packets
  function automatic int load(input string path);
    int    fd;
    string line;
    logic [32:0] value;
    int    start;
    start = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb_eup_driver: cannot open %s", path);
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 1 || line[0] == "/" || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        continue;
      case_words.push_back(value);
      if (value[32]) begin
        case_base.push_back(start);
        case_size.push_back(case_words.size() - start);
        start = case_words.size();
      end
    end
    $fclose(fd);
    if (start != case_words.size()) begin
      $display("tb_eup_driver: %s ends inside a packet", path);
      return -1;
    end
    return case_base.size();
  endfunction

  // Hold each case packet to its send window
  function automatic bit head_ready();
    if (case_next >= case_base.size() || !data_enable)
      return 0;
    if (send_earliest.exists(case_next) && send_earliest[case_next] > rx_word)
      return 0;
    return 1;
  endfunction

  function automatic bit case_done();
    return case_next >= case_base.size() && current.size() == 0;
  endfunction

  function automatic bit idle();
    return current.size() == 0 && config_words.size() == 0;
  endfunction

  function automatic void post(input logic [32:0] words [$]);
    foreach (words[i]) config_words.push_back(words[i]);
  endfunction

  // Load the next packet at a packet boundary
  function automatic void next_packet();
    current.delete();
    current_pos = 0;
    if (config_words.size() > 0) begin
      while (config_words.size() > 0) begin
        logic [32:0] word;
        word = config_words.pop_front();
        current.push_back(word);
        if (word[32]) break;
      end
      current_is_case = 0;
    end else if (head_ready()) begin
      for (int i = 0; i < case_size[case_next]; i++)
        current.push_back(case_words[case_base[case_next] + i]);
      current_is_case = 1;
      current_index = case_next;
      case_next++;
    end
  endfunction

  function automatic void packet_done();
    if (current_is_case) begin
      data_packets_sent++;
      if (send_deadline.exists(current_index) && rx_word > send_deadline[current_index]) begin
        late_packets++;
        error($sformatf("case packet %0d taken at rx word %0d, after its deadline %0d",
                        current_index, rx_word, send_deadline[current_index]));
      end
    end else begin
      config_packets_sent++;
    end
    current.delete();
    current_pos = 0;
  endfunction

  // Follow the handshake at the rising edge
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n !== 1'b1) begin
      if (e_up_ready !== 1'b0)
        error("e_up_ready is not low while core_rst_n is low");
      was_in_reset = 1;

      // Lose a packet cut by the reset, as a bridge would
      // A case packet that was offered but not started waits for the new
      // settings, so that the settings go first after the reset.
      if (current.size() > 0 && current_pos > 0) begin
        if (current_is_case) begin
          packets_cut++;
          $display("[%0t] e_up: case packet %0d cut by the core reset", $time, current_index);
        end
        current.delete();
        current_pos = 0;
      end else if (current.size() > 0 && current_is_case) begin
        case_next = current_index;
        current.delete();
      end
      if (offer_in_reset && current.size() == 0)
        next_packet();
      offer = offer_in_reset && current.size() > 0;
    end else begin
      if (was_in_reset) begin
        release_cycle = cycle;
        was_in_reset = 0;
      end

      // Count the word taken at this edge
      pending = e_up_valid && !e_up_ready;
      if (e_up_valid && e_up_ready) begin
        if (taken_after_reset < 0 && release_cycle >= 0) begin
          taken_after_reset = cycle - release_cycle;
          $display("[%0t] e_up: first word after core reset taken %0d cycles after release", $time, taken_after_reset);
        end
        wait_cycles = 0;
        current_pos++;
        if (current_pos >= current.size())
          packet_done();
      end else if (e_up_valid) begin
        wait_cycles++;
        if (cycle - release_cycle > CLEAR_CYCLES) begin
          if (wait_cycles > longest_wait)
            longest_wait = wait_cycles;
          if (wait_cycles == WAIT_LIMIT + 1)
            error($sformatf("e_up word waits more than %0d cycles for ready", WAIT_LIMIT));
        end
      end

      // Choose the next word, or a stall between words
      if (current.size() == 0)
        next_packet();
      offer = current.size() > 0 && (pending || !(stall_percent > 0 && $urandom_range(99) < stall_percent));
    end
  end

  // Drive the word between edges
  always @(negedge core_clk) begin
    if (offer && current.size() > 0) begin
      e_up_valid <= 1'b1;
      e_up_data <= current[current_pos][31:0];
      e_up_last <= current[current_pos][32];
    end else begin
      e_up_valid <= 1'b0;
      e_up_data <= '0;
      e_up_last <= 1'b0;
    end
  end

endmodule
