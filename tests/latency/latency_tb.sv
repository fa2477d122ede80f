// Fixed latencies inside the design

`timescale 1ns/1ps

module latency_tb;

  localparam longint      FRAME_TIME = 311040;
  localparam logic [31:0] PSYNC = 32'hB6AB31E0;
  localparam int          COUNTER_CONSTANT = 65;
  localparam int          PIN_CONSTANT = 65;
  localparam int          PSYNC_LIMIT = 6;
  localparam int          GRANT_LIMIT = 6;
  localparam int          START_LEAD = 160;
  localparam int          HISTORY = 16;

  // The top-level bench drives the case, and this module only watches
  bilimbi_gtc_tb bench ();

  // Probes on the routed netlist
  // The flat netlist keeps every register's output net under its RTL name, and the
  // counter's clock and reset are taken at the pins of its lowest flop.
`ifdef LATENCY_NETLIST
  wire        counter_clk = bench.dut.\u_us_burst.u_counter.cur_time[0]$_DFFE_PP0P_ .CLK;
  wire        counter_rst_n = bench.dut.\u_us_burst.u_counter.cur_time[0]$_DFFE_PP0P_ .RESET_B;
  wire        ctr_load = bench.dut.\u_ds_framer.ctr_load ;
  wire [18:0] ctr_load_value = {14'd0,
    {bench.dut.\u_ds_framer.load_value[4] , bench.dut.\u_ds_framer.load_value[3] ,
     bench.dut.\u_ds_framer.load_value[2] , bench.dut.\u_ds_framer.load_value[1] ,
     bench.dut.\u_ds_framer.load_value[0] }};
  wire [18:0] cur_time =
    {bench.dut.\u_us_burst.u_counter.cur_time[18] , bench.dut.\u_us_burst.u_counter.cur_time[17] ,
     bench.dut.\u_us_burst.u_counter.cur_time[16] , bench.dut.\u_us_burst.u_counter.cur_time[15] ,
     bench.dut.\u_us_burst.u_counter.cur_time[14] , bench.dut.\u_us_burst.u_counter.cur_time[13] ,
     bench.dut.\u_us_burst.u_counter.cur_time[12] , bench.dut.\u_us_burst.u_counter.cur_time[11] ,
     bench.dut.\u_us_burst.u_counter.cur_time[10] , bench.dut.\u_us_burst.u_counter.cur_time[9] ,
     bench.dut.\u_us_burst.u_counter.cur_time[8] , bench.dut.\u_us_burst.u_counter.cur_time[7] ,
     bench.dut.\u_us_burst.u_counter.cur_time[6] , bench.dut.\u_us_burst.u_counter.cur_time[5] ,
     bench.dut.\u_us_burst.u_counter.cur_time[4] , bench.dut.\u_us_burst.u_counter.cur_time[3] ,
     bench.dut.\u_us_burst.u_counter.cur_time[2] , bench.dut.\u_us_burst.u_counter.cur_time[1] ,
     bench.dut.\u_us_burst.u_counter.cur_time[0] };
  wire [2:0]  cur_frame =
    {bench.dut.\u_us_burst.u_counter.cur_frame[2] , bench.dut.\u_us_burst.u_counter.cur_frame[1] ,
     bench.dut.\u_us_burst.u_counter.cur_frame[0] };
  // The compare's target is the start entry at the queue's read index
  wire [26:0] start_fields [16];
  wire [3:0]  start_read =
    {bench.dut.\u_us_burst.start_read[3] , bench.dut.\u_us_burst.start_read[2] ,
     bench.dut.\u_us_burst.start_read[1] , bench.dut.\u_us_burst.start_read[0] };
  assign start_fields[0] =
    {bench.dut.\u_us_burst.g_start[0].fields[26] , bench.dut.\u_us_burst.g_start[0].fields[25] , bench.dut.\u_us_burst.g_start[0].fields[24] ,
     bench.dut.\u_us_burst.g_start[0].fields[23] , bench.dut.\u_us_burst.g_start[0].fields[22] , bench.dut.\u_us_burst.g_start[0].fields[21] ,
     bench.dut.\u_us_burst.g_start[0].fields[20] , bench.dut.\u_us_burst.g_start[0].fields[19] , bench.dut.\u_us_burst.g_start[0].fields[18] ,
     bench.dut.\u_us_burst.g_start[0].fields[17] , bench.dut.\u_us_burst.g_start[0].fields[16] , bench.dut.\u_us_burst.g_start[0].fields[15] ,
     bench.dut.\u_us_burst.g_start[0].fields[14] , bench.dut.\u_us_burst.g_start[0].fields[13] , bench.dut.\u_us_burst.g_start[0].fields[12] ,
     bench.dut.\u_us_burst.g_start[0].fields[11] , bench.dut.\u_us_burst.g_start[0].fields[10] , bench.dut.\u_us_burst.g_start[0].fields[9] ,
     bench.dut.\u_us_burst.g_start[0].fields[8] , bench.dut.\u_us_burst.g_start[0].fields[7] , bench.dut.\u_us_burst.g_start[0].fields[6] ,
     bench.dut.\u_us_burst.g_start[0].fields[5] , bench.dut.\u_us_burst.g_start[0].fields[4] , bench.dut.\u_us_burst.g_start[0].fields[3] ,
     bench.dut.\u_us_burst.g_start[0].fields[2] , bench.dut.\u_us_burst.g_start[0].fields[1] , bench.dut.\u_us_burst.g_start[0].fields[0] };
  assign start_fields[1] =
    {bench.dut.\u_us_burst.g_start[1].fields[26] , bench.dut.\u_us_burst.g_start[1].fields[25] , bench.dut.\u_us_burst.g_start[1].fields[24] ,
     bench.dut.\u_us_burst.g_start[1].fields[23] , bench.dut.\u_us_burst.g_start[1].fields[22] , bench.dut.\u_us_burst.g_start[1].fields[21] ,
     bench.dut.\u_us_burst.g_start[1].fields[20] , bench.dut.\u_us_burst.g_start[1].fields[19] , bench.dut.\u_us_burst.g_start[1].fields[18] ,
     bench.dut.\u_us_burst.g_start[1].fields[17] , bench.dut.\u_us_burst.g_start[1].fields[16] , bench.dut.\u_us_burst.g_start[1].fields[15] ,
     bench.dut.\u_us_burst.g_start[1].fields[14] , bench.dut.\u_us_burst.g_start[1].fields[13] , bench.dut.\u_us_burst.g_start[1].fields[12] ,
     bench.dut.\u_us_burst.g_start[1].fields[11] , bench.dut.\u_us_burst.g_start[1].fields[10] , bench.dut.\u_us_burst.g_start[1].fields[9] ,
     bench.dut.\u_us_burst.g_start[1].fields[8] , bench.dut.\u_us_burst.g_start[1].fields[7] , bench.dut.\u_us_burst.g_start[1].fields[6] ,
     bench.dut.\u_us_burst.g_start[1].fields[5] , bench.dut.\u_us_burst.g_start[1].fields[4] , bench.dut.\u_us_burst.g_start[1].fields[3] ,
     bench.dut.\u_us_burst.g_start[1].fields[2] , bench.dut.\u_us_burst.g_start[1].fields[1] , bench.dut.\u_us_burst.g_start[1].fields[0] };
  assign start_fields[2] =
    {bench.dut.\u_us_burst.g_start[2].fields[26] , bench.dut.\u_us_burst.g_start[2].fields[25] , bench.dut.\u_us_burst.g_start[2].fields[24] ,
     bench.dut.\u_us_burst.g_start[2].fields[23] , bench.dut.\u_us_burst.g_start[2].fields[22] , bench.dut.\u_us_burst.g_start[2].fields[21] ,
     bench.dut.\u_us_burst.g_start[2].fields[20] , bench.dut.\u_us_burst.g_start[2].fields[19] , bench.dut.\u_us_burst.g_start[2].fields[18] ,
     bench.dut.\u_us_burst.g_start[2].fields[17] , bench.dut.\u_us_burst.g_start[2].fields[16] , bench.dut.\u_us_burst.g_start[2].fields[15] ,
     bench.dut.\u_us_burst.g_start[2].fields[14] , bench.dut.\u_us_burst.g_start[2].fields[13] , bench.dut.\u_us_burst.g_start[2].fields[12] ,
     bench.dut.\u_us_burst.g_start[2].fields[11] , bench.dut.\u_us_burst.g_start[2].fields[10] , bench.dut.\u_us_burst.g_start[2].fields[9] ,
     bench.dut.\u_us_burst.g_start[2].fields[8] , bench.dut.\u_us_burst.g_start[2].fields[7] , bench.dut.\u_us_burst.g_start[2].fields[6] ,
     bench.dut.\u_us_burst.g_start[2].fields[5] , bench.dut.\u_us_burst.g_start[2].fields[4] , bench.dut.\u_us_burst.g_start[2].fields[3] ,
     bench.dut.\u_us_burst.g_start[2].fields[2] , bench.dut.\u_us_burst.g_start[2].fields[1] , bench.dut.\u_us_burst.g_start[2].fields[0] };
  assign start_fields[3] =
    {bench.dut.\u_us_burst.g_start[3].fields[26] , bench.dut.\u_us_burst.g_start[3].fields[25] , bench.dut.\u_us_burst.g_start[3].fields[24] ,
     bench.dut.\u_us_burst.g_start[3].fields[23] , bench.dut.\u_us_burst.g_start[3].fields[22] , bench.dut.\u_us_burst.g_start[3].fields[21] ,
     bench.dut.\u_us_burst.g_start[3].fields[20] , bench.dut.\u_us_burst.g_start[3].fields[19] , bench.dut.\u_us_burst.g_start[3].fields[18] ,
     bench.dut.\u_us_burst.g_start[3].fields[17] , bench.dut.\u_us_burst.g_start[3].fields[16] , bench.dut.\u_us_burst.g_start[3].fields[15] ,
     bench.dut.\u_us_burst.g_start[3].fields[14] , bench.dut.\u_us_burst.g_start[3].fields[13] , bench.dut.\u_us_burst.g_start[3].fields[12] ,
     bench.dut.\u_us_burst.g_start[3].fields[11] , bench.dut.\u_us_burst.g_start[3].fields[10] , bench.dut.\u_us_burst.g_start[3].fields[9] ,
     bench.dut.\u_us_burst.g_start[3].fields[8] , bench.dut.\u_us_burst.g_start[3].fields[7] , bench.dut.\u_us_burst.g_start[3].fields[6] ,
     bench.dut.\u_us_burst.g_start[3].fields[5] , bench.dut.\u_us_burst.g_start[3].fields[4] , bench.dut.\u_us_burst.g_start[3].fields[3] ,
     bench.dut.\u_us_burst.g_start[3].fields[2] , bench.dut.\u_us_burst.g_start[3].fields[1] , bench.dut.\u_us_burst.g_start[3].fields[0] };
  assign start_fields[4] =
    {bench.dut.\u_us_burst.g_start[4].fields[26] , bench.dut.\u_us_burst.g_start[4].fields[25] , bench.dut.\u_us_burst.g_start[4].fields[24] ,
     bench.dut.\u_us_burst.g_start[4].fields[23] , bench.dut.\u_us_burst.g_start[4].fields[22] , bench.dut.\u_us_burst.g_start[4].fields[21] ,
     bench.dut.\u_us_burst.g_start[4].fields[20] , bench.dut.\u_us_burst.g_start[4].fields[19] , bench.dut.\u_us_burst.g_start[4].fields[18] ,
     bench.dut.\u_us_burst.g_start[4].fields[17] , bench.dut.\u_us_burst.g_start[4].fields[16] , bench.dut.\u_us_burst.g_start[4].fields[15] ,
     bench.dut.\u_us_burst.g_start[4].fields[14] , bench.dut.\u_us_burst.g_start[4].fields[13] , bench.dut.\u_us_burst.g_start[4].fields[12] ,
     bench.dut.\u_us_burst.g_start[4].fields[11] , bench.dut.\u_us_burst.g_start[4].fields[10] , bench.dut.\u_us_burst.g_start[4].fields[9] ,
     bench.dut.\u_us_burst.g_start[4].fields[8] , bench.dut.\u_us_burst.g_start[4].fields[7] , bench.dut.\u_us_burst.g_start[4].fields[6] ,
     bench.dut.\u_us_burst.g_start[4].fields[5] , bench.dut.\u_us_burst.g_start[4].fields[4] , bench.dut.\u_us_burst.g_start[4].fields[3] ,
     bench.dut.\u_us_burst.g_start[4].fields[2] , bench.dut.\u_us_burst.g_start[4].fields[1] , bench.dut.\u_us_burst.g_start[4].fields[0] };
  assign start_fields[5] =
    {bench.dut.\u_us_burst.g_start[5].fields[26] , bench.dut.\u_us_burst.g_start[5].fields[25] , bench.dut.\u_us_burst.g_start[5].fields[24] ,
     bench.dut.\u_us_burst.g_start[5].fields[23] , bench.dut.\u_us_burst.g_start[5].fields[22] , bench.dut.\u_us_burst.g_start[5].fields[21] ,
     bench.dut.\u_us_burst.g_start[5].fields[20] , bench.dut.\u_us_burst.g_start[5].fields[19] , bench.dut.\u_us_burst.g_start[5].fields[18] ,
     bench.dut.\u_us_burst.g_start[5].fields[17] , bench.dut.\u_us_burst.g_start[5].fields[16] , bench.dut.\u_us_burst.g_start[5].fields[15] ,
     bench.dut.\u_us_burst.g_start[5].fields[14] , bench.dut.\u_us_burst.g_start[5].fields[13] , bench.dut.\u_us_burst.g_start[5].fields[12] ,
     bench.dut.\u_us_burst.g_start[5].fields[11] , bench.dut.\u_us_burst.g_start[5].fields[10] , bench.dut.\u_us_burst.g_start[5].fields[9] ,
     bench.dut.\u_us_burst.g_start[5].fields[8] , bench.dut.\u_us_burst.g_start[5].fields[7] , bench.dut.\u_us_burst.g_start[5].fields[6] ,
     bench.dut.\u_us_burst.g_start[5].fields[5] , bench.dut.\u_us_burst.g_start[5].fields[4] , bench.dut.\u_us_burst.g_start[5].fields[3] ,
     bench.dut.\u_us_burst.g_start[5].fields[2] , bench.dut.\u_us_burst.g_start[5].fields[1] , bench.dut.\u_us_burst.g_start[5].fields[0] };
  assign start_fields[6] =
    {bench.dut.\u_us_burst.g_start[6].fields[26] , bench.dut.\u_us_burst.g_start[6].fields[25] , bench.dut.\u_us_burst.g_start[6].fields[24] ,
     bench.dut.\u_us_burst.g_start[6].fields[23] , bench.dut.\u_us_burst.g_start[6].fields[22] , bench.dut.\u_us_burst.g_start[6].fields[21] ,
     bench.dut.\u_us_burst.g_start[6].fields[20] , bench.dut.\u_us_burst.g_start[6].fields[19] , bench.dut.\u_us_burst.g_start[6].fields[18] ,
     bench.dut.\u_us_burst.g_start[6].fields[17] , bench.dut.\u_us_burst.g_start[6].fields[16] , bench.dut.\u_us_burst.g_start[6].fields[15] ,
     bench.dut.\u_us_burst.g_start[6].fields[14] , bench.dut.\u_us_burst.g_start[6].fields[13] , bench.dut.\u_us_burst.g_start[6].fields[12] ,
     bench.dut.\u_us_burst.g_start[6].fields[11] , bench.dut.\u_us_burst.g_start[6].fields[10] , bench.dut.\u_us_burst.g_start[6].fields[9] ,
     bench.dut.\u_us_burst.g_start[6].fields[8] , bench.dut.\u_us_burst.g_start[6].fields[7] , bench.dut.\u_us_burst.g_start[6].fields[6] ,
     bench.dut.\u_us_burst.g_start[6].fields[5] , bench.dut.\u_us_burst.g_start[6].fields[4] , bench.dut.\u_us_burst.g_start[6].fields[3] ,
     bench.dut.\u_us_burst.g_start[6].fields[2] , bench.dut.\u_us_burst.g_start[6].fields[1] , bench.dut.\u_us_burst.g_start[6].fields[0] };
  assign start_fields[7] =
    {bench.dut.\u_us_burst.g_start[7].fields[26] , bench.dut.\u_us_burst.g_start[7].fields[25] , bench.dut.\u_us_burst.g_start[7].fields[24] ,
     bench.dut.\u_us_burst.g_start[7].fields[23] , bench.dut.\u_us_burst.g_start[7].fields[22] , bench.dut.\u_us_burst.g_start[7].fields[21] ,
     bench.dut.\u_us_burst.g_start[7].fields[20] , bench.dut.\u_us_burst.g_start[7].fields[19] , bench.dut.\u_us_burst.g_start[7].fields[18] ,
     bench.dut.\u_us_burst.g_start[7].fields[17] , bench.dut.\u_us_burst.g_start[7].fields[16] , bench.dut.\u_us_burst.g_start[7].fields[15] ,
     bench.dut.\u_us_burst.g_start[7].fields[14] , bench.dut.\u_us_burst.g_start[7].fields[13] , bench.dut.\u_us_burst.g_start[7].fields[12] ,
     bench.dut.\u_us_burst.g_start[7].fields[11] , bench.dut.\u_us_burst.g_start[7].fields[10] , bench.dut.\u_us_burst.g_start[7].fields[9] ,
     bench.dut.\u_us_burst.g_start[7].fields[8] , bench.dut.\u_us_burst.g_start[7].fields[7] , bench.dut.\u_us_burst.g_start[7].fields[6] ,
     bench.dut.\u_us_burst.g_start[7].fields[5] , bench.dut.\u_us_burst.g_start[7].fields[4] , bench.dut.\u_us_burst.g_start[7].fields[3] ,
     bench.dut.\u_us_burst.g_start[7].fields[2] , bench.dut.\u_us_burst.g_start[7].fields[1] , bench.dut.\u_us_burst.g_start[7].fields[0] };
  assign start_fields[8] =
    {bench.dut.\u_us_burst.g_start[8].fields[26] , bench.dut.\u_us_burst.g_start[8].fields[25] , bench.dut.\u_us_burst.g_start[8].fields[24] ,
     bench.dut.\u_us_burst.g_start[8].fields[23] , bench.dut.\u_us_burst.g_start[8].fields[22] , bench.dut.\u_us_burst.g_start[8].fields[21] ,
     bench.dut.\u_us_burst.g_start[8].fields[20] , bench.dut.\u_us_burst.g_start[8].fields[19] , bench.dut.\u_us_burst.g_start[8].fields[18] ,
     bench.dut.\u_us_burst.g_start[8].fields[17] , bench.dut.\u_us_burst.g_start[8].fields[16] , bench.dut.\u_us_burst.g_start[8].fields[15] ,
     bench.dut.\u_us_burst.g_start[8].fields[14] , bench.dut.\u_us_burst.g_start[8].fields[13] , bench.dut.\u_us_burst.g_start[8].fields[12] ,
     bench.dut.\u_us_burst.g_start[8].fields[11] , bench.dut.\u_us_burst.g_start[8].fields[10] , bench.dut.\u_us_burst.g_start[8].fields[9] ,
     bench.dut.\u_us_burst.g_start[8].fields[8] , bench.dut.\u_us_burst.g_start[8].fields[7] , bench.dut.\u_us_burst.g_start[8].fields[6] ,
     bench.dut.\u_us_burst.g_start[8].fields[5] , bench.dut.\u_us_burst.g_start[8].fields[4] , bench.dut.\u_us_burst.g_start[8].fields[3] ,
     bench.dut.\u_us_burst.g_start[8].fields[2] , bench.dut.\u_us_burst.g_start[8].fields[1] , bench.dut.\u_us_burst.g_start[8].fields[0] };
  assign start_fields[9] =
    {bench.dut.\u_us_burst.g_start[9].fields[26] , bench.dut.\u_us_burst.g_start[9].fields[25] , bench.dut.\u_us_burst.g_start[9].fields[24] ,
     bench.dut.\u_us_burst.g_start[9].fields[23] , bench.dut.\u_us_burst.g_start[9].fields[22] , bench.dut.\u_us_burst.g_start[9].fields[21] ,
     bench.dut.\u_us_burst.g_start[9].fields[20] , bench.dut.\u_us_burst.g_start[9].fields[19] , bench.dut.\u_us_burst.g_start[9].fields[18] ,
     bench.dut.\u_us_burst.g_start[9].fields[17] , bench.dut.\u_us_burst.g_start[9].fields[16] , bench.dut.\u_us_burst.g_start[9].fields[15] ,
     bench.dut.\u_us_burst.g_start[9].fields[14] , bench.dut.\u_us_burst.g_start[9].fields[13] , bench.dut.\u_us_burst.g_start[9].fields[12] ,
     bench.dut.\u_us_burst.g_start[9].fields[11] , bench.dut.\u_us_burst.g_start[9].fields[10] , bench.dut.\u_us_burst.g_start[9].fields[9] ,
     bench.dut.\u_us_burst.g_start[9].fields[8] , bench.dut.\u_us_burst.g_start[9].fields[7] , bench.dut.\u_us_burst.g_start[9].fields[6] ,
     bench.dut.\u_us_burst.g_start[9].fields[5] , bench.dut.\u_us_burst.g_start[9].fields[4] , bench.dut.\u_us_burst.g_start[9].fields[3] ,
     bench.dut.\u_us_burst.g_start[9].fields[2] , bench.dut.\u_us_burst.g_start[9].fields[1] , bench.dut.\u_us_burst.g_start[9].fields[0] };
  assign start_fields[10] =
    {bench.dut.\u_us_burst.g_start[10].fields[26] , bench.dut.\u_us_burst.g_start[10].fields[25] , bench.dut.\u_us_burst.g_start[10].fields[24] ,
     bench.dut.\u_us_burst.g_start[10].fields[23] , bench.dut.\u_us_burst.g_start[10].fields[22] , bench.dut.\u_us_burst.g_start[10].fields[21] ,
     bench.dut.\u_us_burst.g_start[10].fields[20] , bench.dut.\u_us_burst.g_start[10].fields[19] , bench.dut.\u_us_burst.g_start[10].fields[18] ,
     bench.dut.\u_us_burst.g_start[10].fields[17] , bench.dut.\u_us_burst.g_start[10].fields[16] , bench.dut.\u_us_burst.g_start[10].fields[15] ,
     bench.dut.\u_us_burst.g_start[10].fields[14] , bench.dut.\u_us_burst.g_start[10].fields[13] , bench.dut.\u_us_burst.g_start[10].fields[12] ,
     bench.dut.\u_us_burst.g_start[10].fields[11] , bench.dut.\u_us_burst.g_start[10].fields[10] , bench.dut.\u_us_burst.g_start[10].fields[9] ,
     bench.dut.\u_us_burst.g_start[10].fields[8] , bench.dut.\u_us_burst.g_start[10].fields[7] , bench.dut.\u_us_burst.g_start[10].fields[6] ,
     bench.dut.\u_us_burst.g_start[10].fields[5] , bench.dut.\u_us_burst.g_start[10].fields[4] , bench.dut.\u_us_burst.g_start[10].fields[3] ,
     bench.dut.\u_us_burst.g_start[10].fields[2] , bench.dut.\u_us_burst.g_start[10].fields[1] , bench.dut.\u_us_burst.g_start[10].fields[0] };
  assign start_fields[11] =
    {bench.dut.\u_us_burst.g_start[11].fields[26] , bench.dut.\u_us_burst.g_start[11].fields[25] , bench.dut.\u_us_burst.g_start[11].fields[24] ,
     bench.dut.\u_us_burst.g_start[11].fields[23] , bench.dut.\u_us_burst.g_start[11].fields[22] , bench.dut.\u_us_burst.g_start[11].fields[21] ,
     bench.dut.\u_us_burst.g_start[11].fields[20] , bench.dut.\u_us_burst.g_start[11].fields[19] , bench.dut.\u_us_burst.g_start[11].fields[18] ,
     bench.dut.\u_us_burst.g_start[11].fields[17] , bench.dut.\u_us_burst.g_start[11].fields[16] , bench.dut.\u_us_burst.g_start[11].fields[15] ,
     bench.dut.\u_us_burst.g_start[11].fields[14] , bench.dut.\u_us_burst.g_start[11].fields[13] , bench.dut.\u_us_burst.g_start[11].fields[12] ,
     bench.dut.\u_us_burst.g_start[11].fields[11] , bench.dut.\u_us_burst.g_start[11].fields[10] , bench.dut.\u_us_burst.g_start[11].fields[9] ,
     bench.dut.\u_us_burst.g_start[11].fields[8] , bench.dut.\u_us_burst.g_start[11].fields[7] , bench.dut.\u_us_burst.g_start[11].fields[6] ,
     bench.dut.\u_us_burst.g_start[11].fields[5] , bench.dut.\u_us_burst.g_start[11].fields[4] , bench.dut.\u_us_burst.g_start[11].fields[3] ,
     bench.dut.\u_us_burst.g_start[11].fields[2] , bench.dut.\u_us_burst.g_start[11].fields[1] , bench.dut.\u_us_burst.g_start[11].fields[0] };
  assign start_fields[12] =
    {bench.dut.\u_us_burst.g_start[12].fields[26] , bench.dut.\u_us_burst.g_start[12].fields[25] , bench.dut.\u_us_burst.g_start[12].fields[24] ,
     bench.dut.\u_us_burst.g_start[12].fields[23] , bench.dut.\u_us_burst.g_start[12].fields[22] , bench.dut.\u_us_burst.g_start[12].fields[21] ,
     bench.dut.\u_us_burst.g_start[12].fields[20] , bench.dut.\u_us_burst.g_start[12].fields[19] , bench.dut.\u_us_burst.g_start[12].fields[18] ,
     bench.dut.\u_us_burst.g_start[12].fields[17] , bench.dut.\u_us_burst.g_start[12].fields[16] , bench.dut.\u_us_burst.g_start[12].fields[15] ,
     bench.dut.\u_us_burst.g_start[12].fields[14] , bench.dut.\u_us_burst.g_start[12].fields[13] , bench.dut.\u_us_burst.g_start[12].fields[12] ,
     bench.dut.\u_us_burst.g_start[12].fields[11] , bench.dut.\u_us_burst.g_start[12].fields[10] , bench.dut.\u_us_burst.g_start[12].fields[9] ,
     bench.dut.\u_us_burst.g_start[12].fields[8] , bench.dut.\u_us_burst.g_start[12].fields[7] , bench.dut.\u_us_burst.g_start[12].fields[6] ,
     bench.dut.\u_us_burst.g_start[12].fields[5] , bench.dut.\u_us_burst.g_start[12].fields[4] , bench.dut.\u_us_burst.g_start[12].fields[3] ,
     bench.dut.\u_us_burst.g_start[12].fields[2] , bench.dut.\u_us_burst.g_start[12].fields[1] , bench.dut.\u_us_burst.g_start[12].fields[0] };
  assign start_fields[13] =
    {bench.dut.\u_us_burst.g_start[13].fields[26] , bench.dut.\u_us_burst.g_start[13].fields[25] , bench.dut.\u_us_burst.g_start[13].fields[24] ,
     bench.dut.\u_us_burst.g_start[13].fields[23] , bench.dut.\u_us_burst.g_start[13].fields[22] , bench.dut.\u_us_burst.g_start[13].fields[21] ,
     bench.dut.\u_us_burst.g_start[13].fields[20] , bench.dut.\u_us_burst.g_start[13].fields[19] , bench.dut.\u_us_burst.g_start[13].fields[18] ,
     bench.dut.\u_us_burst.g_start[13].fields[17] , bench.dut.\u_us_burst.g_start[13].fields[16] , bench.dut.\u_us_burst.g_start[13].fields[15] ,
     bench.dut.\u_us_burst.g_start[13].fields[14] , bench.dut.\u_us_burst.g_start[13].fields[13] , bench.dut.\u_us_burst.g_start[13].fields[12] ,
     bench.dut.\u_us_burst.g_start[13].fields[11] , bench.dut.\u_us_burst.g_start[13].fields[10] , bench.dut.\u_us_burst.g_start[13].fields[9] ,
     bench.dut.\u_us_burst.g_start[13].fields[8] , bench.dut.\u_us_burst.g_start[13].fields[7] , bench.dut.\u_us_burst.g_start[13].fields[6] ,
     bench.dut.\u_us_burst.g_start[13].fields[5] , bench.dut.\u_us_burst.g_start[13].fields[4] , bench.dut.\u_us_burst.g_start[13].fields[3] ,
     bench.dut.\u_us_burst.g_start[13].fields[2] , bench.dut.\u_us_burst.g_start[13].fields[1] , bench.dut.\u_us_burst.g_start[13].fields[0] };
  assign start_fields[14] =
    {bench.dut.\u_us_burst.g_start[14].fields[26] , bench.dut.\u_us_burst.g_start[14].fields[25] , bench.dut.\u_us_burst.g_start[14].fields[24] ,
     bench.dut.\u_us_burst.g_start[14].fields[23] , bench.dut.\u_us_burst.g_start[14].fields[22] , bench.dut.\u_us_burst.g_start[14].fields[21] ,
     bench.dut.\u_us_burst.g_start[14].fields[20] , bench.dut.\u_us_burst.g_start[14].fields[19] , bench.dut.\u_us_burst.g_start[14].fields[18] ,
     bench.dut.\u_us_burst.g_start[14].fields[17] , bench.dut.\u_us_burst.g_start[14].fields[16] , bench.dut.\u_us_burst.g_start[14].fields[15] ,
     bench.dut.\u_us_burst.g_start[14].fields[14] , bench.dut.\u_us_burst.g_start[14].fields[13] , bench.dut.\u_us_burst.g_start[14].fields[12] ,
     bench.dut.\u_us_burst.g_start[14].fields[11] , bench.dut.\u_us_burst.g_start[14].fields[10] , bench.dut.\u_us_burst.g_start[14].fields[9] ,
     bench.dut.\u_us_burst.g_start[14].fields[8] , bench.dut.\u_us_burst.g_start[14].fields[7] , bench.dut.\u_us_burst.g_start[14].fields[6] ,
     bench.dut.\u_us_burst.g_start[14].fields[5] , bench.dut.\u_us_burst.g_start[14].fields[4] , bench.dut.\u_us_burst.g_start[14].fields[3] ,
     bench.dut.\u_us_burst.g_start[14].fields[2] , bench.dut.\u_us_burst.g_start[14].fields[1] , bench.dut.\u_us_burst.g_start[14].fields[0] };
  assign start_fields[15] =
    {bench.dut.\u_us_burst.g_start[15].fields[26] , bench.dut.\u_us_burst.g_start[15].fields[25] , bench.dut.\u_us_burst.g_start[15].fields[24] ,
     bench.dut.\u_us_burst.g_start[15].fields[23] , bench.dut.\u_us_burst.g_start[15].fields[22] , bench.dut.\u_us_burst.g_start[15].fields[21] ,
     bench.dut.\u_us_burst.g_start[15].fields[20] , bench.dut.\u_us_burst.g_start[15].fields[19] , bench.dut.\u_us_burst.g_start[15].fields[18] ,
     bench.dut.\u_us_burst.g_start[15].fields[17] , bench.dut.\u_us_burst.g_start[15].fields[16] , bench.dut.\u_us_burst.g_start[15].fields[15] ,
     bench.dut.\u_us_burst.g_start[15].fields[14] , bench.dut.\u_us_burst.g_start[15].fields[13] , bench.dut.\u_us_burst.g_start[15].fields[12] ,
     bench.dut.\u_us_burst.g_start[15].fields[11] , bench.dut.\u_us_burst.g_start[15].fields[10] , bench.dut.\u_us_burst.g_start[15].fields[9] ,
     bench.dut.\u_us_burst.g_start[15].fields[8] , bench.dut.\u_us_burst.g_start[15].fields[7] , bench.dut.\u_us_burst.g_start[15].fields[6] ,
     bench.dut.\u_us_burst.g_start[15].fields[5] , bench.dut.\u_us_burst.g_start[15].fields[4] , bench.dut.\u_us_burst.g_start[15].fields[3] ,
     bench.dut.\u_us_burst.g_start[15].fields[2] , bench.dut.\u_us_burst.g_start[15].fields[1] , bench.dut.\u_us_burst.g_start[15].fields[0] };
  wire [18:0] target_time = start_fields[start_read][18:0];
  wire [2:0]  target_frame = start_fields[start_read][21:19];
