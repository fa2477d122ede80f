// Reassembly frame reader

module ds_reassembly_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Finished frames
  input  logic         push,
  input  logic [11:0]  push_port,
  input  logic [11:0]  push_length,
  input  logic [4:0]   push_first,
  output logic [3:0]   queue_used,

  // Page chain
  output logic [4:0]   lookup_page,
  input  logic [4:0]   lookup_next,

  // Buffer reads
  output logic         read_valid,
  output logic [9:0]   read_addr,
  input  logic         read_grant,
  input  logic [127:0] dout_q,

  // Pages of a frame that has been read
  output logic         free_valid,
  output logic [4:0]   free_head,
  output logic [4:0]   free_tail,
  output logic [4:0]   free_count,
  input  logic         free_grant,

  // Frames to east_tx
  output logic         ra_valid,
  input  logic         ra_ready,
  output logic [31:0]  ra_data,
  output logic         ra_last
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SLOTS       = 8;
  localparam int SW          = $clog2(SLOTS);

  // Frame queue
  logic [28:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [28:0] head_entry;
  logic [11:0] head_length;
  logic [12:0] head_words;
  logic        start;

  // Read engine
  logic        busy;
  logic [4:0]  page;
  logic [4:0]  word;
  logic [9:0]  reads_left;
  logic [4:0]  first_page;
  logic [4:0]  page_count;
  logic        single_last;
  logic        final_read;
  logic        issue;

  // Output slots
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_two;
  logic [SLOTS-1:0] slot_last;
  logic [63:0]      slot_data [SLOTS];
  logic [SW-1:0]    slot_head;
  logic [SW-1:0]    slot_tail;
  logic [SW:0]      slot_used;
  logic             slot_space;
  logic             slot_pair;
  logic [SW-1:0]    header_slot;
  logic             half;
  logic             slot_pop;

  // Reads in flight: issue, macro access, output register
  logic [2:0]  flight_valid;
  logic [SW-1:0] flight_slot [3];
  logic [2:0]  flight_macro;
  logic [2:0]  flight_two;
  logic [2:0]  flight_last;
  logic [63:0] return_data;

  // Queue finished frames
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [28:0] entry_q;

    gtc_clk_gate u_gate (
      .clk        (clk),
      .enable     (push & (queue_tail == 3'(entry))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= 29'd0;
      end else begin
        entry_q <= {push_port, push_length, push_first};
      end
    end

    assign queue_entry[entry] = entry_q;
  end

  assign head_entry  = queue_entry[queue_head];
  assign head_length = head_entry[16:5];
  assign head_words  = (13'(head_length) + 13'd3) >> 2;

  // Start a frame with its header, then read it two words at a time
  // The next frame may start in the cycle of the last read, so that frames of one
  // buffer word keep pace with the line (one every 2.3 cycles at 1 byte each).
  assign slot_space  = (slot_used != (SW+1)'(SLOTS));
  assign slot_pair   = (slot_used < (SW+1)'(SLOTS - 1));
  assign final_read  = (reads_left == 10'd1);
  assign read_valid  = busy & slot_space & ~(final_read & free_valid & ~free_grant);
  assign read_addr   = {page, word};
  assign issue       = read_valid & read_grant;
  assign start       = (queue_used != 4'd0) & ((~busy & slot_space) | (issue & final_read & slot_pair));
  assign header_slot = slot_tail + SW'(issue);
  assign lookup_page = page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_used  <= 4'd0;
      busy        <= 1'b0;
      page        <= 5'd0;
      word        <= 5'd0;
      reads_left  <= 10'd0;
      first_page  <= 5'd0;
      page_count  <= 5'd0;
      single_last <= 1'b0;
      free_valid  <= 1'b0;
      free_head   <= 5'd0;
      free_tail   <= 5'd0;
      free_count  <= 5'd0;
    end else begin
      queue_tail <= queue_tail + 3'(push);
      queue_head <= queue_head + 3'(start);
      queue_used <= queue_used + 4'(push) - 4'(start);

      if (free_grant) begin
        free_valid <= 1'b0;
      end

      if (issue & final_read) begin
        free_valid <= 1'b1;
        free_head  <= first_page;
        free_tail  <= page;
        free_count <= page_count;
      end

      if (start) begin
        busy        <= 1'b1;
        page        <= head_entry[4:0];
        first_page  <= head_entry[4:0];
        word        <= 5'd0;
        page_count  <= 5'd1;
        reads_left  <= 10'((head_words + 13'd1) >> 1);
        single_last <= head_words[0];
      end else if (issue) begin
        word       <= word + 5'd1;
        reads_left <= reads_left - 10'd1;
        if ((word == 5'd31) & ~final_read) begin
          page       <= lookup_next;
          page_count <= page_count + 5'd1;
        end
        if (final_read) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Track reads to the output slot each one fills
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 3'd0;
      flight_macro <= 3'd0;
      flight_two   <= 3'd0;
      flight_last  <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        flight_slot[stage] <= '0;
      end
    end else begin
      flight_valid   <= {flight_valid[1:0], issue};
      flight_macro   <= {flight_macro[1:0], word[0]};
      flight_two     <= {flight_two[1:0], ~(final_read & single_last)};
      flight_last    <= {flight_last[1:0], final_read};
      flight_slot[0] <= slot_tail;
      flight_slot[1] <= flight_slot[0];
      flight_slot[2] <= flight_slot[1];
    end
  end

  assign return_data = flight_macro[2] ? dout_q[127:64] : dout_q[63:0];

  // Fill the slots in the order they were reserved
  assign slot_pop = ra_valid & ra_ready & (~slot_two[slot_head] | half);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic        header_fill;
    logic        return_fill;
    logic [63:0] data_q;

    assign header_fill = start & (header_slot == SW'(slot));
    assign return_fill = flight_valid[2] & (flight_slot[2] == SW'(slot));

    gtc_clk_gate u_gate (
      .clk        (clk),
      .enable     (header_fill | return_fill),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= 64'd0;
      end else if (header_fill) begin
        data_q <= {4'h1, head_entry[28:17], 4'h0, head_length, 32'd0};
      end else begin
        data_q <= return_data;
      end
    end

    assign slot_data[slot] = data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_filled[slot] <= 1'b0;
        slot_two[slot]    <= 1'b0;
        slot_last[slot]   <= 1'b0;
      end else if (header_fill) begin
        slot_filled[slot] <= 1'b1;
        slot_two[slot]    <= 1'b0;
        slot_last[slot]   <= 1'b0;
      end else if (return_fill) begin
        slot_filled[slot] <= 1'b1;
        slot_two[slot]    <= flight_two[2];
        slot_last[slot]   <= flight_last[2];
      end else if (slot_pop & (slot_head == SW'(slot))) begin
        slot_filled[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_used <= '0;
      half      <= 1'b0;
    end else begin
      slot_tail <= slot_tail + SW'(start) + SW'(issue);
      slot_head <= slot_head + SW'(slot_pop);
      slot_used <= slot_used + (SW+1)'(start) + (SW+1)'(issue) - (SW+1)'(slot_pop);
      if (ra_valid & ra_ready) begin
        half <= slot_two[slot_head] & ~half;
      end
    end
  end

  // Send the head slot a word at a time
  assign ra_valid = slot_filled[slot_head];
  assign ra_data  = half ? slot_data[slot_head][31:0] : slot_data[slot_head][63:32];
  assign ra_last  = slot_last[slot_head] & (~slot_two[slot_head] | half);

endmodule
