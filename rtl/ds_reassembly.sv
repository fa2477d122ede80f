// Downstream frame reassembly

module ds_reassembly (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ln_reset_core,
  input  logic         scan_en,

  // Stream from ds_cdc
  input  logic         dn_valid,
  input  logic [1:0]   dn_kind,
  input  logic [31:0]  dn_data,

  // Reassembly macros u_reasm0..1
  output logic [1:0]   r_men,
  output logic [1:0]   r_wen,
  output logic [1:0]   r_ren,
  output logic [17:0]  r_addr,
  output logic [127:0] r_din,
  input  logic [127:0] r_dout,

  // Frames to east_tx
  output logic         ra_valid,
  input  logic         ra_ready,
  output logic [31:0]  ra_data,
  output logic         ra_last,
  output logic [1:0]   ra_drop
);

  localparam int NUM_CONTEXTS = 4;
  localparam int QUEUE_DEPTH  = 8;

  // Working fragment
  logic        cur_active;
  logic        cur_drop;
  logic [11:0] cur_port;
  logic        cur_end;
  logic [11:0] cur_left;
  logic        cur_left_short;
  logic        cur_has_context;
  logic [1:0]  cur_context;
  logic [4:0]  cur_first;
  logic [4:0]  cur_page;
  logic [4:0]  cur_word;
  logic [4:0]  cur_pages;
  logic [11:0] cur_length;
  logic        cur_length_high;
  logic [2:0]  cur_pack;

  logic        next_active;
  logic        next_drop;
  logic [11:0] next_port;
  logic        next_end;
  logic [11:0] next_left;
  logic        next_has_context;
  logic [1:0]  next_context;
  logic [4:0]  next_first;
  logic [4:0]  next_page;
  logic [4:0]  next_word;
  logic [4:0]  next_pages;
  logic [11:0] next_length;
  logic [2:0]  next_pack;

  // Contexts of parked frames
  logic [NUM_CONTEXTS-1:0] context_valid;
  logic [NUM_CONTEXTS-1:0] context_drop;
  logic [11:0]             context_port   [NUM_CONTEXTS];
  logic [4:0]              context_first  [NUM_CONTEXTS];
  logic [4:0]              context_page   [NUM_CONTEXTS];
  logic [4:0]              context_word   [NUM_CONTEXTS];
  logic [4:0]              context_pages  [NUM_CONTEXTS];
  logic [11:0]             context_length [NUM_CONTEXTS];
  logic [2:0]              context_pack   [NUM_CONTEXTS];
  logic [1:0]              context_age    [NUM_CONTEXTS];
  logic [55:0]             context_data   [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] context_parked;
  logic [NUM_CONTEXTS-1:0] context_stale;
  logic                    cur_stale;
  logic [NUM_CONTEXTS-1:0] context_hit;
  logic [NUM_CONTEXTS-1:0] context_alloc;
  logic [NUM_CONTEXTS-1:0] context_free;
  logic                    park;
  logic                    park_drop;
  logic [1:0]              hit_index;
  logic [1:0]              free_index;
  logic [1:0]              purge_index;
  logic                    purge_found;
  logic [13:0]             age_prescale;
  logic                    age_tick;

  // Header and payload fields
  logic        in_head;
  logic        in_payload;
  logic [11:0] head_length;
  logic [11:0] head_port;
  logic        head_end;
  logic [2:0]  take;
  logic        fragment_done;
  logic        frame_end;
  logic [11:0] length_sum;
  logic        too_long;
  logic [3:0]  pack_total;
  logic        word_full;
  logic        write1;
  logic        write2;
  logic        alloc_first;
  logic        alloc_second;
  logic        queue_full;
  logic [4:0]  page1;
  logic [4:0]  page2;
  logic [4:0]  word2;

  // Page lists
  logic        alloc;
  logic [4:0]  alloc_page;
  logic        pages_empty;
  logic        splice;
  logic [4:0]  splice_head;
  logic [4:0]  splice_tail;
  logic [4:0]  splice_count;
  logic        own_splice;
  logic        own_splice_q;
  logic [4:0]  own_head_q;
  logic [4:0]  own_tail_q;
  logic [4:0]  own_count_q;
  logic [4:0]  own_head;
  logic [4:0]  own_tail;
  logic [4:0]  own_count;
  logic [4:0]  lookup_page;
  logic [4:0]  lookup_next;
  logic [1:0]  drop_count;

  // Data stage
  logic        next_data_new;
  logic        next_data_restore;
  logic        next_data_merge;
  logic        next_data_park;
  logic        next_data_write1;
  logic        next_data_write2;
  logic        data_new;
  logic        data_restore;
  logic        data_merge;
  logic        data_park;
  logic        data_end;
  logic        data_full;
  logic [1:0]  data_context;
  logic [31:0] data_word;
  logic [2:0]  data_take;
  logic [2:0]  data_shift;
  logic        data_write1;
  logic        data_write2;
  logic [9:0]  data_addr1;
  logic [9:0]  data_addr2;
  logic        data_push;
  logic [11:0] data_push_port;
  logic [11:0] data_push_length;
  logic [4:0]  data_push_first;
  logic [63:0] pack;
  logic        pack_clk;
  logic [63:0] pack_next;
  logic [31:0] masked_word;
  logic [95:0] window;
  logic [63:0] remainder;

  // Buffer ports
  logic [3:0]   queue_used;
  logic         read_valid;
  logic [9:0]   read_addr;
  logic         read_grant;
  logic [1:0]   macro_write;
  logic [127:0] dout_q;
  logic         free_valid;
  logic [4:0]   free_head;
  logic [4:0]   free_tail;
  logic [4:0]   free_count;

  assign in_head     = dn_valid & (dn_kind == 2'd0);
  assign in_payload  = dn_valid & (dn_kind == 2'd1);
  assign head_length = dn_data[27:16];
  assign head_port   = dn_data[15:4];
  assign head_end    = dn_data[0];

  // Look up the Port-ID among the contexts
  always_comb begin
    hit_index  = 2'd0;
    free_index = 2'd0;
    for (int k = NUM_CONTEXTS - 1; k >= 0; k--) begin
      context_parked[k] = context_valid[k] & ~(cur_active & cur_has_context & (cur_context == 2'(k)));
      context_hit[k]    = context_valid[k] & (context_port[k] == head_port)
                        & ~(cur_active & cur_has_context & (cur_context == 2'(k)));
      if (context_hit[k]) begin
        hit_index = 2'(k);
      end
      if (~context_valid[k]) begin
        free_index = 2'(k);
      end
    end
  end

  always_comb begin
    purge_index = 2'd0;
    purge_found = 1'b0;
    for (int k = NUM_CONTEXTS - 1; k >= 0; k--) begin
      if (context_parked[k] & (context_stale[k] | (context_age[k] == 2'd3))) begin
        purge_index = 2'(k);
        purge_found = 1'b1;
      end
    end
  end

  // Size the payload word from the PLI alone: every payload word but the
  // last of its fragment carries four bytes, so the byte count of the word
  // is not needed and stays off this path.
  assign fragment_done = cur_left_short;
  assign take          = fragment_done ? cur_left[2:0] : 3'd4;
  assign frame_end     = fragment_done & cur_end;
  assign length_sum    = cur_length + 12'(take);
  assign too_long      = cur_length_high & (({1'b0, cur_length[1:0]} + take) > 3'd3);
  assign pack_total    = {1'b0, cur_pack} + {1'b0, take};
  assign word_full     = pack_total[3];
  assign write1        = word_full | frame_end;
  assign write2        = frame_end & (pack_total > 4'd8);
  assign alloc_first   = write1 & (cur_word == 5'd0);
  assign alloc_second  = write2 & (cur_word == 5'd31);
  assign queue_full    = ({1'b0, queue_used} + 5'(data_push)) >= 5'(QUEUE_DEPTH);
  assign page1         = alloc_first ? alloc_page : cur_page;
  assign page2         = alloc_second ? alloc_page : page1;
  assign word2         = cur_word + 5'd1;

  // Decide each word of the stream
  always_comb begin
    next_active      = cur_active;
    next_drop        = cur_drop;
    next_port        = cur_port;
    next_end         = cur_end;
    next_left        = cur_left;
    next_has_context = cur_has_context;
    next_context     = cur_context;
    next_first       = cur_first;
    next_page        = cur_page;
    next_word        = cur_word;
    next_pages       = cur_pages;
    next_length      = cur_length;
    next_pack        = cur_pack;

    context_alloc = '0;
    context_free  = '0;
    park          = 1'b0;
    park_drop     = 1'b0;
    alloc         = 1'b0;
    own_splice    = 1'b0;
    own_head      = cur_first;
    own_tail      = cur_page;
    own_count     = cur_pages;
    drop_count    = 2'd0;

    next_data_new     = 1'b0;
    next_data_restore = 1'b0;
    next_data_merge   = 1'b0;
    next_data_park    = 1'b0;
    next_data_write1  = 1'b0;
    next_data_write2  = 1'b0;

    if (in_head) begin
      // Drop a frame whose fragment was cut short
      if (cur_active) begin
        if (~cur_drop) begin
          drop_count = 2'd1;
          own_splice = (cur_pages != 5'd0);
        end
        if (cur_has_context) begin
          context_free[cur_context] = 1'b1;
        end
        next_active = 1'b0;
      end

      // Resume a parked frame, or open a new one
      if (head_length != 12'd0) begin
        next_active = 1'b1;
        next_port   = head_port;
        next_end    = head_end;
        next_left   = head_length;
        if (context_hit != '0) begin
          next_drop        = context_drop[hit_index];
          next_has_context = 1'b1;
          next_context     = hit_index;
          next_first       = context_first[hit_index];
          next_page        = context_page[hit_index];
          next_word        = context_word[hit_index];
          next_pages       = context_pages[hit_index];
          next_length      = context_length[hit_index];
          next_pack        = context_pack[hit_index];
          next_data_restore     = 1'b1;
        end else begin
          next_drop        = 1'b0;
          next_has_context = 1'b0;
          next_first       = 5'd0;
          next_page        = 5'd0;
          next_word        = 5'd0;
          next_pages       = 5'd0;
          next_length      = 12'd0;
          next_pack        = 3'd0;
          next_data_new         = 1'b1;
          if (~head_end & (context_valid != '1)) begin
            context_alloc[free_index] = 1'b1;
            next_has_context          = 1'b1;
            next_context              = free_index;
          end else if (~head_end) begin
            next_drop  = 1'b1;
            drop_count = drop_count + 2'd1;
          end
        end
      end
    end else if (in_payload & cur_active) begin
      next_left = cur_left - 12'(take);
      if (fragment_done) begin
        next_active = 1'b0;
      end

      if (cur_drop) begin
        // Discard, keeping the context until the last fragment
        if (frame_end & cur_has_context) begin
          context_free[cur_context] = 1'b1;
        end else if (fragment_done & cur_has_context) begin
          park      = 1'b1;
          park_drop = 1'b1;
        end
      end else if (too_long | (frame_end & queue_full) | ((alloc_first | alloc_second) & pages_empty)) begin
        // Drop a frame that is too long or finds no room
        drop_count = 2'd1;
        own_splice = (cur_pages != 5'd0);
        next_drop  = 1'b1;
        next_pages = 5'd0;
        if (frame_end & cur_has_context) begin
          context_free[cur_context] = 1'b1;
        end else if (fragment_done & cur_has_context) begin
          park      = 1'b1;
          park_drop = 1'b1;
        end
      end else begin
        // Pack the bytes and write each full word
        alloc       = alloc_first | alloc_second;
        next_word   = cur_word + 5'(write1) + 5'(write2);
        next_page   = alloc ? alloc_page : cur_page;
        next_first  = (alloc & (cur_pages == 5'd0)) ? alloc_page : cur_first;
        next_pages  = cur_pages + 5'(alloc);
        next_length = length_sum;
        next_pack   = frame_end ? 3'd0 : pack_total[2:0];
        next_data_merge  = 1'b1;
        next_data_write1 = write1;
        next_data_write2 = write2;
        if (frame_end & cur_has_context) begin
          context_free[cur_context] = 1'b1;
        end else if (fragment_done & ~cur_end) begin
          park      = 1'b1;
          next_data_park = 1'b1;
        end
      end
    end else if (~dn_valid) begin
      // Purge frames left behind by a line reset or an expired context
      if (cur_stale & cur_active) begin
        next_active = 1'b0;
        if (~cur_drop) begin
          drop_count = 2'd1;
          own_splice = (cur_pages != 5'd0);
        end
        if (cur_has_context) begin
          context_free[cur_context] = 1'b1;
        end
      end else if (purge_found) begin
        context_free[purge_index] = 1'b1;
        own_head  = context_first[purge_index];
        own_tail  = context_page[purge_index];
        own_count = context_pages[purge_index];
        if (~context_drop[purge_index]) begin
          drop_count = 2'd1;
          own_splice = (context_pages[purge_index] != 5'd0);
        end
      end
    end
  end

  // Register the working fragment
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cur_active      <= 1'b0;
      cur_drop        <= 1'b0;
      cur_port        <= 12'd0;
      cur_end         <= 1'b0;
      cur_left        <= 12'd0;
      cur_left_short  <= 1'b0;
      cur_has_context <= 1'b0;
      cur_context     <= 2'd0;
      cur_first       <= 5'd0;
      cur_page        <= 5'd0;
      cur_word        <= 5'd0;
      cur_pages       <= 5'd0;
      cur_length      <= 12'd0;
      cur_length_high <= 1'b0;
      cur_pack        <= 3'd0;
      ra_drop         <= 2'd0;
    end else begin
      cur_active      <= next_active;
      cur_drop        <= next_drop;
      cur_port        <= next_port;
      cur_end         <= next_end;
      cur_left        <= next_left;
      cur_left_short  <= (next_left[11:3] == 9'd0) & (next_left[2:0] <= 3'd4);
      cur_has_context <= next_has_context;
      cur_context     <= next_context;
      cur_first       <= next_first;
      cur_page        <= next_page;
      cur_word        <= next_word;
      cur_pages       <= next_pages;
      cur_length      <= next_length;
      cur_length_high <= (next_length >= 12'd4092);
      cur_pack        <= next_pack;
      ra_drop         <= drop_count;
    end
  end

  // Age parked contexts in steps of 16,384 core cycles
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      age_prescale <= 14'd0;
      age_tick     <= 1'b0;
    end else begin
      age_prescale <= age_prescale + 14'd1;
      age_tick     <= (age_prescale == 14'h3FFF);
    end
  end

  // Mark what was open during a line reset until it is purged
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      context_stale <= '0;
      cur_stale     <= 1'b0;
    end else begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        if (ln_reset_core & context_valid[k]) begin
          context_stale[k] <= 1'b1;
        end else if (context_free[k] | context_alloc[k]) begin
          context_stale[k] <= 1'b0;
        end
      end
      if (ln_reset_core & cur_active) begin
        cur_stale <= 1'b1;
      end else if (~next_active | in_head) begin
        cur_stale <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < NUM_CONTEXTS; k++) begin : g_context
    logic        data_clk;
    logic [55:0] data_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        context_valid[k]  <= 1'b0;
        context_drop[k]   <= 1'b0;
        context_port[k]   <= 12'd0;
        context_first[k]  <= 5'd0;
        context_page[k]   <= 5'd0;
        context_word[k]   <= 5'd0;
        context_pages[k]  <= 5'd0;
        context_length[k] <= 12'd0;
        context_pack[k]   <= 3'd0;
        context_age[k]    <= 2'd0;
      end else if (context_free[k]) begin
        context_valid[k] <= 1'b0;
      end else if (context_alloc[k]) begin
        context_valid[k] <= 1'b1;
        context_drop[k]  <= 1'b0;
        context_port[k]  <= head_port;
        context_age[k]   <= 2'd0;
      end else if (park & (cur_context == 2'(k))) begin
        context_drop[k]   <= park_drop;
        context_first[k]  <= next_first;
        context_page[k]   <= next_page;
        context_word[k]   <= next_word;
        context_pages[k]  <= park_drop ? 5'd0 : next_pages;
        context_length[k] <= next_length;
        context_pack[k]   <= next_pack;
        context_age[k]    <= 2'd0;
      end else if (age_tick & context_parked[k] & (context_age[k] != 2'd3)) begin
        context_age[k] <= context_age[k] + 2'd1;
      end
    end

    // Keep the parked frame's partial word
    gtc_clk_gate u_gate (
      .clk        (clk_core),
      .enable     (data_park & (data_context == 2'(k))),
      .test_enable(scan_en),
      .gclk       (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        data_q <= 56'd0;
      end else begin
        data_q <= pack_next[63:8];
      end
    end

    assign context_data[k] = data_q;
  end

  // Return pages one cycle later: the stream's own drops first, then the reader
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      own_splice_q <= 1'b0;
      own_head_q   <= 5'd0;
      own_tail_q   <= 5'd0;
      own_count_q  <= 5'd0;
    end else begin
      own_splice_q <= own_splice;
      own_head_q   <= own_head;
      own_tail_q   <= own_tail;
      own_count_q  <= own_count;
    end
  end

  assign splice       = own_splice_q | free_valid;
  assign splice_head  = own_splice_q ? own_head_q : free_head;
  assign splice_tail  = own_splice_q ? own_tail_q : free_tail;
  assign splice_count = own_splice_q ? own_count_q : free_count;

  ds_reassembly_pages u_pages (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .alloc         (alloc),
    .alloc_chain   (cur_pages != 5'd0),
    .alloc_previous(cur_page),
    .alloc_page    (alloc_page),
    .empty         (pages_empty),
    .splice        (splice),
    .splice_head   (splice_head),
    .splice_tail   (splice_tail),
    .splice_count  (splice_count),
    .lookup_page   (lookup_page),
    .lookup_next   (lookup_next)
  );

  // Hand the data work to the next stage
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_new         <= 1'b0;
      data_restore     <= 1'b0;
      data_merge       <= 1'b0;
      data_park        <= 1'b0;
      data_end         <= 1'b0;
      data_full        <= 1'b0;
      data_context     <= 2'd0;
      data_word        <= 32'd0;
      data_take        <= 3'd0;
      data_shift       <= 3'd0;
      data_write1      <= 1'b0;
      data_write2      <= 1'b0;
      data_addr1       <= 10'd0;
      data_addr2       <= 10'd0;
      data_push        <= 1'b0;
      data_push_port   <= 12'd0;
      data_push_length <= 12'd0;
      data_push_first  <= 5'd0;
    end else begin
      data_new         <= next_data_new;
      data_restore     <= next_data_restore;
      data_merge       <= next_data_merge;
      data_park        <= next_data_park;
      data_end         <= frame_end;
      data_full        <= word_full;
      data_context     <= in_head ? hit_index : cur_context;
      data_word        <= dn_data;
      data_take        <= take;
      data_shift       <= cur_pack;
      data_write1      <= next_data_write1;
      data_write2      <= next_data_write2;
      data_addr1       <= {page1, cur_word};
      data_addr2       <= {page2, word2};
      data_push        <= next_data_merge & frame_end;
      data_push_port   <= cur_port;
      data_push_length <= length_sum;
      data_push_first  <= next_first;
    end
  end

  // Merge the word at the pack offset
  always_comb begin
    case (data_take)
      3'd1:    masked_word = {data_word[31:24], 24'd0};
      3'd2:    masked_word = {data_word[31:16], 16'd0};
      3'd3:    masked_word = {data_word[31:8], 8'd0};
      default: masked_word = data_word;
    endcase
  end

  assign window    = {pack, 32'd0} | ({masked_word, 64'd0} >> {data_shift, 3'd0});
  assign remainder = {window[31:0], 32'd0};

  always_comb begin
    pack_next = pack;
    if (data_new) begin
      pack_next = 64'd0;
    end else if (data_restore) begin
      pack_next = {context_data[data_context], 8'd0};
    end else if (data_merge) begin
      if (data_end) begin
        pack_next = 64'd0;
      end else if (data_full) begin
        pack_next = remainder;
      end else begin
        pack_next = window[95:32];
      end
    end
  end

  gtc_clk_gate u_pack_gate (
    .clk        (clk_core),
    .enable     (data_new | data_restore | data_merge),
    .test_enable(scan_en),
    .gclk       (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pack <= 64'd0;
    end else begin
      pack <= pack_next;
    end
  end

  // Drive the macros: writes first, reads fill the other cycles
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        write_first;
    logic        write_second;
    logic        read_here;
    logic        din_clk;
    logic [8:0]  addr_d;
    logic [63:0] din_d;
    logic [63:0] din_q;

    assign write_first    = data_write1 & (data_addr1[0] == 1'(m));
    assign write_second   = data_write2 & (data_addr2[0] == 1'(m));
    assign macro_write[m] = write_first | write_second;
    assign read_here      = read_valid & (read_addr[0] == 1'(m)) & ~macro_write[m];
    assign addr_d         = write_first ? data_addr1[9:1] : (write_second ? data_addr2[9:1] : read_addr[9:1]);
    assign din_d          = write_first ? window[95:32] : (data_full ? remainder : window[95:32]);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        r_men[m]           <= 1'b0;
        r_wen[m]           <= 1'b0;
        r_ren[m]           <= 1'b0;
        r_addr[m*9 +: 9]   <= 9'd0;
      end else begin
        r_men[m]           <= macro_write[m] | read_here;
        r_wen[m]           <= macro_write[m];
        r_ren[m]           <= read_here;
        r_addr[m*9 +: 9]   <= addr_d;
      end
    end

    gtc_clk_gate u_din_gate (
      .clk        (clk_core),
      .enable     (macro_write[m]),
      .test_enable(scan_en),
      .gclk       (din_clk)
    );

    always_ff @(posedge din_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        din_q <= 64'd0;
      end else begin
        din_q <= din_d;
      end
    end

    assign r_din[m*64 +: 64] = din_q;
  end

  // Register macro outputs with nothing in between
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dout_q <= 128'd0;
    end else begin
      dout_q <= r_dout;
    end
  end

  assign read_grant = read_valid & ~macro_write[read_addr[0]];

  ds_reassembly_reader u_reader (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .push        (data_push),
    .push_port   (data_push_port),
    .push_length (data_push_length),
    .push_first  (data_push_first),
    .queue_used  (queue_used),
    .lookup_page (lookup_page),
    .lookup_next (lookup_next),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .dout_q      (dout_q),
    .free_valid  (free_valid),
    .free_head   (free_head),
    .free_tail   (free_tail),
    .free_count  (free_count),
    .free_grant  (free_valid & ~own_splice_q),
    .ra_valid    (ra_valid),
    .ra_ready    (ra_ready),
    .ra_data     (ra_data),
    .ra_last     (ra_last)
  );

endmodule
