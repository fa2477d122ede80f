// Upstream flush handshake, line side

module us_flush (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset_ln,
  input  logic fr_sync,
  input  logic up_flush_ack,
  output logic up_flush_req,
  output logic up_flush_ln
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_SETTLE,
    FLUSH_RELEASE
  } flush_state_t;

  flush_state_t state;
  flush_state_t next_state;
  logic         ack_seen;
  logic         cause;
  logic [1:0]   settle_count;

  gtc_sync u_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(up_flush_ack),
    .sync_out(ack_seen)
  );

  assign cause = core_reset_ln || !fr_sync;

  // Step the handshake
  always_comb begin
    next_state = state;
    case (state)
      FLUSH_IDLE: begin
        if (cause) begin
          next_state = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (ack_seen) begin
          next_state = FLUSH_SETTLE;
        end
      end
      FLUSH_SETTLE: begin
        if ((settle_count == 2'd2) && !cause) begin
          next_state = FLUSH_RELEASE;
        end
      end
      default: begin
        if (!ack_seen) begin
          next_state = FLUSH_IDLE;
        end
      end
    endcase
  end

  // Start in the request state so that nothing passes before the first flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= FLUSH_REQUEST;
      settle_count <= '0;
      up_flush_req <= 1'b1;
      up_flush_ln  <= 1'b1;
    end else begin
      state        <= next_state;
      up_flush_req <= (next_state == FLUSH_REQUEST) || (next_state == FLUSH_SETTLE);
      up_flush_ln  <= next_state != FLUSH_IDLE;
      if (state != FLUSH_SETTLE) begin
        settle_count <= '0;
      end else if (settle_count != 2'd2) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

endmodule
