// Upstream frame counter

module us_frame_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctr_load,
  input  logic [18:0] ctr_load_value,
  output logic [2:0]  cur_frame,
  output logic [18:0] cur_time
);

  localparam logic [18:0] FRAME_TIME = 19'd311040;
  localparam logic [18:0] HALF_FRAME = 19'd155520;
  localparam logic [18:0] STEP       = 19'd32;

  logic [18:0] time_step;
  logic        time_wrap;
  logic        load_ahead;
  logic        load_behind;

  // Advance by one ln_clk cycle of downstream bit times
  assign time_step = cur_time + STEP;
  assign time_wrap = time_step >= FRAME_TIME;

  // A load that moves the time by more than half a frame crosses a frame boundary
  assign load_ahead  = (ctr_load_value + HALF_FRAME) < cur_time;
  assign load_behind = (cur_time + HALF_FRAME) < ctr_load_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_time  <= '0;
      cur_frame <= '0;
    end else if (ctr_load) begin
      cur_time <= ctr_load_value;
      if (load_ahead) begin
        cur_frame <= cur_frame + 3'd1;
      end else if (load_behind) begin
        cur_frame <= cur_frame - 3'd1;
      end
    end else if (time_wrap) begin
      cur_time  <= time_step - FRAME_TIME;
      cur_frame <= cur_frame + 3'd1;
    end else begin
      cur_time <= time_step;
    end
  end

endmodule
