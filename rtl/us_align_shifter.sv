// Bit alignment shifter and tx registers

module us_align_shifter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] word,
  input  logic        word_valid,
  input  logic        word_half,
  input  logic [3:0]  shift,
  output logic [15:0] tx_data,
  output logic        tx_burst_en
);

  logic [15:0] held_word;
  logic        held_valid;
  logic [3:0]  held_shift;
  logic        held_half;
  logic        spill;
  logic [15:0] head_bits;
  logic [15:0] tail_bits;
  logic [4:0]  tail_shift;

  // Keep the previous word for the bits that spill into this one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word  <= '0;
      held_valid <= 1'b0;
      held_shift <= '0;
      held_half  <= 1'b0;
    end else if (clear) begin
      held_word  <= '0;
      held_valid <= 1'b0;
      held_shift <= '0;
      held_half  <= 1'b0;
    end else begin
      held_word  <= word_valid ? word : 16'h0000;
      held_valid <= word_valid;
      held_shift <= shift;
      held_half  <= word_half;
    end
  end

  // Delay each word by its own shift, so that a burst that follows at once keeps its bits
  assign tail_shift = 5'd16 - {1'b0, held_shift};
  assign tail_bits  = held_word << tail_shift;
  assign head_bits  = word_valid ? (word >> shift) : 16'h0000;

  // Spill only what holds burst bits: a word with its first byte alone spills past a
  // shift of 8
  assign spill = held_valid && (held_shift != 4'd0) && (!held_half || held_shift > 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data     <= '0;
      tx_burst_en <= 1'b0;
    end else if (clear) begin
      tx_data     <= '0;
      tx_burst_en <= 1'b0;
    end else begin
      tx_data     <= head_bits | tail_bits;
      tx_burst_en <= word_valid || spill;
    end
  end

endmodule
