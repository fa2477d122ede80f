// Waveform of the staging FIFO around the dropped grants
module trace_dump;
  initial begin
    $dumpfile("/var/cache/trace/staging.vcd");
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_payload.state);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_payload.grant_seq);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_payload.u_stage_wr.write_pointer);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.u_reader.state);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.u_reader.issue_ptr);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.u_reader.write_ptr);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.u_reader.chk_seq);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.u_reader.words_left);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.ev_grant_drop);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.ev_drop_seq);
    $dumpvars(0, bilimbi_gtc_tb.dut.u_us_burst.ev_grant_skip);
    $dumpvars(0, bilimbi_gtc_tb.dut.tx_burst_en);
  end
endmodule
bind bilimbi_gtc_tb trace_dump u_trace_dump();
