// PHY receive side

`timescale 1ns/1ps

module tb_phy_rx (
  input  logic        rx_pclk,
  output logic [15:0] rx_data
);

  localparam logic [31:0] PSYNC = 32'hB6AB31E0;
  localparam int FRAME_WORDS = 19440;
  localparam int FRAME_BYTES = 38880;
  localparam int IDLE_FRAMES = 4;

  logic [15:0] words [$];
  longint      psync_bit [$];
  int          psync_offset [$];

  longint edge_count = 0;
  longint first_edge = -1;
  int     word_index = -1;
  bit     running = 0;
  int     first_psync_word = -1;
  int     first_psync_offset = -1;
  int     case_words = 0;

  initial rx_data = '0;

  // Read one rx word per line
  // atohex takes a fraction of the time of $sscanf on the larger cases.
  function automatic int load(input string path);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb_phy_rx: cannot open %s", path);
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 1 || !is_hex_digit(line[0]))
        continue;
      words.push_back(16'(line.atohex()));
    end
    $fclose(fd);
    find_psyncs();
    return words.size();
  endfunction

  function automatic bit is_hex_digit(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Find Psync at every bit offset
  // A match counts only when another match lies one frame before or after it,
  // because scrambled payload can hold the pattern by chance. The middle word
  // of a match's window is one of sixteen slices of the pattern, so only
  // those windows are searched.
  bit psync_slice [65536] = '{default: 1'b0};

  function automatic void find_psyncs();
    longint candidate [$];
    bit     seen [longint];
    logic [47:0] window;
    logic [31:0] slice;
    for (int k = 0; k < 16; k++)
      psync_slice[PSYNC[15 + k -: 16]] = 1;
    for (int w = 0; w + 2 < words.size(); w++) begin
      if (!psync_slice[words[w + 1]])
        continue;
      window = {words[w], words[w + 1], words[w + 2]};
      for (int k = 0; k < 16; k++) begin
        slice = window[47 - k -: 32];
        if (slice == PSYNC) begin
          candidate.push_back(16 * longint'(w) + k);
          seen[16 * longint'(w) + k] = 1;
        end
      end
    end
    foreach (candidate[i]) begin
      longint position = candidate[i];
      if (seen.exists(position + 16 * FRAME_WORDS) || seen.exists(position - 16 * FRAME_WORDS)) begin
        psync_bit.push_back(position);
        psync_offset.push_back(int'(position % 16));
      end
    end
    if (psync_bit.size() > 0) begin
      first_psync_word = int'(psync_bit[0] / 16);
      first_psync_offset = psync_offset[0];
    end
  endfunction

  // Continue the line with empty frames
  // The case stream ends after its last frame, but bursts of that frame's
  // map are still to come. Empty frames keep the framer in sync without
  // counted errors, where a silent line would be parsed as a frame of
  // garbage. Each carries a correct BIP, a PLOAMd for another ONU, an empty
  // bandwidth map and idle GEM frames.
  function automatic void extend(input logic [7:0] own_onu_id);
    logic [7:0] key [FRAME_BYTES];
    logic [7:0] frame [FRAME_BYTES];
    logic [6:0] state;
    logic [7:0] bip;
    logic [31:0] ident;
    longint     start;
    longint     total_bits;

    case_words = words.size();
    if (psync_bit.size() == 0)
      return;
    start = psync_bit[psync_bit.size() - 1] + 8 * FRAME_BYTES;
    if (16 * longint'(words.size()) < start) begin
      $display("tb_phy_rx: the last frame is cut short, so the line goes silent after it");
      return;
    end

    // Scrambler key from Ident on, the same in every frame
    state = 7'h7F;
    for (int i = 4; i < FRAME_BYTES; i++) begin
      for (int b = 7; b >= 0; b--) begin
        key[i][b] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
    end

    // BIP and Ident of the last case frame
    bip = 0;
    for (int i = 22; i < FRAME_BYTES; i++)
      bip ^= line_byte(start - 8 * FRAME_BYTES + 8 * i);
    for (int i = 0; i < 4; i++)
      ident = {ident[23:0], line_byte(start - 8 * FRAME_BYTES + 32 + 8 * i) ^ key[4 + i]};

    // Cut the stream at the end of the last frame
    total_bits = start + IDLE_FRAMES * 8 * FRAME_BYTES;
    while (16 * longint'(words.size()) > start + 15)
      void'(words.pop_back());
    if (16 * longint'(words.size()) > start)
      words[words.size() - 1] &= ~(16'hFFFF >> (start % 16));
    while (16 * longint'(words.size()) < total_bits + 16)
      words.push_back('0);

    for (int f = 0; f < IDLE_FRAMES; f++) begin

      // Build the frame before scrambling
      ident[29:0] = ident[29:0] + 1;
      frame[0] = PSYNC[31:24];
      frame[1] = PSYNC[23:16];
      frame[2] = PSYNC[15:8];
      frame[3] = PSYNC[7:0];
      {frame[4], frame[5], frame[6], frame[7]} = ident;
      frame[8] = (own_onu_id == 8'h7E) ? 8'h7D : 8'h7E;
      frame[9] = 8'h04;
      for (int i = 10; i < 20; i++)
        frame[i] = 8'h00;
      frame[20] = crc8(frame, 8, 12);
      frame[21] = 8'h00;
      for (int i = 22; i < 30; i++)
        frame[i] = 8'h00;
      for (int i = 30; i < FRAME_BYTES; i += 5)
        {frame[i], frame[i + 1], frame[i + 2], frame[i + 3], frame[i + 4]} = 40'hB6AB31E0F0;

      // Scramble, then fill in the BIP
      for (int i = 4; i < FRAME_BYTES; i++)
        frame[i] ^= key[i];
      for (int i = 0; i < 21; i++)
        bip ^= frame[i];
      frame[21] = bip ^ key[21];
      bip = 0;
      for (int i = 22; i < FRAME_BYTES; i++)
        bip ^= frame[i];

      // Lay the frame on the line
      for (int i = 0; i < FRAME_BYTES; i++)
        set_byte(start + 8 * (longint'(f) * FRAME_BYTES + i), frame[i]);
    end
  endfunction

  // Bytes on the line at any bit position, first bit in the MSB
  function automatic logic [7:0] line_byte(input longint position);
    int          index;
    logic [31:0] pair;
    index = int'(position / 16);
    pair = {words[index], (index + 1 < words.size()) ? words[index + 1] : 16'h0000};
    return pair[31 - int'(position % 16) -: 8];
  endfunction

  function automatic void set_byte(input longint position, input logic [7:0] value);
    int          index;
    logic [31:0] pair;
    index = int'(position / 16);
    pair = {words[index], words[index + 1]};
    pair[31 - int'(position % 16) -: 8] = value;
    words[index] = pair[31:16];
    words[index + 1] = pair[15:0];
  endfunction

  // CRC-8 with x^8 + x^2 + x + 1, zero start
  function automatic logic [7:0] crc8(input logic [7:0] data [FRAME_BYTES], input int first, input int count);
    logic [7:0] crc = 0;
    for (int i = first; i < first + count; i++)
      for (int b = 7; b >= 0; b--)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i][b]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic longint reference_edge();
    return first_edge + first_psync_word;
  endfunction

  // Start the stream at the next falling edge
  // A lead word shifts the data by one rx_pclk cycle against the reset release.
  task automatic start(input int lead);
    word_index = -lead;
    running = 1;
  endtask

  always @(posedge rx_pclk)
    edge_count <= edge_count + 1;

  // Drive one word a cycle
  always @(negedge rx_pclk) begin
    if (running) begin
      if (word_index == 0)
        first_edge = edge_count + 1;
      if (word_index >= 0 && word_index < words.size())
        rx_data <= words[word_index];
      else
        rx_data <= '0;
      word_index <= word_index + 1;
    end
  end

endmodule
