// Upstream grant queue

module us_grant #(
  parameter int NUM_TCONT = 16
) (
  input  logic        clk_ln,
  input  logic        rst_ln_n,
  input  logic        scan_en,
  input  logic        up_flush_ln,

  // Preamble length and frame counter, for the overlap check
  input  logic [4:0]  sh_pre_len,
  input  logic [2:0]  cur_frame,
  input  logic [18:0] cur_time,

  // Grants from the bandwidth map
  input  logic        gr_valid,
  input  logic [4:0]  gr_tcont,
  input  logic [2:0]  gr_frame,
  input  logic [18:0] gr_time,
  input  logic [15:0] gr_len,
  input  logic        gr_ploam,
  input  logic        gr_fec,
  input  logic [1:0]  gr_dbru,
  input  logic        gr_first,

  // Grant record FIFO write side
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [33:0] rec_data,

  // Head grant for the burst builder
  output logic        hd_valid,
  input  logic        hd_ready,
  output logic [7:0]  hd_seq,
  output logic [2:0]  hd_frame,
  output logic [18:0] hd_time,
  output logic [15:0] hd_len,
  output logic        hd_fec,
  output logic        hd_first,
  output logic [4:0]  hd_tcont,
  output logic        hd_ploam,
  output logic [1:0]  hd_dbru,

  // Grants dropped on arrival
  output logic        gq_drop,
  output logic [7:0]  gq_drop_seq
);

  localparam int DEPTH = 4 * NUM_TCONT;
  localparam int PW    = $clog2(DEPTH);

  localparam logic [PW-1:0] LAST_SLOT = PW'(DEPTH - 1);
  localparam logic [PW:0]   FULL      = (PW+1)'(DEPTH);

  logic [47:0]   entry [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] forward_ptr;
  logic [PW-1:0] head_ptr;
  logic [PW:0]   stored;
  logic [PW:0]   to_forward;
  logic [PW:0]   to_head;
  logic [7:0]    seq_next;
  logic [7:0]    forward_seq;
  logic [7:0]    head_seq;
  logic [7:0]    read_seq;
  logic          accept;
  logic          write;
  logic          keep_ok;

  logic [2:0]    end_frame;
  logic [18:0]   end_time;
  logic          end_live;
  logic          drop_burst;
  logic [20:0]   end_sum;
  logic          end_wraps;
  logic [19:0]   lead;
  logic [2:0]    overlap_frames;
  logic [19:0]   overlap_time;
  logic [20:0]   overlap_next;
  logic          overlap_ahead;
  logic          overlap;
  logic [2:0]    passed_frames;
  logic [19:0]   passed_time;
  logic          passed;

  logic          read_go;
  logic          read_for_head;
  logic [PW-1:0] read_slot;
  logic [47:0]   read_entry;
  logic          forward_wanted;
  logic          head_wanted;
  logic          issue_forward;
  logic          issue_head;
  logic          prefer_head;
  logic          record_clk;
  logic          head_clk;

  // Drop a burst that would begin before the last kept grant ends
  // The drop is made here, before the record reaches us_payload, because the words of
  // such a grant, written and then discarded behind the running burst, could hold up
  // the next grant's header until that grant had passed. The burst begins
  // 16 (PRE_LEN + 6) bit times ahead of its grant.
  assign lead           = {11'd0, sh_pre_len, 4'd0} + 20'd96;
  assign overlap_frames = gr_frame - end_frame;
  assign overlap_time   = {1'b0, gr_time} - {1'b0, end_time};
  assign overlap_next   = {overlap_time[19], overlap_time} + 21'd311040;

  always_comb begin
    case (overlap_frames)
      3'd0:    overlap_ahead = overlap_time[19] || (overlap_time < lead);
      3'd1:    overlap_ahead = overlap_next < {1'b0, lead};
      3'd2,
      3'd3:    overlap_ahead = 1'b0;
      default: overlap_ahead = 1'b1;
    endcase
  end

  assign overlap = overlap_ahead && end_live;

  // Keep a first grant that overlaps nothing and a grant that continues a kept burst
  assign keep_ok = gr_first ? !overlap : !drop_burst;

  // Number the grants that are kept, so that the numbers in the queue run on without gaps
  assign accept = gr_valid && !up_flush_ln;
  assign write  = accept && (stored != FULL) && keep_ok;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      seq_next    <= '0;
      gq_drop     <= 1'b0;
      gq_drop_seq <= '0;
    end else begin
      if (write) begin
        seq_next <= seq_next + 8'd1;
      end
      gq_drop     <= gr_valid && !write;
      gq_drop_seq <= seq_next;
    end
  end

  // End of each kept grant, 16 bit times a byte after its due time
  assign end_sum   = {2'b0, gr_time} + {1'b0, gr_len, 4'd0};
  assign end_wraps = end_sum >= 21'd311040;

  // The last kept grant stays live until the counter reaches its end
  assign passed_frames = cur_frame - end_frame;
  assign passed_time   = {1'b0, cur_time} - {1'b0, end_time};
  assign passed        = !passed_frames[2] && !((passed_frames == 3'd0) && passed_time[19]);

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      end_frame  <= '0;
      end_time   <= '0;
      end_live   <= 1'b0;
      drop_burst <= 1'b0;
    end else begin
      if (write) begin
        end_frame <= gr_frame + 3'(end_wraps);
        end_time  <= end_wraps ? 19'(end_sum - 21'd311040) : end_sum[18:0];
      end
      if (up_flush_ln) begin
        end_live <= 1'b0;
      end else if (write) begin
        end_live <= 1'b1;
      end else if (passed) begin
        end_live <= 1'b0;
      end
      if (gr_valid) begin
        drop_burst <= gr_first ? !write : (drop_burst || !write);
      end
    end
  end

  // Write each grant into its own gated entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [47:0] fields;

    gtc_clk_gate u_gate (
      .clk        (clk_ln),
      .enable     (write && (write_ptr == PW'(slot))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    // Leave the array out of reset, because no output reads an entry before it is written
    always_ff @(posedge entry_clk) begin
      fields <= {gr_tcont, gr_frame, gr_time, gr_len, gr_ploam, gr_fec, gr_dbru, gr_first};
    end

    assign entry[slot] = fields;
  end

  // Share one read port between the record FIFO and the head
  assign forward_wanted = (to_forward != '0) && !rec_valid && !(read_go && !read_for_head);
  assign head_wanted    = (to_head != '0) && !hd_valid && !(read_go && read_for_head);
  assign issue_head     = head_wanted && (prefer_head || !forward_wanted);
  assign issue_forward  = forward_wanted && !issue_head;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      write_ptr     <= '0;
      forward_ptr   <= '0;
      head_ptr      <= '0;
      stored        <= '0;
      to_forward    <= '0;
      to_head       <= '0;
      read_go       <= 1'b0;
      read_for_head <= 1'b0;
      read_slot     <= '0;
      read_seq      <= '0;
      forward_seq   <= '0;
      head_seq      <= '0;
      prefer_head   <= 1'b0;
    end else if (up_flush_ln) begin
      forward_seq   <= seq_next;
      head_seq      <= seq_next;
      write_ptr     <= '0;
      forward_ptr   <= '0;
      head_ptr      <= '0;
      stored        <= '0;
      to_forward    <= '0;
      to_head       <= '0;
      read_go       <= 1'b0;
      read_for_head <= 1'b0;
      prefer_head   <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + PW'(1);
      end
      if (issue_forward) begin
        forward_ptr <= (forward_ptr == LAST_SLOT) ? '0 : forward_ptr + PW'(1);
        forward_seq <= forward_seq + 8'd1;
      end
      if (issue_head) begin
        head_ptr <= (head_ptr == LAST_SLOT) ? '0 : head_ptr + PW'(1);
        head_seq <= head_seq + 8'd1;
      end
      stored      <= stored + (PW+1)'(write) - (PW+1)'(issue_head);
      to_forward  <= to_forward + (PW+1)'(write) - (PW+1)'(issue_forward);
      to_head     <= to_head + (PW+1)'(issue_forward) - (PW+1)'(issue_head);
      read_go       <= issue_forward || issue_head;
      read_for_head <= issue_head;
      read_slot     <= issue_head ? head_ptr : forward_ptr;
      read_seq      <= issue_head ? head_seq : forward_seq;
      if (issue_forward || issue_head) begin
        prefer_head <= issue_forward;
      end
    end
  end

  assign read_entry = entry[read_slot];

  // Record FIFO output
  gtc_clk_gate u_record_gate (
    .clk        (clk_ln),
    .enable     (read_go && !read_for_head),
    .test_enable(scan_en),
    .gclk       (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= {read_seq, read_entry[47:43], read_entry[20:0]};
    end
  end

  // Head output
  gtc_clk_gate u_head_gate (
    .clk        (clk_ln),
    .enable     (read_go && read_for_head),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      hd_seq   <= '0;
      hd_frame <= '0;
      hd_time  <= '0;
      hd_len   <= '0;
      hd_fec   <= 1'b0;
      hd_first <= 1'b0;
      hd_tcont <= '0;
      hd_ploam <= 1'b0;
      hd_dbru  <= '0;
    end else begin
      hd_seq   <= read_seq;
      hd_frame <= read_entry[42:40];
      hd_time  <= read_entry[39:21];
      hd_len   <= read_entry[20:5];
      hd_fec   <= read_entry[3];
      hd_first <= read_entry[0];
      hd_tcont <= read_entry[47:43];
      hd_ploam <= read_entry[4];
      hd_dbru  <= read_entry[2:1];
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      rec_valid <= 1'b0;
      hd_valid  <= 1'b0;
    end else if (up_flush_ln) begin
      rec_valid <= 1'b0;
      hd_valid  <= 1'b0;
    end else begin
      if (read_go && !read_for_head) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (read_go && read_for_head) begin
        hd_valid <= 1'b1;
      end else if (hd_ready) begin
        hd_valid <= 1'b0;
      end
    end
  end

endmodule
