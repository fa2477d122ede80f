// GEM delineation and Port-ID filter

module ds_gem (
  input  logic        clk_ln,
  input  logic        rst_ln_n,
  input  logic        scan_en,

  input  logic        fr_valid,
  input  logic [31:0] fr_data,
  input  logic [13:0] fr_word,
  input  logic        fr_sync,

  input  logic        gem_start,
  input  logic [15:0] gem_start_byte,
  input  logic        gem_none,

  output logic        pm_men,
  output logic        pm_ren,
  output logic [7:0]  pm_addr,
  input  logic [15:0] pm_dout,

  input  logic        pid_req,
  input  logic [7:0]  pid_addr,
  input  logic [15:0] pid_data,
  output logic        pid_ack,
  input  logic        pid_map_ready,

  output logic        gm_valid,
  output logic        gm_head,
  output logic [31:0] gm_data,
  output logic [2:0]  gm_bytes,
  output logic        gm_second,
  output logic        gm_second_head,
  output logic [31:0] gm_second_data,
  output logic [2:0]  gm_second_bytes,
  input  logic        gm_room,

  output logic        ev_hec_fixed,
  output logic        ev_hec_bad,
  output logic        ev_gem_drop
);

  localparam logic [39:0] HEADER_MASK = 40'hB6AB31E0F0;
  localparam logic [13:0] LAST_WORD = 14'd9719;

  // Powers alpha^i and alpha^3i over GF(64) with x^6 + x + 1, i = 0 to 38
  localparam logic [233:0] ALPHA_POWERS = 234'h1bb162e4489973e1c387891a75efc78f993a142858f060c183810204081;
  localparam logic [233:0] ALPHA3_POWERS = 234'h2b359eb6592cce47b3e81580c8079f97acd67ad964b3391ecfa05603201;

  // Syndromes S1, S3 and parity of a header after the mask is removed
  function automatic logic [12:0] header_syndrome(input logic [39:0] header);
    logic [5:0] s1;
    logic [5:0] s3;
    s1 = '0;
    s3 = '0;
    for (int i = 0; i < 39; i++) begin
      if (header[i + 1]) begin
        s1 = s1 ^ ALPHA_POWERS[6*i +: 6];
        s3 = s3 ^ ALPHA3_POWERS[6*i +: 6];
      end
    end
    return {^header, s3, s1};
  endfunction

  // Syndrome of one header bit, bit 0 being the parity bit
  function automatic logic [12:0] bit_syndrome(input int position);
    if (position == 0) begin
      return 13'h1000;
    end
    return {1'b1, ALPHA3_POWERS[6*(position - 1) +: 6], ALPHA_POWERS[6*(position - 1) +: 6]};
  endfunction

  // Share of a group in a header that starts at byte lane of that group
  function automatic logic [12:0] lead_syndrome(input logic [31:0] group, input int lane);
    logic [12:0] syndrome_part;
    syndrome_part = '0;
    for (int j = 0; j < 32 - 8*lane; j++) begin
      if (group[j]) begin
        syndrome_part = syndrome_part ^ bit_syndrome(j + 8 + 8*lane);
      end
    end
    return syndrome_part;
  endfunction

  // Share of a group in a header that started at byte lane of the group before
  function automatic logic [12:0] trail_syndrome(input logic [31:0] group, input int lane);
    logic [12:0] syndrome_part;
    syndrome_part = '0;
    for (int j = 24 - 8*lane; j < 32; j++) begin
      if (group[j]) begin
        syndrome_part = syndrome_part ^ bit_syndrome(j - 24 + 8*lane);
      end
    end
    return syndrome_part;
  endfunction

  localparam logic [12:0] MASK_SYNDROME = header_syndrome(HEADER_MASK);

  // Input delay, so that gem_start meets word 7
  logic        delay_sync [4];
  logic        delay_valid [4];
  logic [31:0] delay_data [4];
  logic [13:0] delay_word [4];
  logic        in_sync;
  logic        in_valid;
  logic [31:0] in_data;
  logic [13:0] in_word;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      for (int i = 0; i < 4; i++) begin
        delay_sync[i] <= 1'b0;
        delay_valid[i] <= 1'b0;
        delay_data[i] <= '0;
        delay_word[i] <= '0;
      end
    end else begin
      delay_sync[0] <= fr_sync;
      delay_valid[0] <= fr_valid;
      delay_data[0] <= fr_data;
      delay_word[0] <= fr_word;
      for (int i = 1; i < 4; i++) begin
        delay_sync[i] <= delay_sync[i - 1];
        delay_valid[i] <= delay_valid[i - 1];
        delay_data[i] <= delay_data[i - 1];
        delay_word[i] <= delay_word[i - 1];
      end
    end
  end

  assign in_sync = delay_sync[3];
  assign in_valid = delay_valid[3];
  assign in_data = delay_data[3];
  assign in_word = delay_word[3];

  // GEM partition of the current frame
  logic        partition_ok;
  logic [15:0] partition_byte;
  logic        partition_clk;
  logic        start_ok;
  logic [15:0] start_byte;
  logic [13:0] last_word;
  logic        stream_break;
  logic        break_pending;
  logic [1:0]  in_first;
  logic [2:0]  in_count;
  logic        in_gem;

  assign start_ok = gem_start ? !gem_none : partition_ok;
  assign start_byte = gem_start ? gem_start_byte : partition_byte;

  always_comb begin
    in_gem = 1'b0;
    in_first = 2'd0;
    in_count = 3'd4;
    if (in_valid && start_ok) begin
      if (in_word > start_byte[15:2]) begin
        in_gem = 1'b1;
      end else if (in_word == start_byte[15:2]) begin
        in_gem = 1'b1;
        in_first = start_byte[1:0];
        in_count = 3'd4 - {1'b0, start_byte[1:0]};
      end
    end
  end

  // Break the stream on a lost frame, an unusable PLend or loss of sync
  assign stream_break = !in_sync
                     || (gem_start && gem_none)
                     || (in_valid && in_word == 14'd0 && last_word != LAST_WORD);

  gtc_clk_gate u_partition_gate (
    .clk        (clk_ln),
    .enable     (gem_start),
    .test_enable(scan_en),
    .gclk       (partition_clk)
  );

  always_ff @(posedge partition_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      partition_byte <= '0;
    end else begin
      partition_byte <= gem_start_byte;
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      partition_ok <= 1'b0;
      last_word <= '0;
    end else begin
      if (gem_start) begin
        partition_ok <= !gem_none;
      end else if (in_valid && in_word == 14'd0) begin
        partition_ok <= 1'b0;
      end
      if (in_valid) begin
        last_word <= in_word;
      end
    end
  end

  // Register the GEM bytes of each word, left aligned
  logic        gem_valid;
  logic        gem_break;
  logic [31:0] gem_bytes;
  logic [2:0]  gem_count;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      gem_valid <= 1'b0;
      gem_break <= 1'b0;
      gem_bytes <= '0;
      gem_count <= '0;
    end else begin
      gem_valid <= in_gem;
      gem_break <= stream_break;
      gem_bytes <= in_data << (8 * in_first);
      gem_count <= in_count;
    end
  end

  // Join partitions into 4-byte groups of the stream
  logic [23:0] carry;
  logic [1:0]  carry_count;
  logic        carry_clear;
  logic        carry_clk;
  logic [55:0] joined;
  logic [2:0]  joined_count;
  logic        group_write;
  logic        queue_full;

  assign joined = {carry, 32'd0} | ({gem_bytes, 24'd0} >> (8 * carry_count));
  assign joined_count = {1'b0, carry_count} + gem_count;
  assign group_write = gem_valid && joined_count[2];

  assign carry_clear = gem_break || (group_write && queue_full);

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      carry_count <= '0;
      break_pending <= 1'b1;
    end else begin
      if (carry_clear) begin
        carry_count <= '0;
        break_pending <= 1'b1;
      end else if (gem_valid) begin
        carry_count <= joined_count[1:0];
        if (joined_count[2]) begin
          break_pending <= 1'b0;
        end
      end
    end
  end

  gtc_clk_gate u_carry_gate (
    .clk        (clk_ln),
    .enable     (carry_clear || gem_valid),
    .test_enable(scan_en),
    .gclk       (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      carry <= '0;
    end else if (carry_clear) begin
      carry <= '0;
    end else if (joined_count[2]) begin
      carry <= joined[23:0];
    end else begin
      carry <= joined[55:32];
    end
  end

  // Group queue and a head register, so that no read mux sits in the chain
  // below. Four corrected headers stall the chain for 12 cycles on top of the
  // one group that waits at line rate, so 13 places are needed.
  localparam int QUEUE_DEPTH = 13;

  logic [32:0] queue [16];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_refill;
  logic        head_valid;
  logic        head_break;
  logic [31:0] head_data;
  logic [12:0] head_lead [4];
  logic [12:0] head_trail [4];
  logic        head_clk;

  // Count a place as free when its group moves to the head in the same cycle
  assign queue_full = queue_count == 4'(QUEUE_DEPTH) && !queue_refill;
  assign queue_push = group_write && !queue_full && !gem_break;
  assign queue_refill = (!head_valid || queue_pop) && queue_count != 4'd0;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [32:0] stored;

    gtc_clk_gate u_gate (
      .clk        (clk_ln),
      .enable     (queue_push && queue_write == 4'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_ln_n) begin
      if (!rst_ln_n) begin
        stored <= '0;
      end else begin
        stored <= {break_pending, joined[55:24]};
      end
    end

    assign queue[entry] = stored;
  end

  // Pad the queue to a power of two so that no read passes its end
  for (genvar entry = QUEUE_DEPTH; entry < 16; entry++) begin : g_queue_pad
    assign queue[entry] = '0;
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (queue_refill) begin
        queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
        head_valid <= 1'b1;
      end else if (queue_pop) begin
        head_valid <= 1'b0;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_refill};
    end
  end

  gtc_clk_gate u_head_gate (
    .clk        (clk_ln),
    .enable     (queue_refill),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      head_break <= 1'b0;
      head_data <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        head_lead[lane] <= '0;
        head_trail[lane] <= '0;
      end
    end else begin
      head_break <= queue[queue_read][32];
      head_data <= queue[queue_read][31:0];
      for (int lane = 0; lane < 4; lane++) begin
        head_lead[lane] <= lead_syndrome(queue[queue_read][31:0], lane);
        head_trail[lane] <= trail_syndrome(queue[queue_read][31:0], lane);
      end
    end
  end

  // Candidate headers at the four byte positions of the held group. Their
  // syndromes are summed from shares taken when each group was loaded.
  logic        hunting;
  logic        held_valid;
  logic [31:0] held;
  logic [12:0] held_lead [4];
  logic        held_clk;
  logic        pending;
  logic [1:0]  pending_lane;
  logic [12:0] remain;
  logic        waiting;
  logic [63:0] window;
  logic [39:0] candidate [4];
  logic [12:0] syndrome [4];
  logic [3:0]  clean;
  logic [1:0]  hunt_lane;

  assign window = {held, head_data};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate[lane] = window[63 - 8*lane -: 40] ^ HEADER_MASK;
      syndrome[lane] = held_lead[lane] ^ head_trail[lane] ^ MASK_SYNDROME;
      clean[lane] = syndrome[lane] == 13'd0;
    end
    hunt_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (clean[lane]) begin
        hunt_lane = 2'(lane);
      end
    end
  end

  // Correction beside the chain
  logic        fix_valid;
  logic [26:0] fix_fields;
  logic        fix_fixed;
  logic        fix_bad;
  logic        fix_request;

  ds_gem_hec u_hec (
    .clk_ln    (clk_ln),
    .rst_ln_n  (rst_ln_n),
    .scan_en   (scan_en),
    .in_valid  (fix_request),
    .in_fields (candidate[pending_lane][39:13]),
    .in_s1     (syndrome[pending_lane][5:0]),
    .in_s3     (syndrome[pending_lane][11:6]),
    .in_parity (syndrome[pending_lane][12]),
    .out_valid (fix_valid),
    .out_fields(fix_fields),
    .out_fixed (fix_fixed),
    .out_bad   (fix_bad)
  );

  // Chain from header to header, one group a cycle
  logic        step;
  logic        resume;
  logic        take_header;
  logic [1:0]  header_lane;
  logic [26:0] header_fields;
  logic        next_hunting;
  logic        next_pending;
  logic [1:0]  next_lane;
  logic [12:0] next_remain;
  logic        found_header;
  logic [26:0] found_fields;
  logic        segment_valid;
  logic [1:0]  segment_first;
  logic [2:0]  segment_count;
  logic        segment_ends;
  logic        abort;

  assign step = head_valid && !waiting;
  assign resume = waiting && fix_valid;

  // Work out the next position for every lane at once, so that only a select
  // follows the syndrome check
  logic [11:0] lane_pli [5];
  logic [12:0] lane_remain [5];
  logic        lane_short [5];
  logic        lane_ends [5];
  logic [1:0]  lane_of [5];
  logic [11:0] header_pli;
  logic [12:0] header_remain;
  logic        header_short;
  logic        header_ends;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pli[lane] = candidate[lane][39:28];
      lane_of[lane] = 2'(lane);
    end
    lane_pli[4] = fix_fields[26:15];
    lane_of[4] = pending_lane;
    for (int lane = 0; lane < 5; lane++) begin
      lane_remain[lane] = {1'b0, lane_pli[lane]} + {11'd0, lane_of[lane]} - 13'd3;
      lane_short[lane] = {1'b0, lane_pli[lane]} + {11'd0, lane_of[lane]} < 13'd3;
      lane_ends[lane] = {1'b0, lane_pli[lane]} + {11'd0, lane_of[lane]} <= 13'd3;
    end
  end

  always_comb begin
    header_lane = hunting ? hunt_lane : pending_lane;
    header_fields = resume ? fix_fields : candidate[header_lane][39:13];
    header_pli = header_fields[26:15];
    header_remain = resume ? lane_remain[4] : lane_remain[{1'b0, header_lane}];
    header_short = resume ? lane_short[4] : lane_short[{1'b0, header_lane}];
    header_ends = resume ? lane_ends[4] : lane_ends[{1'b0, header_lane}];
  end

  always_comb begin
    queue_pop = 1'b0;
    fix_request = 1'b0;
    take_header = 1'b0;
    abort = 1'b0;
    next_hunting = hunting;
    next_pending = pending;
    next_lane = pending_lane;
    next_remain = remain;
    segment_valid = 1'b0;
    segment_first = 2'd0;
    segment_count = 3'd4;
    segment_ends = 1'b0;

    if (resume) begin
      queue_pop = 1'b1;
      if (fix_bad || head_break) begin
        abort = 1'b1;
        next_hunting = 1'b1;
        next_pending = 1'b0;
      end else begin
        take_header = 1'b1;
      end
    end else if (step) begin
      queue_pop = 1'b1;
      if (head_break) begin
        abort = 1'b1;
        next_hunting = 1'b1;
        next_pending = 1'b0;
      end else if (!held_valid) begin
        next_hunting = 1'b1;
      end else if (hunting) begin
        take_header = clean != 4'd0;
      end else if (pending) begin
        if (clean[pending_lane]) begin
          take_header = 1'b1;
        end else begin
          queue_pop = 1'b0;
          fix_request = 1'b1;
        end
      end else if (remain < 13'd4) begin
        next_pending = 1'b1;
        next_lane = remain[1:0];
        segment_valid = remain != 13'd0;
        segment_count = {1'b0, remain[1:0]};
        segment_ends = 1'b1;
      end else begin
        next_remain = remain - 13'd4;
        segment_valid = 1'b1;
        segment_ends = remain == 13'd4;
      end
    end

    // Start the frame behind a header
    if (take_header) begin
      next_hunting = 1'b0;
      if (header_short) begin
        next_pending = 1'b1;
        next_lane = header_lane + header_pli[1:0] + 2'd1;
      end else begin
        next_pending = 1'b0;
        next_remain = header_remain;
      end
      if (header_lane != 2'd3 && header_pli != 12'd0) begin
        segment_valid = 1'b1;
        segment_first = header_lane + 2'd1;
        segment_count = header_ends ? header_pli[2:0] : 3'd3 - {1'b0, header_lane};
        segment_ends = header_ends;
      end
    end
  end

  assign found_header = take_header;
  assign found_fields = header_fields;

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      hunting <= 1'b1;
      held_valid <= 1'b0;
      pending <= 1'b0;
      pending_lane <= '0;
      remain <= '0;
      waiting <= 1'b0;
      ev_hec_fixed <= 1'b0;
      ev_hec_bad <= 1'b0;
    end else begin
      hunting <= next_hunting;
      pending <= next_pending;
      pending_lane <= next_lane;
      remain <= next_remain;
      if (queue_pop) begin
        held_valid <= 1'b1;
      end
      if (fix_request) begin
        waiting <= 1'b1;
      end else if (fix_valid) begin
        waiting <= 1'b0;
      end
      ev_hec_fixed <= resume && fix_fixed;
      ev_hec_bad <= resume && fix_bad;
    end
  end

  // Move the head group behind the chain
  gtc_clk_gate u_held_gate (
    .clk        (clk_ln),
    .enable     (queue_pop),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      held <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        held_lead[lane] <= '0;
      end
    end else begin
      held <= head_data;
      held_lead <= head_lead;
    end
  end

  // Delay line of three stages for the Port-ID lookup
  logic        a_header;
  logic [26:0] a_fields;
  logic        a_segment;
  logic [31:0] a_data;
  logic [1:0]  a_first;
  logic [2:0]  a_count;
  logic        a_ends;
  logic        a_abort;
  logic        b_header;
  logic [26:0] b_fields;
  logic        b_segment;
  logic [31:0] b_data;
  logic [1:0]  b_first;
  logic [2:0]  b_count;
  logic        b_ends;
  logic        b_abort;
  logic        b_override;
  logic [15:0] b_override_word;
  logic        c_header;
  logic [26:0] c_fields;
  logic        c_segment;
  logic [31:0] c_data;
  logic [1:0]  c_first;
  logic [2:0]  c_count;
  logic        c_ends;
  logic        c_abort;
  logic        c_override;
  logic [15:0] c_override_word;
  logic [15:0] map_word;

  // Override of one map word, held while the core side writes the macro
  logic        request_sync;
  logic        ready_sync;
  logic        override_load;
  logic        override_clk;
  logic [7:0]  override_addr;
  logic [15:0] override_word;

  gtc_sync u_request_sync (
    .clk     (clk_ln),
    .rst_n   (rst_ln_n),
    .async_in(pid_req),
    .sync_out(request_sync)
  );

  gtc_sync u_ready_sync (
    .clk     (clk_ln),
    .rst_n   (rst_ln_n),
    .async_in(pid_map_ready),
    .sync_out(ready_sync)
  );

  assign override_load = request_sync && !pid_ack;

  gtc_clk_gate u_override_gate (
    .clk        (clk_ln),
    .enable     (override_load),
    .test_enable(scan_en),
    .gclk       (override_clk)
  );

  // Take the held address and data, qualified by the synchronized request
  always_ff @(posedge override_clk or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      override_addr <= '0;
      override_word <= '0;
    end else begin
      override_addr <= pid_addr;
      override_word <= pid_data;
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      pid_ack <= 1'b0;
    end else begin
      pid_ack <= request_sync;
    end
  end

  // Read the map at stage a
  assign pm_men = a_header;
  assign pm_ren = a_header;
  assign pm_addr = a_fields[14:7];

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      a_header <= 1'b0;
      a_fields <= '0;
      a_segment <= 1'b0;
      a_data <= '0;
      a_first <= '0;
      a_count <= '0;
      a_ends <= 1'b0;
      a_abort <= 1'b0;
      b_header <= 1'b0;
      b_fields <= '0;
      b_segment <= 1'b0;
      b_data <= '0;
      b_first <= '0;
      b_count <= '0;
      b_ends <= 1'b0;
      b_abort <= 1'b0;
      b_override <= 1'b0;
      b_override_word <= '0;
      c_header <= 1'b0;
      c_fields <= '0;
      c_segment <= 1'b0;
      c_data <= '0;
      c_first <= '0;
      c_count <= '0;
      c_ends <= 1'b0;
      c_abort <= 1'b0;
      c_override <= 1'b0;
      c_override_word <= '0;
      map_word <= '0;
    end else begin
      a_header <= found_header;
      a_fields <= found_fields;
      a_segment <= segment_valid;
      a_data <= head_data;
      a_first <= segment_first;
      a_count <= segment_count;
      a_ends <= segment_ends;
      a_abort <= abort;
      b_header <= a_header;
      b_fields <= a_fields;
      b_segment <= a_segment;
      b_data <= a_data;
      b_first <= a_first;
      b_count <= a_count;
      b_ends <= a_ends;
      b_abort <= a_abort;
      b_override <= pid_ack && override_addr == a_fields[14:7];
      b_override_word <= override_word;
      c_header <= b_header;
      c_fields <= b_fields;
      c_segment <= b_segment;
      c_data <= b_data;
      c_first <= b_first;
      c_count <= b_count;
      c_ends <= b_ends;
      c_abort <= b_abort;
      c_override <= b_override;
      c_override_word <= b_override_word;
      map_word <= pm_dout;
    end
  end

  // Pass or drop each frame and pack its payload
  logic        frame_pass;
  logic        frame_open;
  logic [23:0] pack;
  logic [1:0]  pack_count;
  logic [15:0] lookup_word;
  logic        enabled;
  logic        idle;
  logic        oam;
  logic        pass_now;
  logic        open_now;
  logic [1:0]  count_now;
  logic        drop_now;
  logic [31:0] payload;
  logic [31:0] payload_mask;
  logic [55:0] packed_bytes;
  logic [2:0]  packed_count;
  logic        word_full;
  logic        word_tail;
  logic [1:0]  out_need;
  logic [1:0]  out_writes;
  logic [35:0] out_first;
  logic [35:0] out_second;
  logic [23:0] next_pack;
  logic [1:0]  next_pack_count;

  assign lookup_word = c_override ? c_override_word : map_word;
  assign enabled = ready_sync && lookup_word[c_fields[6:3]];
  assign idle = c_fields == 27'd0;
  assign oam = c_fields[2];
  assign payload_mask = 32'hFFFF_FFFF << (8 * (3'd4 - c_count));
  assign payload = (c_data << (8 * c_first)) & payload_mask;
  assign packed_bytes = {(count_now == 2'd0) ? 24'd0 : pack, 32'd0} | ({payload, 24'd0} >> (8 * count_now));
  assign packed_count = {1'b0, count_now} + c_count;
  assign word_full = packed_count[2];
  assign word_tail = c_ends && packed_count[1:0] != 2'd0;

  always_comb begin
    pass_now = frame_pass;
    open_now = frame_open;
    count_now = pack_count;
    drop_now = 1'b0;
    out_writes = 2'd0;
    out_need = 2'd0;
    out_first = '0;
    out_second = '0;
    next_pack = pack;
    next_pack_count = pack_count;

    if (c_abort) begin
      drop_now = frame_open && frame_pass;
      pass_now = 1'b0;
      open_now = 1'b0;
      count_now = 2'd0;
    end

    if (c_header) begin
      count_now = 2'd0;
      pass_now = enabled && !idle && !oam;
      drop_now = enabled && !idle && oam;
      if (pass_now && !gm_room) begin
        pass_now = 1'b0;
        drop_now = 1'b1;
      end
      if (pass_now) begin
        out_writes = 2'd1;
        out_first = {1'b1, 3'd0, 4'd0, c_fields[26:3], 1'b0, c_fields[2:0]};
      end
      open_now = pass_now && c_fields[26:15] != 12'd0;
    end

    next_pack_count = count_now;
    if (c_segment && pass_now) begin
      out_need = {1'b0, word_full} + {1'b0, word_tail};
      if (out_need != 2'd0 && !gm_room) begin
        pass_now = 1'b0;
        open_now = 1'b0;
        drop_now = 1'b1;
        next_pack_count = 2'd0;
      end else begin
        if (word_full) begin
          if (out_writes == 2'd0) begin
            out_first = {1'b0, 3'd4, packed_bytes[55:24]};
          end else begin
            out_second = {1'b0, 3'd4, packed_bytes[55:24]};
          end
          if (word_tail) begin
            out_second = {1'b0, 1'b0, packed_count[1:0], packed_bytes[23:0], 8'd0};
          end
          next_pack = packed_bytes[23:0];
        end else begin
          if (word_tail) begin
            if (out_writes == 2'd0) begin
              out_first = {1'b0, 1'b0, packed_count[1:0], packed_bytes[55:24]};
            end else begin
              out_second = {1'b0, 1'b0, packed_count[1:0], packed_bytes[55:24]};
            end
          end
          next_pack = packed_bytes[55:32];
        end
        out_writes = out_writes + out_need;
        next_pack_count = c_ends ? 2'd0 : packed_count[1:0];
        if (c_ends) begin
          open_now = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      frame_pass <= 1'b0;
      frame_open <= 1'b0;
      pack <= '0;
      pack_count <= '0;
      ev_gem_drop <= 1'b0;
    end else begin
      frame_pass <= pass_now;
      frame_open <= open_now;
      pack <= next_pack;
      pack_count <= next_pack_count;
      ev_gem_drop <= drop_now;
    end
  end

  // Give the words of this cycle to ds_cdc together
  always_ff @(posedge clk_ln or negedge rst_ln_n) begin
    if (!rst_ln_n) begin
      gm_valid <= 1'b0;
      gm_head <= 1'b0;
      gm_data <= '0;
      gm_bytes <= '0;
      gm_second <= 1'b0;
      gm_second_head <= 1'b0;
      gm_second_data <= '0;
      gm_second_bytes <= '0;
    end else begin
      gm_valid <= out_writes != 2'd0;
      gm_head <= out_first[35];
      gm_bytes <= out_first[34:32];
      gm_data <= out_first[31:0];
      gm_second <= out_writes == 2'd2;
      gm_second_head <= out_second[35];
      gm_second_bytes <= out_second[34:32];
      gm_second_data <= out_second[31:0];
    end
  end

endmodule