`else
  wire        counter_clk = bench.dut.u_us_burst.u_counter.clk;
  wire        counter_rst_n = bench.dut.u_us_burst.u_counter.rst_n;
  wire        ctr_load = bench.dut.u_us_burst.u_counter.ctr_load;
  wire [18:0] ctr_load_value = bench.dut.u_us_burst.u_counter.ctr_load_value;
  wire [18:0] cur_time = bench.dut.u_us_burst.cur_time;
  wire [2:0]  cur_frame = bench.dut.u_us_burst.cur_frame;
  wire [18:0] target_time = bench.dut.u_us_burst.start_head.target_time;
  wire [2:0]  target_frame = bench.dut.u_us_burst.start_head.target_frame;
`endif

  // Coverage that the run must reach
  int cover_offsets = 4;
  int cover_both_phases = 0;
  bit cover_resets = 0;

  initial begin
    void'($value$plusargs("cover_offsets=%d", cover_offsets));
    void'($value$plusargs("cover_both_phases=%d", cover_both_phases));
    cover_resets = $test$plusargs("cover_resets");
  end

  // Psync at the rx pins
  // The word that rx_pclk edge n registers holds stream bits 16n to 16n + 15, bit 15
  // first, so a Psync whose first bit is bit 15 - k of the word of edge e starts at
  // stream index P = 16e + k.
  longint      rx_edge = 0;
  logic [47:0] rx_window = '0;
  longint      psync_edge = -1;
  int          psync_offset = -1;

  always @(posedge bench.rx_pclk) begin
    rx_edge++;
    rx_window = {rx_window[31:0], bench.rx_data};
    for (int offset = 0; offset < 16; offset++) begin
      if (rx_window[47 - offset -: 32] == PSYNC) begin
        psync_edge = rx_edge - 2;
        psync_offset = offset;
      end
    end
  end

  // Resets seen at the pins since the last burst
  // Both count as one event where their low times overlap. The resets of the
  // bench's own start are not counted.
  bit  powered_up = 0;
  bit  rx_reset_low = 0;
  bit  core_reset_low = 0;
  bit  reset_overlap = 0;
  int  reset_kind = 0;

  always @(negedge bench.rx_pclk or negedge bench.core_clk) begin
    if (bench.rx_rst_n === 1'b0 && bench.core_rst_n === 1'b0)
      reset_overlap = 1;
    if (bench.rx_rst_n === 1'b0)
      rx_reset_low = 1;
    if (bench.core_rst_n === 1'b0)
      core_reset_low = 1;
    if (bench.rx_rst_n === 1'b1 && bench.core_rst_n === 1'b1 && (rx_reset_low || core_reset_low)) begin
      if (powered_up)
        reset_kind = reset_overlap ? 3 : rx_reset_low ? 1 : 2;
      powered_up = 1;
      rx_reset_low = 0;
      core_reset_low = 0;
      reset_overlap = 0;
    end
  end


  // Counter loads, seen at the counter's own clock edge
  // ctr_load is read on the counter's clock event, so the probe takes exactly what the
  // counter takes, including any effect of the order in which the simulator raises the
  // divided clock. The divider phase is told by the parity of the load edge from edge 0:
  // ln_clk edges on odd rx_pclk edges load at edge 5, and those on even edges at edge 6.
  int          load_count = 0;
  int          load_latency_count [PSYNC_LIMIT + 3];
  int          load_bad = 0;
  int          constant_bad = 0;
  longint      constant_seen = -1;
  bit          offset_phase_seen [16][2];
  int          last_phase = -1;

  always @(posedge counter_clk) begin
    if (counter_rst_n === 1'b1 && ctr_load === 1'b1) begin
      longint latency;
      longint constant;
      longint value;
      value = ctr_load_value;
      latency = (psync_edge < 0) ? -1 : rx_edge - psync_edge;
      constant = ((16 * rx_edge - (16 * psync_edge + psync_offset) - value) % FRAME_TIME + FRAME_TIME) % FRAME_TIME;
      load_count++;
      if (latency < 0 || latency > PSYNC_LIMIT + 2) begin
        load_bad++;
        $display("[%0t] latency: ERROR counter load at rx edge %0d with no Psync in the %0d edges before", $time,
                 rx_edge, PSYNC_LIMIT + 2);
      end else begin
        load_latency_count[latency]++;
        last_phase = (latency % 2 == 1) ? 0 : 1;
        offset_phase_seen[psync_offset][last_phase] = 1;
        if (latency > PSYNC_LIMIT) begin
          load_bad++;
          $display("[%0t] latency: ERROR Psync at offset %0d loaded the counter after %0d rx_pclk cycles", $time,
                   psync_offset, latency);
        end
        constant_seen = constant;
        if (constant != COUNTER_CONSTANT) begin
          constant_bad++;
          $display("[%0t] latency: ERROR Psync at offset %0d gives counter constant %0d, not %0d", $time,
                   psync_offset, constant, COUNTER_CONSTANT);
        end
      end
    end
  end

  // Grant start to the first burst bit, in ln_clk cycles
  // The start counts from the ln_clk edge after which the counter first lies within 32
  // bit times before the compare's target, which is the grant's own start time less the
  // 160 bit times that the design spends on the way to the pins. Only registers are
  // read, so the same measure holds for the RTL and the routed netlist.
  longint ln_edge = 0;
  longint seen_time [HISTORY];
  int     seen_frame [HISTORY];
  longint seen_target [HISTORY];
  int     seen_target_frame [HISTORY];
  logic   burst_before = 1'b0;
  int     grant_count = 0;
  int     grant_bad = 0;
  int     grant_line_bad = 0;
  int     grant_latency_count [2][GRANT_LIMIT + 3];
  int     grant_after_reset [4];

  function automatic longint joined_difference(input int target_frame, input longint target_time,
                                               input int frame, input longint time_value);
    int frame_difference;
    frame_difference = (target_frame - frame) & 7;
    if (frame_difference > 3)
      return -1;
    return frame_difference * FRAME_TIME + target_time - time_value;
  endfunction

  always @(posedge counter_clk) begin
    longint difference;
    longint counter_edge;
    longint first_edge;
    longint latency;
    longint bit_time;
    longint start_target;

    // Keep the counter and the target as the edge before this one left them
    seen_time[ln_edge % HISTORY] = cur_time;
    seen_frame[ln_edge % HISTORY] = cur_frame;
    seen_target[ln_edge % HISTORY] = target_time;
    seen_target_frame[ln_edge % HISTORY] = target_frame;

    // A burst leaves at the edge before the one that sees tx_burst_en first high
    if (counter_rst_n === 1'b1 && bench.tx_burst_en === 1'b1 && burst_before === 1'b0) begin
      first_edge = ln_edge - 1;
      counter_edge = -1;
      start_target = 0;
      for (longint index = ln_edge; index > ln_edge - HISTORY && index > 0; index--) begin
        difference = joined_difference(seen_target_frame[index % HISTORY], seen_target[index % HISTORY],
                                       seen_frame[index % HISTORY], seen_time[index % HISTORY]);
        if (difference >= 0 && difference < 32) begin
          counter_edge = index - 1;
          start_target = seen_target[index % HISTORY];
        end
      end
      latency = first_edge - counter_edge;
      grant_count++;
      grant_after_reset[reset_kind]++;
      reset_kind = 0;
      if (counter_edge < 0 || latency < 0) begin
        grant_bad++;
        $display("[%0t] latency: ERROR burst start with no counter reading near its target", $time);
      end else begin
        grant_latency_count[last_phase < 0 ? 0 : last_phase][latency > GRANT_LIMIT + 2 ? GRANT_LIMIT + 2 : latency]++;
        if (latency > GRANT_LIMIT) begin
          grant_bad++;
          $display("[%0t] latency: ERROR first burst bit %0d ln_clk cycles after the grant start", $time, latency);
        end

        // The word that takes the first bit must carry the start time
        bit_time = ((start_target + START_LEAD - seen_time[ln_edge % HISTORY]) % FRAME_TIME + FRAME_TIME) % FRAME_TIME;
        if (bit_time >= 32) begin
          grant_line_bad++;
          $display("[%0t] latency: ERROR first burst word carries counter time %0d, start time is %0d bits later",
                   $time, seen_time[ln_edge % HISTORY], bit_time);
        end
      end
    end
    burst_before = bench.tx_burst_en;
    ln_edge++;
  end

  // Report at the end of the bench's own run
  final begin
    int offsets_seen;
    int offsets_both;
    bit phases_seen [2];
    int psync_worst;
    int grant_worst;
    int failures;

    offsets_seen = 0;
    offsets_both = 0;
    phases_seen = '{0, 0};
    for (int offset = 0; offset < 16; offset++) begin
      if (offset_phase_seen[offset][0] || offset_phase_seen[offset][1])
        offsets_seen++;
      if (offset_phase_seen[offset][0] && offset_phase_seen[offset][1])
        offsets_both++;
      for (int phase = 0; phase < 2; phase++)
        phases_seen[phase] |= offset_phase_seen[offset][phase];
    end

    $display("latency: %0d counter loads over %0d Psync offsets, %0d of them in both phases", load_count,
             offsets_seen, offsets_both);
    for (int cycles = 0; cycles < PSYNC_LIMIT + 3; cycles++)
      if (load_latency_count[cycles] != 0)
        $display("latency: Psync to counter load %0d rx_pclk cycles, %0d times", cycles, load_latency_count[cycles]);
    for (int offset = 0; offset < 16; offset++)
      $display("latency: Psync offset %0d, ln_clk on odd edges %0d, on even edges %0d", offset,
               offset_phase_seen[offset][0], offset_phase_seen[offset][1]);
    for (int phase = 0; phase < 2; phase++)
      for (int cycles = 0; cycles < GRANT_LIMIT + 3; cycles++)
        if (grant_latency_count[phase][cycles] != 0)
          $display("latency: ln_clk on %s edges, %0d bursts left %0d ln_clk cycles after their start",
                   phase ? "even" : "odd", grant_latency_count[phase][cycles], cycles);
    $display("latency: bursts after no reset %0d, an rx reset %0d, a core reset %0d, both resets %0d",
             grant_after_reset[0], grant_after_reset[1], grant_after_reset[2], grant_after_reset[3]);
    if (bench.u_tx.delta_any)
      $display("latency: first burst bit at the tx pins %0d to %0d bit times after Psync, over %0d offsets",
               bench.u_tx.delta_min, bench.u_tx.delta_max, bench.u_tx.offsets_seen.num());
    psync_worst = -1;
    for (int cycles = 0; cycles < PSYNC_LIMIT + 3; cycles++)
      if (load_latency_count[cycles] != 0)
        psync_worst = cycles;
    grant_worst = -1;
    for (int cycles = 0; cycles < GRANT_LIMIT + 3; cycles++)
      if (grant_latency_count[0][cycles] + grant_latency_count[1][cycles] != 0)
        grant_worst = cycles;
    $display("FIGURE latency_psync_cycles %0d", psync_worst);
    $display("FIGURE latency_psync_constant %0d", constant_seen);
    $display("FIGURE latency_grant_cycles %0d", grant_worst);

    failures = 0;
    if (load_count == 0 || load_bad != 0 || constant_bad != 0) begin
      $display("latency: MISS latency_psync, %0d cycles, counter constant %0d against %0d, %0d loads late or unmatched",
               psync_worst, constant_seen, COUNTER_CONSTANT, load_bad);
      failures++;
    end
    if (grant_count == 0 || grant_bad != 0 || grant_line_bad != 0) begin
      $display("latency: MISS latency_grant, %0d cycles, %0d of %0d bursts late or unmatched, %0d off their start time",
               grant_worst, grant_bad, grant_count, grant_line_bad);
      failures++;
    end

    // The bursts at the pins, as the bench's PHY model saw them
    // A burst may leave one bit time early, where its start falls between two
    // upstream bits.
    if (!bench.u_tx.delta_any || bench.u_tx.delta_min < PIN_CONSTANT - 1 || bench.u_tx.delta_max > PIN_CONSTANT ||
        bench.u_tx.errors != 0 || bench.u_tx.bursts_missing != 0) begin
      $display("latency: MISS latency_pins, %0d to %0d bit times against %0d, %0d burst errors at the tx pins",
               bench.u_tx.delta_min, bench.u_tx.delta_max, PIN_CONSTANT, bench.u_tx.errors);
      failures++;
    end
    if (!phases_seen[0] || !phases_seen[1] || offsets_seen < cover_offsets || offsets_both < cover_both_phases) begin
      $display("latency: MISS latency_cover, %0d offsets of %0d, %0d in both phases of %0d, ln_clk on odd edges %0d, on even edges %0d",
               offsets_seen, cover_offsets, offsets_both, cover_both_phases, phases_seen[0], phases_seen[1]);
      failures++;
    end
    if (cover_resets && (grant_after_reset[1] == 0 || grant_after_reset[2] == 0 || grant_after_reset[3] == 0)) begin
      $display("latency: MISS latency_cover, bursts after an rx reset %0d, a core reset %0d, both resets %0d",
               grant_after_reset[1], grant_after_reset[2], grant_after_reset[3]);
      failures++;
    end
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
  end

endmodule
