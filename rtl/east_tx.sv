// Bridge downstream transmitter

module east_tx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ln_reset_core,
  input  logic        scan_en,

  // Bridge downstream pins
  output logic        e_dn_valid,
  output logic [31:0] e_dn_data,
  output logic        e_dn_last,
  input  logic        e_dn_ready,

  // Read responses from cfg_regs
  input  logic        rr_valid,
  output logic        rr_ready,
  input  logic [7:0]  rr_tag,
  input  logic [15:0] rr_addr,
  input  logic [31:0] rr_data,

  // PLOAMd words and events from ds_cdc
  input  logic        dn_valid,
  input  logic [1:0]  dn_kind,
  input  logic [31:0] dn_data,
  input  logic        dn_last,

  // Frames from ds_reassembly
  input  logic        ra_valid,
  output logic        ra_ready,
  input  logic [31:0] ra_data,
  input  logic        ra_last,

  // Drop counts
  output logic        tx_ploamd_drop,
  output logic [7:0]  tx_event_drop
);

  localparam logic [1:0] SOURCE_READ   = 2'd0;
  localparam logic [1:0] SOURCE_PLOAMD = 2'd1;
  localparam logic [1:0] SOURCE_EVENT  = 2'd2;
  localparam logic [1:0] SOURCE_DATA   = 2'd3;

  // PLOAMd buffer
  logic [31:0] ploamd_word [4];
  logic [1:0]  ploamd_fill;
  logic        ploamd_full;
  logic        ploamd_skip;
  logic        ploamd_in;
  logic        ploamd_take;

  // Status event queue
  logic        event_in;
  logic        event_is_sync;
  logic        event_is_run;
  logic [8:0]  event_entry [4];
  logic [7:0]  event_count [4];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_used;
  logic        event_push;
  logic        event_step;
  logic        event_pop;
  logic [8:0]  head_entry;
  logic [7:0]  head_count;
  logic [7:0]  head_step;

  // Arbiter
  logic        in_packet;
  logic [1:0]  packet_source;
  logic [1:0]  packet_word;
  logic [1:0]  source;
  logic        source_valid;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_sent;

  // Register slice
  logic        slice_ready;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  // Collect a PLOAMd message, dropping one that comes while the last still waits
  assign ploamd_in = dn_valid & (dn_kind == 2'd2);

  for (genvar index = 0; index < 3; index++) begin : g_ploamd
    logic        word_clk;
    logic [31:0] word_q;

    gtc_clk_gate u_gate (
      .clk        (clk_core),
      .enable     (ploamd_in & ~ploamd_full & ~ploamd_skip & (ploamd_fill == 2'(index))),
      .test_enable(scan_en),
      .gclk       (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        word_q <= 32'd0;
      end else begin
        word_q <= dn_data;
      end
    end

    assign ploamd_word[index] = word_q;
  end

  // Fill the unused fourth word, which the header cycle's index points at
  assign ploamd_word[3] = 32'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ploamd_fill    <= 2'd0;
      ploamd_full    <= 1'b0;
      ploamd_skip    <= 1'b0;
      tx_ploamd_drop <= 1'b0;
    end else begin
      tx_ploamd_drop <= 1'b0;

      if (ploamd_take) begin
        ploamd_full <= 1'b0;
      end

      if (ploamd_in) begin
        if (ploamd_full | ploamd_skip) begin
          tx_ploamd_drop <= ploamd_full & ~ploamd_skip;
          ploamd_skip    <= ~dn_last;
        end else if (dn_last) begin
          ploamd_full <= (ploamd_fill == 2'd2);
          ploamd_fill <= 2'd0;
        end else begin
          ploamd_fill <= ploamd_fill + 2'd1;
        end
      end else if (ln_reset_core & ~ploamd_full) begin
        ploamd_fill <= 2'd0;
        ploamd_skip <= 1'b0;
      end
    end
  end

  // Queue sync changes and grant runs for status packets
  assign event_in      = dn_valid & (dn_kind == 2'd3);
  assign event_is_sync = (dn_data[20:16] == 5'd7);
  assign event_is_run  = (dn_data[20:16] == 5'd8) | (dn_data[20:16] == 5'd9);
  assign event_push    = event_in & (event_is_sync | event_is_run) & (event_used != 3'd4);

  for (genvar slot = 0; slot < 4; slot++) begin : g_event
    logic        slot_clk;
    logic [8:0]  entry_q;
    logic [7:0]  count_q;
    logic        slot_load;
    logic        slot_step;

    assign slot_load = event_push & (event_tail == 2'(slot));
    assign slot_step = event_step & (event_head == 2'(slot));

    gtc_clk_gate u_gate (
      .clk        (clk_core),
      .enable     (slot_load | slot_step),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    // Hold kind and value, and step a run through its sequence numbers
    always_ff @(posedge slot_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        entry_q <= 9'd0;
        count_q <= 8'd0;
      end else if (slot_load) begin
        entry_q <= {event_is_sync, event_is_sync ? {6'd0, dn_data[1:0]} : dn_data[7:0]};
        count_q <= event_is_sync ? 8'd1 : dn_data[15:8];
      end else begin
        entry_q <= {entry_q[8], entry_q[7:0] + 8'd1};
        count_q <= count_q - 8'd1;
      end
    end

    assign event_entry[slot] = entry_q;
    assign event_count[slot] = count_q;
  end

  assign head_entry = event_entry[event_head];
  assign head_count = event_count[event_head];
  assign head_step  = head_entry[7:0];
  assign event_pop  = event_step & (head_count == 8'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_head    <= 2'd0;
      event_tail    <= 2'd0;
      event_used    <= 3'd0;
      tx_event_drop <= 8'd0;
    end else begin
      event_head    <= event_head + 2'(event_pop);
      event_tail    <= event_tail + 2'(event_push);
      event_used    <= event_used + 3'(event_push) - 3'(event_pop);
      tx_event_drop <= 8'd0;
      if (event_in & (event_used == 3'd4)) begin
        tx_event_drop <= event_is_sync ? 8'd1 : (event_is_run ? dn_data[15:8] : 8'd0);
      end
    end
  end

  // Pick a source at packet boundaries: reads, PLOAMd, events, data
  always_comb begin
    source_valid = 1'b1;
    if (in_packet) begin
      source = packet_source;
    end else if (rr_valid) begin
      source = SOURCE_READ;
    end else if (ploamd_full) begin
      source = SOURCE_PLOAMD;
    end else if (event_used != 3'd0) begin
      source = SOURCE_EVENT;
    end else begin
      source       = SOURCE_DATA;
      source_valid = ra_valid;
    end
  end

  always_comb begin
    word_valid = source_valid;
    word_data  = 32'd0;
    word_last  = 1'b0;
    case (source)
      SOURCE_READ: begin
        word_data = (packet_word == 2'd0) ? {4'h3, rr_tag, 4'd0, rr_addr} : rr_data;
        word_last = (packet_word == 2'd1);
      end
      SOURCE_PLOAMD: begin
        word_data = (packet_word == 2'd0) ? {4'h5, 28'd0} : ploamd_word[packet_word - 2'd1];
        word_last = (packet_word == 2'd3);
      end
      SOURCE_EVENT: begin
        word_data = {4'h6, head_entry[8] ? 4'd1 : 4'd2, 8'd0, 8'd0, head_step};
        word_last = 1'b1;
      end
      default: begin
        word_valid = ra_valid;
        word_data  = ra_data;
        word_last  = ra_last;
      end
    endcase
  end

  assign word_sent   = word_valid & slice_ready;
  assign rr_ready    = word_sent & (source == SOURCE_READ) & word_last;
  assign ploamd_take = word_sent & (source == SOURCE_PLOAMD) & word_last;
  assign event_step  = word_sent & (source == SOURCE_EVENT);
  assign ra_ready    = slice_ready & (source == SOURCE_DATA);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_packet     <= 1'b0;
      packet_source <= SOURCE_READ;
      packet_word   <= 2'd0;
    end else if (word_sent) begin
      in_packet     <= ~word_last;
      packet_source <= source;
      packet_word   <= word_last ? 2'd0 : packet_word + 2'd1;
    end
  end

  // Register slice at the pins, the only logic behind e_dn_ready
  assign slice_ready = ~skid_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      e_dn_valid <= 1'b0;
      e_dn_data  <= 32'd0;
      e_dn_last  <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= 32'd0;
      skid_last  <= 1'b0;
    end else if (e_dn_valid & ~e_dn_ready) begin
      if (word_sent) begin
        skid_valid <= 1'b1;
        skid_data  <= word_data;
        skid_last  <= word_last;
      end
    end else if (skid_valid) begin
      e_dn_valid <= 1'b1;
      e_dn_data  <= skid_data;
      e_dn_last  <= skid_last;
      skid_valid <= 1'b0;
    end else begin
      e_dn_valid <= word_sent;
      e_dn_data  <= word_data;
      e_dn_last  <= word_last;
    end
  end

endmodule
