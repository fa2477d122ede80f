// One burst byte

module us_byte_step (
  // Emitter state
  input  logic [1:0]  phase,
  input  logic [5:0]  overhead_left,
  input  logic [1:0]  seg_kind,
  input  logic [15:0] seg_left,
  input  logic [15:0] grant_rest,
  input  logic        grant_fec,

  // First segment of the burst's first grant
  input  logic [1:0]  first_kind,
  input  logic [15:0] first_length,
  input  logic [15:0] first_rest,
  input  logic        first_fec,

  // Next codeword of the current grant
  input  logic [1:0]  codeword_kind,
  input  logic [15:0] codeword_length,
  input  logic [15:0] codeword_rest,

  // First segment of the following grant of the burst
  input  logic        next_ok,
  input  logic [1:0]  next_kind,
  input  logic [15:0] next_length,
  input  logic [15:0] next_rest,
  input  logic        next_fec,

  // Overhead bytes
  input  logic [7:0]  pre_byte,
  input  logic [23:0] delimiter,
  input  logic [7:0]  onu_id,
  input  logic [7:0]  ind,

  output logic [1:0]  phase_out,
  output logic [5:0]  overhead_left_out,
  output logic [1:0]  seg_kind_out,
  output logic [15:0] seg_left_out,
  output logic [15:0] grant_rest_out,
  output logic        grant_fec_out,
  output logic [2:0]  slot_kind,
  output logic [7:0]  slot_value,
  output logic        slot_data,
  output logic        grant_done,
  output logic        took_next
);

  localparam logic [1:0] PHASE_IDLE     = 2'd0;
  localparam logic [1:0] PHASE_OVERHEAD = 2'd1;
  localparam logic [1:0] PHASE_GRANT    = 2'd2;

  localparam logic [1:0] SEG_DATA   = 2'd0;
  localparam logic [1:0] SEG_PARITY = 2'd1;

  localparam logic [2:0] SLOT_NONE      = 3'd0;
  localparam logic [2:0] SLOT_PLAIN     = 3'd1;
  localparam logic [2:0] SLOT_BIP       = 3'd2;
  localparam logic [2:0] SLOT_SCRAMBLED = 3'd3;
  localparam logic [2:0] SLOT_FEC_DATA  = 3'd4;
  localparam logic [2:0] SLOT_PARITY    = 3'd5;

  always_comb begin
    phase_out         = phase;
    overhead_left_out = overhead_left;
    seg_kind_out      = seg_kind;
    seg_left_out      = seg_left;
    grant_rest_out    = grant_rest;
    grant_fec_out     = grant_fec;
    slot_kind         = SLOT_NONE;
    slot_value        = 8'h00;
    slot_data         = 1'b0;
    grant_done        = 1'b0;
    took_next         = 1'b0;

    case (phase)
      PHASE_OVERHEAD: begin
        // Name the overhead byte by the count of bytes left
        case (overhead_left)
          6'd6: begin
            slot_kind  = SLOT_PLAIN;
            slot_value = delimiter[23:16];
          end
          6'd5: begin
            slot_kind  = SLOT_PLAIN;
            slot_value = delimiter[15:8];
          end
          6'd4: begin
            slot_kind  = SLOT_PLAIN;
            slot_value = delimiter[7:0];
          end
          6'd3: begin
            slot_kind = SLOT_BIP;
          end
          6'd2: begin
            slot_kind  = SLOT_SCRAMBLED;
            slot_value = onu_id;
          end
          6'd1: begin
            slot_kind  = SLOT_SCRAMBLED;
            slot_value = ind;
          end
          default: begin
            slot_kind  = SLOT_PLAIN;
            slot_value = pre_byte;
          end
        endcase

        // Enter the first grant after the Ind byte
        overhead_left_out = overhead_left - 6'd1;
        if (overhead_left == 6'd1) begin
          phase_out      = PHASE_GRANT;
          seg_kind_out   = first_kind;
          seg_left_out   = first_length;
          grant_rest_out = first_rest;
          grant_fec_out  = first_fec;
        end
      end

      PHASE_GRANT: begin
        seg_left_out = seg_left - 16'd1;
        case (seg_kind)
          SEG_DATA: begin
            slot_kind = grant_fec ? SLOT_FEC_DATA : SLOT_SCRAMBLED;
            slot_data = 1'b1;
          end
          SEG_PARITY: begin
            slot_kind = SLOT_PARITY;
          end
          default: begin
            slot_kind = SLOT_SCRAMBLED;
          end
        endcase

        // Move on at the end of a segment
        if (seg_left == 16'd1) begin
          if ((seg_kind == SEG_DATA) && grant_fec) begin
            seg_kind_out = SEG_PARITY;
            seg_left_out = 16'd16;
          end else if (grant_fec && (grant_rest != 16'd0)) begin
            seg_kind_out   = codeword_kind;
            seg_left_out   = codeword_length;
            grant_rest_out = codeword_rest;
          end else if (next_ok) begin
            grant_done     = 1'b1;
            seg_kind_out   = next_kind;
            seg_left_out   = next_length;
            grant_rest_out = next_rest;
            grant_fec_out  = next_fec;
            took_next      = 1'b1;
          end else begin
            grant_done = 1'b1;
            phase_out  = PHASE_IDLE;
          end
        end
      end

      default: begin
      end
    endcase
  end

endmodule
