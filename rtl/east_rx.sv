// Bridge upstream receiver

module east_rx #(
  parameter int NUM_TCONT = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Bridge upstream pins
  input  logic        e_up_valid,
  input  logic [31:0] e_up_data,
  input  logic        e_up_last,
  output logic        e_up_ready,

  // Data frames to us_queue
  output logic        uq_valid,
  input  logic        uq_ready,
  output logic        uq_first,
  output logic [31:0] uq_data,
  output logic        uq_last,
  output logic        uq_error,

  // Configuration requests to cfg_regs
  output logic        cq_valid,
  input  logic        cq_ready,
  output logic        cq_write,
  output logic [7:0]  cq_tag,
  output logic [15:0] cq_addr,
  output logic [31:0] cq_data,

  // PLOAMu messages to us_payload
  output logic        pu_valid,
  output logic [87:0] pu_data,
  input  logic        pu_read,
  input  logic        pu_pop,
  input  logic        pu_return,
  input  logic        pu_rewind,

  // Drop strobes
  output logic        rx_malformed,
  output logic        rx_ploamu_drop
);

  localparam logic [2:0] PARSE_HEAD    = 3'd0;
  localparam logic [2:0] PARSE_DATA    = 3'd1;
  localparam logic [2:0] PARSE_WDATA   = 3'd2;
  localparam logic [2:0] PARSE_PLOAM   = 3'd3;
  localparam logic [2:0] PARSE_DISCARD = 3'd4;

  // Pin registers and input FIFO
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_last;
  logic [32:0] input_word [4];
  logic [1:0]  input_head;
  logic [1:0]  input_tail;
  logic [2:0]  input_count;
  logic [2:0]  input_count_next;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_pop;

  // Parser
  logic [2:0]  parse_state;
  logic [3:0]  word_type;
  logic [4:0]  word_tcont;
  logic [10:0] word_length;
  logic [9:0]  words_left;
  logic [1:0]  ploam_index;
  logic        ploam_keep;
  logic [7:0]  hold_tag;
  logic [15:0] hold_addr;
  logic        header_bad;
  logic        data_final;
  logic        ploam_write;

  // PLOAMu buffer
  logic [87:0] message [4];
  logic [1:0]  message_head;
  logic [1:0]  message_tail;
  logic [2:0]  message_count;
  logic [2:0]  message_read;
  logic        message_push;

  // Register the pins; e_up_valid drives nothing but these registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pin_valid  <= 1'b0;
      pin_data   <= 32'd0;
      pin_last   <= 1'b0;
      e_up_ready <= 1'b0;
    end else begin
      pin_valid  <= e_up_valid & e_up_ready;
      pin_data   <= e_up_data;
      pin_last   <= e_up_last;
      e_up_ready <= (input_count_next <= 3'd1);
    end
  end

  // Keep room for the word in the pin register and the one in flight
  assign input_count_next = input_count + 3'(pin_valid) - 3'(word_pop);

  for (genvar slot = 0; slot < 4; slot++) begin : g_input
    logic        slot_clk;
    logic [32:0] slot_word;

    gtc_clk_gate u_gate (
      .clk        (clk_core),
      .enable     (pin_valid & (input_tail == 2'(slot))),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_word <= 33'd0;
      end else begin
        slot_word <= {pin_last, pin_data};
      end
    end

    assign input_word[slot] = slot_word;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_head  <= 2'd0;
      input_tail  <= 2'd0;
      input_count <= 3'd0;
    end else begin
      input_head  <= input_head + 2'(word_pop);
      input_tail  <= input_tail + 2'(pin_valid);
      input_count <= input_count_next;
    end
  end

  assign word_valid  = (input_count != 3'd0);
  assign word_data   = input_word[input_head][31:0];
  assign word_last   = input_word[input_head][32];
  assign word_type   = word_data[31:28];
  assign word_tcont  = word_data[27:23];
  assign word_length = word_data[10:0];

  // Check a header against its type
  always_comb begin
    case (word_type)
      4'h1:    header_bad = word_last | ({1'b0, word_tcont} >= 6'(NUM_TCONT)) | (word_length == 11'd0);
      4'h2:    header_bad = word_last;
      4'h3:    header_bad = ~word_last;
      4'h4:    header_bad = word_last;
      default: header_bad = 1'b1;
    endcase
  end

  // Drive the three outputs from the head word
  assign data_final = (words_left == 10'd1);
  assign uq_data    = word_data;

  always_comb begin
    uq_valid = 1'b0;
    uq_first = 1'b0;
    uq_last  = 1'b0;
    uq_error = 1'b0;
    cq_valid = 1'b0;
    cq_write = 1'b0;
    cq_tag   = hold_tag;
    cq_addr  = hold_addr;
    cq_data  = word_data;
    word_pop = 1'b0;

    case (parse_state)
      PARSE_HEAD: begin
        if (word_valid) begin
          if (header_bad) begin
            word_pop = 1'b1;
          end else if (word_type == 4'h1) begin
            uq_valid = 1'b1;
            uq_first = 1'b1;
            word_pop = uq_ready;
          end else if (word_type == 4'h3) begin
            cq_valid = 1'b1;
            cq_tag   = word_data[27:20];
            cq_addr  = word_data[15:0];
            word_pop = cq_ready;
          end else begin
            word_pop = 1'b1;
          end
        end
      end

      PARSE_DATA: begin
        uq_valid = word_valid;
        uq_last  = data_final | word_last;
        uq_error = data_final ^ word_last;
        word_pop = word_valid & uq_ready;
      end

      PARSE_WDATA: begin
        cq_valid = word_valid & word_last;
        cq_write = 1'b1;
        word_pop = word_valid & (cq_ready | ~word_last);
      end

      default: begin
        word_pop = word_valid;
      end
    endcase
  end

  // Walk each packet
  assign ploam_write = (parse_state == PARSE_PLOAM) & word_valid & ploam_keep;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    // Build next values in locals that start at the held value, so that no select
    // of a state the register skips is left undefined.
    logic [9:0] new_words_left;
    logic [1:0] new_ploam_index;

    if (!rst_core_n) begin
      parse_state    <= PARSE_HEAD;
      words_left     <= 10'd0;
      ploam_index    <= 2'd0;
      ploam_keep     <= 1'b0;
      hold_tag       <= 8'd0;
      hold_addr      <= 16'd0;
      rx_malformed   <= 1'b0;
      rx_ploamu_drop <= 1'b0;
    end else begin
      new_words_left  = words_left;
      new_ploam_index = ploam_index;

      rx_malformed   <= 1'b0;
      rx_ploamu_drop <= 1'b0;

      case (parse_state)
        PARSE_HEAD: begin
          if (word_pop) begin
            hold_tag    <= word_data[27:20];
            hold_addr   <= word_data[15:0];
            new_words_left  = 10'(({1'b0, word_length} + 12'd3) >> 2);
            new_ploam_index = 2'd0;
            ploam_keep  <= (message_count != 3'd4);
            if (header_bad) begin
              rx_malformed <= 1'b1;
              parse_state  <= word_last ? PARSE_HEAD : PARSE_DISCARD;
            end else begin
              case (word_type)
                4'h1:    parse_state <= PARSE_DATA;
                4'h2:    parse_state <= PARSE_WDATA;
                4'h4:    parse_state <= PARSE_PLOAM;
                default: parse_state <= PARSE_HEAD;
              endcase
            end
          end
        end

        PARSE_DATA: begin
          if (word_pop) begin
            new_words_left = words_left - 10'd1;
            if (data_final ^ word_last) begin
              rx_malformed <= 1'b1;
            end
            if (word_last) begin
              parse_state <= PARSE_HEAD;
            end else if (data_final) begin
              parse_state <= PARSE_DISCARD;
            end
          end
        end

        PARSE_WDATA: begin
          if (word_pop) begin
            if (word_last) begin
              parse_state <= PARSE_HEAD;
            end else begin
              rx_malformed <= 1'b1;
              parse_state  <= PARSE_DISCARD;
            end
          end
        end

        PARSE_PLOAM: begin
          if (word_pop) begin
            new_ploam_index = ploam_index + 2'd1;
            if ((ploam_index == 2'd2) & word_last) begin
              rx_ploamu_drop <= ~ploam_keep;
              parse_state    <= PARSE_HEAD;
            end else if ((ploam_index == 2'd2) | word_last) begin
              rx_malformed <= 1'b1;
              parse_state  <= word_last ? PARSE_HEAD : PARSE_DISCARD;
            end
          end
        end

        default: begin
          if (word_pop & word_last) begin
            parse_state <= PARSE_HEAD;
          end
        end
      endcase

      words_left  <= new_words_left;
      ploam_index <= new_ploam_index;
    end
  end

  // Fill PLOAMu slots word by word and commit on the third
  assign message_push = ploam_write & (ploam_index == 2'd2) & word_last;

  for (genvar slot = 0; slot < 4; slot++) begin : g_message
    logic [2:0]  lane_clk;
    logic [31:0] lane0;
    logic [31:0] lane1;
    logic [23:0] lane2;

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      gtc_clk_gate u_gate (
        .clk        (clk_core),
        .enable     (ploam_write & (message_tail == 2'(slot)) & (ploam_index == 2'(lane))),
        .test_enable(scan_en),
        .gclk       (lane_clk[lane])
      );
    end

    always_ff @(posedge lane_clk[0] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lane0 <= 32'd0;
      end else begin
        lane0 <= word_data;
      end
    end

    always_ff @(posedge lane_clk[1] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lane1 <= 32'd0;
      end else begin
        lane1 <= word_data;
      end
    end

    always_ff @(posedge lane_clk[2] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lane2 <= 24'd0;
      end else begin
        lane2 <= word_data[31:8];
      end
    end

    assign message[slot] = {lane0, lane1, lane2};
  end

  // Keep messages until their grant is sent. The read index counts the
  // messages that grants have read and not yet popped or returned, and a pop
  // takes one off the index in the same cycle, so the message at the index
  // stays put.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      message_head  <= 2'd0;
      message_tail  <= 2'd0;
      message_count <= 3'd0;
      message_read  <= 3'd0;
    end else begin
      message_head  <= message_head + 2'(pu_pop);
      message_tail  <= message_tail + 2'(message_push);
      message_count <= message_count + 3'(message_push) - 3'(pu_pop);
      if (pu_rewind) begin
        message_read <= 3'd0;
      end else begin
        message_read <= message_read + 3'(pu_read & pu_valid) - 3'(pu_pop) - 3'(pu_return);
      end
    end
  end

  assign pu_valid = message_count > message_read;
  assign pu_data  = message[message_head + message_read[1:0]];

  // Check that only a message that was read is popped or returned
  assert property (@(posedge clk_core) disable iff (!rst_core_n) pu_pop | pu_return |-> message_read != 3'd0);

  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(pu_pop & pu_return));

endmodule
