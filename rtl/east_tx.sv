// Bridge downstream transmitter

module east_tx #(
  parameter int NUM_TCONT = 8
) (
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

  // Size the event queue for one full map
  // A map's grants of ours give up to 2 x NUM_TCONT runs of drops and skips,
  // and ds_cdc keeps two sync changes beside them. All of them can cross in one
  // PCBd while a data frame holds e_dn, so each needs an entry here.
  localparam int EVENT_DEPTH = 2 * NUM_TCONT + 2;
  localparam int EVENT_INDEX_WIDTH = $clog2(EVENT_DEPTH);
  localparam int EVENT_SLOTS = 2 ** EVENT_INDEX_WIDTH;
  localparam logic [EVENT_INDEX_WIDTH-1:0] EVENT_LAST = EVENT_INDEX_WIDTH'(EVENT_DEPTH - 1);
  localparam logic [EVENT_INDEX_WIDTH:0] EVENT_FULL = (EVENT_INDEX_WIDTH + 1)'(EVENT_DEPTH);

  // PLOAMd buffer
  logic [31:0] ploamd_word [4];
  logic [1:0]  ploamd_fill;
  logic        ploamd_full;
  logic        ploamd_skip;
  logic        ploamd_in;
  logic        ploamd_take;

  // Status event queue
  logic                         event_in;
  logic                         event_is_sync;
  logic                         event_is_run;
  logic [15:0]                  event_word;
  logic [15:0]                  event_entry [EVENT_SLOTS];
  logic [EVENT_INDEX_WIDTH-1:0] event_head;
  logic [EVENT_INDEX_WIDTH-1:0] event_tail;
  logic [EVENT_INDEX_WIDTH:0]   event_used;
  logic                         event_full;
  logic                         event_push;
  logic                         event_step;
  logic                         event_pop;
  logic [7:0]                   head_value;
  logic [7:0]                   head_count;
  logic                         head_sync;
  logic [7:0]                   head_offset;
  logic [7:0]                   next_offset;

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
  // An entry is a run's count and first sequence number. A sync change is kept
  // as count 0 with the state as its value, since a run from ds_cdc always
  // holds one grant or more.
  assign event_in      = dn_valid & (dn_kind == 2'd3);
  assign event_is_sync = (dn_data[20:16] == 5'd7);
  assign event_is_run  = (dn_data[20:16] == 5'd8) | (dn_data[20:16] == 5'd9);
  assign event_full    = (event_used == EVENT_FULL);
  assign event_push    = event_in & (event_is_sync | event_is_run) & ~event_full;
  assign event_word    = event_is_sync ? {14'd0, dn_data[1:0]} : dn_data[15:0];

  for (genvar slot = 0; slot < EVENT_SLOTS; slot++) begin : g_event
    if (slot < EVENT_DEPTH) begin : g_used
      logic        slot_clk;
      logic [15:0] entry_q;

      gtc_clk_gate u_gate (
        .clk        (clk_core),
        .enable     (event_push & (event_tail == EVENT_INDEX_WIDTH'(slot))),
        .test_enable(scan_en),
        .gclk       (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          entry_q <= 16'd0;
        end else begin
          entry_q <= event_word;
        end
      end

      assign event_entry[slot] = entry_q;
    end else begin : g_pad
      assign event_entry[slot] = 16'd0;
    end
  end

  // Step the head run through its sequence numbers with one offset
  assign head_value  = event_entry[event_head][7:0];
  assign head_count  = event_entry[event_head][15:8];
  assign head_sync   = (head_count == 8'd0);
  assign next_offset = head_offset + 8'd1;
  assign event_pop   = event_step & (head_sync | (next_offset == head_count));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_head    <= '0;
      event_tail    <= '0;
      event_used    <= '0;
      head_offset   <= 8'd0;
      tx_event_drop <= 8'd0;
    end else begin
      if (event_pop) begin
        event_head  <= (event_head == EVENT_LAST) ? '0 : event_head + 1'b1;
        head_offset <= 8'd0;
      end else if (event_step) begin
        head_offset <= next_offset;
      end
      if (event_push) begin
        event_tail <= (event_tail == EVENT_LAST) ? '0 : event_tail + 1'b1;
      end
      event_used    <= event_used + (EVENT_INDEX_WIDTH + 1)'(event_push) - (EVENT_INDEX_WIDTH + 1)'(event_pop);
      tx_event_drop <= 8'd0;
      if (event_in & event_full) begin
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
    end else if (event_used != '0) begin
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
        word_data = {4'h6, head_sync ? 4'd1 : 4'd2, 8'd0, 8'd0, head_value + head_offset};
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
