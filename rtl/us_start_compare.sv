// Burst start compare

module us_start_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  target_frame,
  input  logic [18:0] target_time,
  input  logic [2:0]  cur_frame,
  input  logic [18:0] cur_time,
  output logic        start_hit,
  output logic        start_past,
  output logic [3:0]  start_shift
);

  // Times are in downstream bit times, 311,040 to a frame
  localparam logic [19:0] WRAP_HIT = 20'hFFFFF - 20'd311008 + 20'd1;

  logic [19:0] time_diff;
  logic [2:0]  frame_diff;
  logic        same_frame;
  logic        next_frame;
  logic        later_frame;
  logic        hit_same;
  logic        hit_next;

  // Register the frame and time differences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_diff  <= '0;
      frame_diff <= '0;
    end else begin
      time_diff  <= {1'b0, target_time} - {1'b0, cur_time};
      frame_diff <= target_frame - cur_frame;
    end
  end

  // Join frame and time into one signed difference
  assign same_frame  = frame_diff == 3'd0;
  assign next_frame  = frame_diff == 3'd1;
  assign later_frame = (frame_diff == 3'd2) || (frame_diff == 3'd3);

  // A target one frame ahead hits when time_diff + 311,040 is below 32
  assign hit_same = same_frame && (time_diff[19:5] == '0);
  assign hit_next = next_frame && time_diff[19] && (time_diff < WRAP_HIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_hit   <= 1'b0;
      start_past  <= 1'b0;
      start_shift <= '0;
    end else begin
      start_hit   <= hit_same || hit_next;
      start_past  <= !(same_frame || next_frame || later_frame) || (same_frame && time_diff[19]);
      start_shift <= time_diff[4:1];
    end
  end

endmodule
