// Staging FIFO write side

module up_stage_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flushing,

  input  logic        write,
  input  logic [31:0] data,
  output logic        room,

  // Port A of u_stage
  output logic        st_a_men,
  output logic        st_a_wen,
  output logic [7:0]  st_a_addr,
  output logic [31:0] st_a_din,

  // Pointers in Gray code
  output logic [8:0]  stage_wr_gray,
  input  logic [8:0]  stage_rd_gray
);

  logic [8:0] write_pointer;
  logic [8:0] written_pointer;
  logic [8:0] read_gray_sync;
  logic [8:0] read_pointer;
  logic [8:0] read_binary;
  logic [8:0] used;
  logic       din_clk;

  gtc_sync #(
    .WIDTH(9)
  ) u_read_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(stage_rd_gray),
    .sync_out(read_gray_sync)
  );

  // Convert the read pointer to binary
  always_comb begin
    for (int position = 0; position < 9; position++) begin
      read_binary[position] = ^(read_gray_sync >> position);
    end
  end

  assign used = write_pointer - read_pointer;

  // Keep two words of margin, since room is a cycle late and a write may be under way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      room         <= 1'b0;
    end else begin
      read_pointer <= read_binary;
      room         <= !flushing && used < 9'd254;
    end
  end

  // Write the macro from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_a_men      <= 1'b0;
      st_a_wen      <= 1'b0;
      st_a_addr     <= '0;
      write_pointer <= '0;
    end else if (flushing) begin
      st_a_men      <= 1'b0;
      st_a_wen      <= 1'b0;
      write_pointer <= '0;
    end else begin
      st_a_men <= write;
      st_a_wen <= write;
      if (write) begin
        st_a_addr     <= write_pointer[7:0];
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  gtc_clk_gate u_din_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gclk       (din_clk)
  );

  always_ff @(posedge din_clk) begin
    st_a_din <= data;
  end

  // Publish the pointer a cycle after the macro has taken the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_pointer <= '0;
      stage_wr_gray   <= '0;
    end else if (flushing) begin
      written_pointer <= '0;
      stage_wr_gray   <= '0;
    end else begin
      written_pointer <= write_pointer;
      stage_wr_gray   <= written_pointer ^ (written_pointer >> 1);
    end
  end

endmodule
