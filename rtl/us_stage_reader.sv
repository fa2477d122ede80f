// Staging FIFO read side

module us_stage_reader #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // u_stage port B
  output logic        st_b_men,
  output logic        st_b_ren,
  output logic [7:0]  st_b_addr,
  input  logic [31:0] st_b_dout,

  // Gray pointers
  input  logic [8:0]  stage_wr_gray,
  output logic [8:0]  stage_rd_gray,

  // Header check for the next grant
  input  logic        chk_valid,
  input  logic [7:0]  chk_seq,
  input  logic [15:0] chk_bytes,
  output logic        chk_match,
  output logic        chk_bad,
  output logic [7:0]  chk_ind,

  // Data bytes for the burst
  input  logic [1:0]  take_bytes,
  input  logic        drop_word,
  output logic [7:0]  byte_a,
  output logic [7:0]  byte_b,
  output logic        avail_a,
  output logic        avail_b,
  output logic        word_present,
  output logic        word_last
);

  localparam int QW = $clog2(QUEUE_DEPTH);

  typedef enum logic [2:0] {
    READ_HEADER,
    READ_WAIT,
    READ_HELD,
    READ_DATA,
    READ_SKIP
  } read_state_t;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_HEADER,
    TAG_DATA
  } tag_kind_t;

  read_state_t state;
  logic [8:0]  issue_ptr;
  logic [8:0]  write_gray_seen;
  logic [8:0]  write_binary;
  logic [8:0]  write_ptr;
  logic        stage_ready;
  logic        issue;
  logic [13:0] words_left;
  logic [1:0]  last_index;
  logic        spec_word;
  logic [15:0] spec_bytes;
  logic        spec_issue;
  logic        spec_kill;
  logic        compare_go;
  logic [13:0] words_after;
  logic        go_header;
  logic        go_data;
  logic        issue_header;
  logic        issue_data;
  logic        issue_last;
  logic [1:0]  issue_index;
  logic [8:0]  commit_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  read_ptr_next;

  tag_kind_t   tag_issue;
  logic        tag_issue_last;
  logic [1:0]  tag_issue_index;
  tag_kind_t   tag_data;
  logic        tag_data_last;
  logic [1:0]  tag_data_index;
  logic [31:0] read_data;

  logic [31:0] header;
  logic [31:0] header_word;
  logic        header_here;
  logic [7:0]  seq_diff;
  logic        seq_same;
  logic        seq_older;
  logic        seq_newer;
  logic        bytes_same;
  logic [13:0] words_expected;
  logic [13:0] words_in_header;

  logic [34:0] entry [QUEUE_DEPTH];
  logic [QW-1:0] read_slot;
  logic [QW-1:0] next_slot;
  logic [QW-1:0] write_slot;
  logic [QW:0]   queue_count;
  logic [1:0]    byte_offset;
  logic          push;
  logic [1:0]    pop_words;
  logic [1:0]    next_offset;
  logic [QW:0]   in_flight;
  logic          room;

  logic [31:0] head_data;
  logic [1:0]  head_index;
  logic [7:0]  second_byte;
  logic [1:0]  second_index;

  // Take the write pointer through the synchronizer and out of Gray code
  gtc_sync #(
    .WIDTH(9)
  ) u_write_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(stage_wr_gray),
    .sync_out(write_gray_seen)
  );

  always_comb begin
    write_binary = write_gray_seen;
    for (int i = 1; i < 9; i++) begin
      write_binary = write_binary ^ (write_gray_seen >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (flush) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_binary;
    end
  end

  // Never read the writer's pointer while a flush is in progress
  assign stage_ready = !flush && (write_ptr != issue_ptr);

  // Compare the header, straight from the macro register or held, with the grant due next
  assign header_here     = (state == READ_HELD) || ((state == READ_WAIT) && (tag_data == TAG_HEADER));
  assign header_word     = (state == READ_HELD) ? header : read_data;
  assign seq_diff        = header_word[31:24] - chk_seq;
  assign seq_same        = seq_diff == 8'd0;
  assign seq_older       = seq_diff[7];
  assign seq_newer       = !seq_same && !seq_older;
  assign bytes_same      = header_word[15:0] == chk_bytes;
  assign words_expected  = 14'((17'(chk_bytes) + 17'd3) >> 2);
  assign words_in_header = 14'((17'(header_word[15:0]) + 17'd3) >> 2);

  assign chk_match = header_here && chk_valid && seq_same && bytes_same;
  assign chk_bad   = header_here && chk_valid && ((seq_same && !bytes_same) || seq_newer);
  assign chk_ind   = header_word[23:16];

  // Issue one read or one skipped word a cycle
  assign in_flight = QW'(tag_issue == TAG_DATA) + QW'(tag_data == TAG_DATA);
  assign room      = (queue_count + in_flight) < (QW+1)'(QUEUE_DEPTH);

  // Read the first data word in the cycle after the header, before the header is checked
  // The word is taken back if the header does not match the grant with the same byte count,
  // and the held header is then checked again with nothing read ahead.
  assign spec_issue  = (state == READ_WAIT) && (tag_issue == TAG_HEADER) && chk_valid && (chk_bytes != 16'd0)
                       && stage_ready && room;
  assign spec_kill   = header_here && spec_word && !(chk_match && (spec_bytes == chk_bytes));
  assign compare_go  = header_here && chk_match && !spec_kill;
  assign words_after = words_expected - 14'(spec_word);

  // Go on with the next read in the cycle that the header matches
  assign go_header    = (state == READ_HEADER) || (compare_go && (words_after == '0));
  assign go_data      = (state == READ_DATA) || (compare_go && (words_after != '0));
  assign issue_header = go_header && stage_ready;
  assign issue_data   = go_data && stage_ready && room;
  assign issue        = issue_header || issue_data || spec_issue;

  always_comb begin
    if (state == READ_DATA) begin
      issue_last  = words_left == 14'd1;
      issue_index = last_index;
    end else if (compare_go) begin
      issue_last  = words_after == 14'd1;
      issue_index = chk_bytes[1:0] - 2'd1;
    end else begin
      issue_last  = words_expected == 14'd1;
      issue_index = chk_bytes[1:0] - 2'd1;
    end
    if (!issue_last) begin
      issue_index = 2'd3;
    end
  end

  assign st_b_men  = issue;
  assign st_b_ren  = issue;
  assign st_b_addr = issue_ptr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= READ_HEADER;
      issue_ptr  <= '0;
      words_left <= '0;
      last_index <= '0;
      spec_word  <= 1'b0;
      spec_bytes <= '0;
    end else if (flush) begin
      state      <= READ_HEADER;
      issue_ptr  <= '0;
      words_left <= '0;
      last_index <= '0;
      spec_word  <= 1'b0;
    end else begin
      if (issue) begin
        issue_ptr <= issue_ptr + 9'd1;
      end else if (spec_kill) begin
        issue_ptr <= issue_ptr - 9'd1;
      end
      if (spec_issue) begin
        spec_word  <= 1'b1;
        spec_bytes <= chk_bytes;
      end else if (header_here) begin
        spec_word <= 1'b0;
      end
      case (state)
        READ_HEADER: begin
          if (issue_header) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT, READ_HELD: begin
          if (!header_here) begin
            state <= READ_WAIT;
          end else if (compare_go) begin
            last_index <= chk_bytes[1:0] - 2'd1;
            if (words_after == '0) begin
              state <= issue_header ? READ_WAIT : READ_HEADER;
            end else begin
              words_left <= words_after - 14'(issue_data);
              state      <= (issue_data && (words_after == 14'd1)) ? READ_HEADER : READ_DATA;
            end
          end else if (spec_kill) begin
            state <= READ_HELD;
          end else if (chk_valid && (seq_older || seq_same)) begin
            words_left <= words_in_header;
            state      <= (words_in_header == '0) ? READ_HEADER : READ_SKIP;
          end else begin
            state <= READ_HELD;
          end
        end
        READ_DATA: begin
          if (issue_data) begin
            words_left <= words_left - 14'd1;
            if (words_left == 14'd1) begin
              state <= READ_HEADER;
            end
          end
        end
        default: begin
          if (stage_ready) begin
            issue_ptr  <= issue_ptr + 9'd1;
            words_left <= words_left - 14'd1;
            if (words_left == 14'd1) begin
              state <= READ_HEADER;
            end
          end
        end
      endcase
    end
  end

  // Publish the read pointer after the macro has taken the read
  // A word read ahead of its header check counts only once the header has matched, and
  // the pointer moves by one a cycle, so that a single bit of the Gray code changes.
  assign commit_ptr    = issue_ptr - 9'(spec_word);
  assign read_ptr_next = (read_ptr != commit_ptr) ? read_ptr + 9'd1 : read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr      <= '0;
      stage_rd_gray <= '0;
    end else if (flush) begin
      read_ptr      <= '0;
      stage_rd_gray <= '0;
    end else begin
      read_ptr      <= read_ptr_next;
      stage_rd_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Track each read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_issue       <= TAG_NONE;
      tag_issue_last  <= 1'b0;
      tag_issue_index <= '0;
      tag_data        <= TAG_NONE;
      tag_data_last   <= 1'b0;
      tag_data_index  <= '0;
    end else if (flush) begin
      tag_issue       <= TAG_NONE;
      tag_issue_last  <= 1'b0;
      tag_issue_index <= '0;
      tag_data        <= TAG_NONE;
      tag_data_last   <= 1'b0;
      tag_data_index  <= '0;
    end else begin
      tag_issue       <= !issue ? TAG_NONE : (issue_header ? TAG_HEADER : TAG_DATA);
      tag_issue_last  <= issue_last;
      tag_issue_index <= issue_index;
      tag_data        <= spec_kill ? TAG_NONE : tag_issue;
      tag_data_last   <= tag_issue_last;
      tag_data_index  <= tag_issue_index;
    end
  end

  // Register the read data at the macro with nothing in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= st_b_dout;
    end
  end

  // Hold the header word
  logic header_clk;

  gtc_clk_gate u_header_gate (
    .clk        (clk),
    .enable     (tag_data == TAG_HEADER),
    .test_enable(scan_en),
    .gclk       (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= read_data;
    end
  end

  // Queue the data words of the grants being sent
  assign push       = tag_data == TAG_DATA;
  assign next_slot  = read_slot + QW'(1);

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic entry_clk;

    gtc_clk_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && (write_slot == QW'(slot))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    logic [34:0] word;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {tag_data_last, tag_data_index, read_data};
      end
    end

    assign entry[slot] = word;
  end

  assign {word_last, head_index, head_data} = entry[read_slot];
  assign second_byte  = entry[next_slot][31:24];
  assign second_index = entry[next_slot][33:32];

  // Pick the next two bytes, the second from the next word when the head runs out
  always_comb begin
    case (byte_offset)
      2'd0: begin
        byte_a = head_data[31:24];
        byte_b = head_data[23:16];
      end
      2'd1: begin
        byte_a = head_data[23:16];
        byte_b = head_data[15:8];
      end
      2'd2: begin
        byte_a = head_data[15:8];
        byte_b = head_data[7:0];
      end
      default: begin
        byte_a = head_data[7:0];
        byte_b = second_byte;
      end
    endcase
    if (byte_offset == head_index) begin
      byte_b = second_byte;
    end
  end

  assign avail_a      = queue_count != '0;
  assign avail_b      = (avail_a && (byte_offset < head_index)) || (queue_count > (QW+1)'(1));
  assign word_present = avail_a;

  // Work out how many words the bytes taken this cycle use up
  always_comb begin
    pop_words   = 2'd0;
    next_offset = byte_offset;
    if (drop_word) begin
      pop_words   = 2'd1;
      next_offset = 2'd0;
    end else if (take_bytes == 2'd1) begin
      if (byte_offset == head_index) begin
        pop_words   = 2'd1;
        next_offset = 2'd0;
      end else begin
        next_offset = byte_offset + 2'd1;
      end
    end else if (take_bytes == 2'd2) begin
      if (head_index - byte_offset >= 2'd2) begin
        next_offset = byte_offset + 2'd2;
      end else if (head_index - byte_offset == 2'd1) begin
        pop_words   = 2'd1;
        next_offset = 2'd0;
      end else if (second_index == 2'd0) begin
        pop_words   = 2'd2;
        next_offset = 2'd0;
      end else begin
        pop_words   = 2'd1;
        next_offset = 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot   <= '0;
      write_slot  <= '0;
      queue_count <= '0;
      byte_offset <= '0;
    end else if (flush) begin
      read_slot   <= '0;
      write_slot  <= '0;
      queue_count <= '0;
      byte_offset <= '0;
    end else begin
      read_slot   <= read_slot + QW'(pop_words);
      write_slot  <= write_slot + QW'(push);
      queue_count <= queue_count + (QW+1)'(push) - (QW+1)'(pop_words);
      byte_offset <= next_offset;
    end
  end

  // Check the queue bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= (QW+1)'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) ((take_bytes != 2'd0) || drop_word) |-> avail_a);
  assert property (@(posedge clk) disable iff (!rst_n) (take_bytes == 2'd2) |-> avail_b);

endmodule
