// GPON ONU transmission convergence core

module bilimbi_gtc #(
  parameter int NUM_TCONT = 8
) (
  // PHY receive
  input  logic        rx_pclk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,

  // PHY transmit
  output logic [15:0] tx_data,
  output logic        tx_burst_en,
  output logic        tx_phase,

  // Bridge upstream
  input  logic        e_up_valid,
  input  logic [31:0] e_up_data,
  input  logic        e_up_last,
  output logic        e_up_ready,

  // Bridge downstream
  output logic        e_dn_valid,
  output logic [31:0] e_dn_data,
  output logic        e_dn_last,
  input  logic        e_dn_ready,

  // Core clock
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic clk_rx;
  logic clk_ln;
  logic clk_core;
  logic ln_div_q;
  logic rst_rx_n;
  logic rst_ln_n;
  logic rst_core_n;
  logic ln_reset_core;
  logic core_reset_ln;

  gtc_clk_rst u_clk_rst (
    .rx_pclk      (rx_pclk),
    .core_clk     (core_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rx_rst_n     (rx_rst_n),
    .core_rst_n   (core_rst_n),
    .clk_rx       (clk_rx),
    .clk_ln       (clk_ln),
    .clk_core     (clk_core),
    .ln_div_q     (ln_div_q),
    .rst_rx_n     (rst_rx_n),
    .rst_ln_n     (rst_ln_n),
    .rst_core_n   (rst_core_n),
    .ln_reset_core(ln_reset_core),
    .core_reset_ln(core_reset_ln)
  );

  // Line-side settings
  logic [7:0]              sh_onu_id;
  logic [17:0]             sh_eqd;
  logic [7:0]              sh_pre_byte;
  logic [4:0]              sh_pre_len;
  logic [23:0]             sh_delim;
  logic                    sh_up_en;
  logic [NUM_TCONT-1:0]    sh_alloc_en;
  logic [NUM_TCONT*12-1:0] sh_alloc_id;
  logic                    sh_valid;

  // Framer
  logic        fr_valid;
  logic [31:0] fr_data;
  logic [13:0] fr_word;
  logic        fr_sync;
  logic [1:0]  sync_state;
  logic        ev_sync;
  logic        ctr_load;
  logic [18:0] ctr_load_value;

  ds_framer u_ds_framer (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .clk_ln        (clk_ln),
    .rst_ln_n      (rst_ln_n),
    .scan_en       (scan_en),
    .ln_div_q      (ln_div_q),
    .rx_data       (rx_data),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_word       (fr_word),
    .fr_sync       (fr_sync),
    .sync_state    (sync_state),
    .ev_sync       (ev_sync),
    .ctr_load      (ctr_load),
    .ctr_load_value(ctr_load_value)
  );

  // PCBd and grants
  logic [2:0]  cur_frame;
  logic [18:0] cur_time;
  logic        gr_valid;
  logic [4:0]  gr_tcont;
  logic [2:0]  gr_frame;
  logic [18:0] gr_time;
  logic [15:0] gr_len;
  logic        gr_ploam;
  logic        gr_fec;
  logic [1:0]  gr_dbru;
  logic        gr_first;
  logic        gem_start;
  logic [15:0] gem_start_byte;
  logic        gem_none;
  logic        pd_valid;
  logic [31:0] pd_data;
  logic        pd_last;
  logic        ev_bip;
  logic [3:0]  ev_bip_bits;
  logic        ev_plend;
  logic        ev_bwmap_crc;
  logic        ev_ploamd_crc;

  ds_pcbd #(
    .NUM_TCONT(NUM_TCONT)
  ) u_ds_pcbd (
    .clk_ln        (clk_ln),
    .rst_ln_n      (rst_ln_n),
    .scan_en       (scan_en),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_word       (fr_word),
    .fr_sync       (fr_sync),
    .sh_valid      (sh_valid),
    .sh_onu_id     (sh_onu_id),
    .sh_eqd        (sh_eqd),
    .sh_alloc_en   (sh_alloc_en),
    .sh_alloc_id   (sh_alloc_id),
    .cur_frame     (cur_frame),
    .gr_valid      (gr_valid),
    .gr_tcont      (gr_tcont),
    .gr_frame      (gr_frame),
    .gr_time       (gr_time),
    .gr_len        (gr_len),
    .gr_ploam      (gr_ploam),
    .gr_fec        (gr_fec),
    .gr_dbru       (gr_dbru),
    .gr_first      (gr_first),
    .gem_start     (gem_start),
    .gem_start_byte(gem_start_byte),
    .gem_none      (gem_none),
    .pd_valid      (pd_valid),
    .pd_data       (pd_data),
    .pd_last       (pd_last),
    .ev_bip        (ev_bip),
    .ev_bip_bits   (ev_bip_bits),
    .ev_plend      (ev_plend),
    .ev_bwmap_crc  (ev_bwmap_crc),
    .ev_ploamd_crc (ev_ploamd_crc)
  );

  // GEM delineation and Port-ID map
  logic        pm_men;
  logic        pm_ren;
  logic [7:0]  pm_addr;
  logic [15:0] pm_dout;
  logic        pm_a_men;
  logic        pm_a_wen;
  logic [7:0]  pm_a_addr;
  logic [15:0] pm_a_din;
  logic        pid_req;
  logic [7:0]  pid_addr;
  logic [15:0] pid_data;
  logic        pid_ack;
  logic        pid_map_ready;
  logic        gm_valid;
  logic        gm_head;
  logic [31:0] gm_data;
  logic [2:0]  gm_bytes;
  logic        gm_second;
  logic        gm_second_head;
  logic [31:0] gm_second_data;
  logic [2:0]  gm_second_bytes;
  logic        gm_room;
  logic        ev_hec_fixed;
  logic        ev_hec_bad;
  logic        ev_gem_drop;

  ds_gem u_ds_gem (
    .clk_ln         (clk_ln),
    .rst_ln_n       (rst_ln_n),
    .scan_en        (scan_en),
    .fr_valid       (fr_valid),
    .fr_data        (fr_data),
    .fr_word        (fr_word),
    .fr_sync        (fr_sync),
    .gem_start      (gem_start),
    .gem_start_byte (gem_start_byte),
    .gem_none       (gem_none),
    .pm_men         (pm_men),
    .pm_ren         (pm_ren),
    .pm_addr        (pm_addr),
    .pm_dout        (pm_dout),
    .pid_req        (pid_req),
    .pid_addr       (pid_addr),
    .pid_data       (pid_data),
    .pid_ack        (pid_ack),
    .pid_map_ready  (pid_map_ready),
    .gm_valid       (gm_valid),
    .gm_head        (gm_head),
    .gm_data        (gm_data),
    .gm_bytes       (gm_bytes),
    .gm_second      (gm_second),
    .gm_second_head (gm_second_head),
    .gm_second_data (gm_second_data),
    .gm_second_bytes(gm_second_bytes),
    .gm_room        (gm_room),
    .ev_hec_fixed   (ev_hec_fixed),
    .ev_hec_bad     (ev_hec_bad),
    .ev_gem_drop    (ev_gem_drop)
  );

  ram_2p_256x16 u_pid_map (
    .a_clk (clk_core),
    .a_men (pm_a_men),
    .a_wen (pm_a_wen),
    .a_addr(pm_a_addr),
    .a_din (pm_a_din),
    .b_clk (clk_ln),
    .b_men (pm_men),
    .b_ren (pm_ren),
    .b_addr(pm_addr),
    .b_dout(pm_dout)
  );

  // Downstream crossing
  logic        ev_grant_drop;
  logic [7:0]  ev_drop_seq;
  logic        ev_grant_skip;
  logic [7:0]  ev_skip_seq;
  logic [9:0]  ev_strobe;
  logic        dn_valid;
  logic [1:0]  dn_kind;
  logic [31:0] dn_data;
  logic [2:0]  dn_bytes;
  logic        dn_last;

  assign ev_strobe = {ev_grant_skip, ev_grant_drop, ev_sync, ev_gem_drop, ev_hec_bad,
                      ev_hec_fixed, ev_ploamd_crc, ev_bwmap_crc, ev_plend, ev_bip};

  ds_cdc #(.NUM_TCONT(NUM_TCONT)) u_ds_cdc (
    .clk_ln         (clk_ln),
    .rst_ln_n       (rst_ln_n),
    .core_reset_ln  (core_reset_ln),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ln_reset_core  (ln_reset_core),
    .scan_en        (scan_en),
    .gm_valid       (gm_valid),
    .gm_head        (gm_head),
    .gm_data        (gm_data),
    .gm_bytes       (gm_bytes),
    .gm_second      (gm_second),
    .gm_second_head (gm_second_head),
    .gm_second_data (gm_second_data),
    .gm_second_bytes(gm_second_bytes),
    .gm_room        (gm_room),
    .pd_valid       (pd_valid),
    .pd_data        (pd_data),
    .pd_last        (pd_last),
    .ev_strobe      (ev_strobe),
    .ev_bip_bits    (ev_bip_bits),
    .ev_sync_state  (sync_state),
    .ev_drop_seq    (ev_drop_seq),
    .ev_skip_seq    (ev_skip_seq),
    .dn_valid       (dn_valid),
    .dn_kind        (dn_kind),
    .dn_data        (dn_data),
    .dn_bytes       (dn_bytes),
    .dn_last        (dn_last)
  );

  // Reassembly
  logic [1:0]   r_men;
  logic [1:0]   r_wen;
  logic [1:0]   r_ren;
  logic [17:0]  r_addr;
  logic [127:0] r_din;
  logic [127:0] r_dout;
  logic         ra_valid;
  logic         ra_ready;
  logic [31:0]  ra_data;
  logic         ra_last;
  logic [1:0]   ra_drop;

  ds_reassembly u_ds_reassembly (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ln_reset_core(ln_reset_core),
    .scan_en      (scan_en),
    .dn_valid     (dn_valid),
    .dn_kind      (dn_kind),
    .dn_data      (dn_data),
    .r_men        (r_men),
    .r_wen        (r_wen),
    .r_ren        (r_ren),
    .r_addr       (r_addr),
    .r_din        (r_din),
    .r_dout       (r_dout),
    .ra_valid     (ra_valid),
    .ra_ready     (ra_ready),
    .ra_data      (ra_data),
    .ra_last      (ra_last),
    .ra_drop      (ra_drop)
  );

  ram_sp_512x64 u_reasm0 (
    .clk (clk_core),
    .men (r_men[0]),
    .wen (r_wen[0]),
    .ren (r_ren[0]),
    .addr(r_addr[8:0]),
    .din (r_din[63:0]),
    .dout(r_dout[63:0])
  );

  ram_sp_512x64 u_reasm1 (
    .clk (clk_core),
    .men (r_men[1]),
    .wen (r_wen[1]),
    .ren (r_ren[1]),
    .addr(r_addr[17:9]),
    .din (r_din[127:64]),
    .dout(r_dout[127:64])
  );

  // East streams and registers
  logic        rr_valid;
  logic        rr_ready;
  logic [7:0]  rr_tag;
  logic [15:0] rr_addr;
  logic [31:0] rr_data;
  logic        tx_ploamd_drop;
  logic [7:0]  tx_event_drop;
  logic        uq_valid;
  logic        uq_ready;
  logic        uq_first;
  logic [31:0] uq_data;
  logic        uq_last;
  logic        uq_error;
  logic        cq_valid;
  logic        cq_ready;
  logic        cq_write;
  logic [7:0]  cq_tag;
  logic [15:0] cq_addr;
  logic [31:0] cq_data;
  logic        pu_valid;
  logic [87:0] pu_data;
  logic        pu_read;
  logic        pu_pop;
  logic        pu_return;
  logic        pu_rewind;
  logic        rx_malformed;
  logic        rx_ploamu_drop;

  east_tx #(.NUM_TCONT(NUM_TCONT)) u_east_tx (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ln_reset_core (ln_reset_core),
    .scan_en       (scan_en),
    .e_dn_valid    (e_dn_valid),
    .e_dn_data     (e_dn_data),
    .e_dn_last     (e_dn_last),
    .e_dn_ready    (e_dn_ready),
    .rr_valid      (rr_valid),
    .rr_ready      (rr_ready),
    .rr_tag        (rr_tag),
    .rr_addr       (rr_addr),
    .rr_data       (rr_data),
    .dn_valid      (dn_valid),
    .dn_kind       (dn_kind),
    .dn_data       (dn_data),
    .dn_last       (dn_last),
    .ra_valid      (ra_valid),
    .ra_ready      (ra_ready),
    .ra_data       (ra_data),
    .ra_last       (ra_last),
    .tx_ploamd_drop(tx_ploamd_drop),
    .tx_event_drop (tx_event_drop)
  );

  east_rx #(
    .NUM_TCONT(NUM_TCONT)
  ) u_east_rx (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .e_up_valid    (e_up_valid),
    .e_up_data     (e_up_data),
    .e_up_last     (e_up_last),
    .e_up_ready    (e_up_ready),
    .uq_valid      (uq_valid),
    .uq_ready      (uq_ready),
    .uq_first      (uq_first),
    .uq_data       (uq_data),
    .uq_last       (uq_last),
    .uq_error      (uq_error),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_write      (cq_write),
    .cq_tag        (cq_tag),
    .cq_addr       (cq_addr),
    .cq_data       (cq_data),
    .pu_valid      (pu_valid),
    .pu_data       (pu_data),
    .pu_read       (pu_read),
    .pu_pop        (pu_pop),
    .pu_return     (pu_return),
    .pu_rewind     (pu_rewind),
    .rx_malformed  (rx_malformed),
    .rx_ploamu_drop(rx_ploamu_drop)
  );

  logic                    cfg_up_en;
  logic                    cfg_rdi;
  logic [7:0]              cfg_onu_id;
  logic [17:0]             cfg_eqd;
  logic [7:0]              cfg_pre_byte;
  logic [4:0]              cfg_pre_len;
  logic [23:0]             cfg_delim;
  logic [NUM_TCONT*12-1:0] tcont_alloc_id;
  logic [NUM_TCONT-1:0]    tcont_alloc_en;
  logic [NUM_TCONT*2-1:0]  tcont_type;
  logic [NUM_TCONT*7-1:0]  tcont_cap;
  logic [NUM_TCONT*7-1:0]  tcont_occ;
  logic                    set_changed;
  logic                    copy_hold;
  logic                    copy_done;
  logic                    ev_tail_drop;
  logic [4:0]              ev_tail_tcont;
  logic                    ev_flush_drop;
  logic [4:0]              ev_flush_tcont;

  cfg_regs #(
    .NUM_TCONT(NUM_TCONT)
  ) u_cfg_regs (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .ln_reset_core (ln_reset_core),
    .scan_en       (scan_en),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_write      (cq_write),
    .cq_tag        (cq_tag),
    .cq_addr       (cq_addr),
    .cq_data       (cq_data),
    .rr_valid      (rr_valid),
    .rr_ready      (rr_ready),
    .rr_tag        (rr_tag),
    .rr_addr       (rr_addr),
    .rr_data       (rr_data),
    .dn_valid      (dn_valid),
    .dn_kind       (dn_kind),
    .dn_data       (dn_data),
    .ra_drop       (ra_drop),
    .rx_malformed  (rx_malformed),
    .rx_ploamu_drop(rx_ploamu_drop),
    .tx_ploamd_drop(tx_ploamd_drop),
    .tx_event_drop (tx_event_drop),
    .ev_tail_drop  (ev_tail_drop),
    .ev_tail_tcont (ev_tail_tcont),
    .ev_flush_drop (ev_flush_drop),
    .ev_flush_tcont(ev_flush_tcont),
    .tcont_occ     (tcont_occ),
    .cfg_up_en     (cfg_up_en),
    .cfg_rdi       (cfg_rdi),
    .cfg_onu_id    (cfg_onu_id),
    .cfg_eqd       (cfg_eqd),
    .cfg_pre_byte  (cfg_pre_byte),
    .cfg_pre_len   (cfg_pre_len),
    .cfg_delim     (cfg_delim),
    .tcont_alloc_id(tcont_alloc_id),
    .tcont_alloc_en(tcont_alloc_en),
    .tcont_type    (tcont_type),
    .tcont_cap     (tcont_cap),
    .set_changed   (set_changed),
    .copy_hold     (copy_hold),
    .copy_done     (copy_done),
    .pm_a_men      (pm_a_men),
    .pm_a_wen      (pm_a_wen),
    .pm_a_addr     (pm_a_addr),
    .pm_a_din      (pm_a_din),
    .pid_req       (pid_req),
    .pid_addr      (pid_addr),
    .pid_data      (pid_data),
    .pid_ack       (pid_ack),
    .pid_map_ready (pid_map_ready)
  );

  cfg_shadow #(
    .NUM_TCONT(NUM_TCONT)
  ) u_cfg_shadow (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ln_reset_core(ln_reset_core),
    .set_changed  (set_changed),
    .cfg_onu_id   (cfg_onu_id),
    .cfg_eqd      (cfg_eqd),
    .cfg_pre_byte (cfg_pre_byte),
    .cfg_pre_len  (cfg_pre_len),
    .cfg_delim    (cfg_delim),
    .cfg_up_en    (cfg_up_en),
    .cfg_alloc_en (tcont_alloc_en),
    .cfg_alloc_id (tcont_alloc_id),
    .copy_hold    (copy_hold),
    .copy_done    (copy_done),
    .clk_ln       (clk_ln),
    .rst_ln_n     (rst_ln_n),
    .core_reset_ln(core_reset_ln),
    .scan_en      (scan_en),
    .sh_onu_id    (sh_onu_id),
    .sh_eqd       (sh_eqd),
    .sh_pre_byte  (sh_pre_byte),
    .sh_pre_len   (sh_pre_len),
    .sh_delim     (sh_delim),
    .sh_up_en     (sh_up_en),
    .sh_alloc_en  (sh_alloc_en),
    .sh_alloc_id  (sh_alloc_id),
    .sh_valid     (sh_valid)
  );

  // Upstream queues
  logic [NUM_TCONT-1:0] frame_ready;
  logic [NUM_TCONT-1:0] frame_unread;
  logic [NUM_TCONT-1:0] head_held;
  logic                 qc_valid;
  logic                 qc_ready;
  logic [2:0]           qc_op;
  logic                 qc_end;
  logic [4:0]           qc_tcont;
  logic [3:0]           qc_word;
  logic                 qc_head_last;
  logic                 qr_valid;
  logic [63:0]          qr_data;
  logic [3:0]           q_men;
  logic [3:0]           q_wen;
  logic [3:0]           q_ren;
  logic [35:0]          q_addr;
  logic [255:0]         q_din;
  logic [255:0]         q_dout;

  us_queue #(
    .NUM_TCONT(NUM_TCONT)
  ) u_us_queue (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .uq_valid     (uq_valid),
    .uq_ready     (uq_ready),
    .uq_first     (uq_first),
    .uq_data      (uq_data),
    .uq_last      (uq_last),
    .uq_error     (uq_error),
    .tcont_cap    (tcont_cap),
    .tcont_occ    (tcont_occ),
    .frame_ready  (frame_ready),
    .frame_unread (frame_unread),
    .head_held    (head_held),
    .ev_tail_drop (ev_tail_drop),
    .ev_tail_tcont(ev_tail_tcont),
    .qc_valid     (qc_valid),
    .qc_ready     (qc_ready),
    .qc_op        (qc_op),
    .qc_end       (qc_end),
    .qc_tcont     (qc_tcont),
    .qc_word      (qc_word),
    .qc_head_last (qc_head_last),
    .qr_valid     (qr_valid),
    .qr_data      (qr_data),
    .q_men        (q_men),
    .q_wen        (q_wen),
    .q_ren        (q_ren),
    .q_addr       (q_addr),
    .q_din        (q_din),
    .q_dout       (q_dout)
  );

  ram_sp_512x64 u_queue0 (
    .clk (clk_core),
    .men (q_men[0]),
    .wen (q_wen[0]),
    .ren (q_ren[0]),
    .addr(q_addr[8:0]),
    .din (q_din[63:0]),
    .dout(q_dout[63:0])
  );

  ram_sp_512x64 u_queue1 (
    .clk (clk_core),
    .men (q_men[1]),
    .wen (q_wen[1]),
    .ren (q_ren[1]),
    .addr(q_addr[17:9]),
    .din (q_din[127:64]),
    .dout(q_dout[127:64])
  );

  ram_sp_512x64 u_queue2 (
    .clk (clk_core),
    .men (q_men[2]),
    .wen (q_wen[2]),
    .ren (q_ren[2]),
    .addr(q_addr[26:18]),
    .din (q_din[191:128]),
    .dout(q_dout[191:128])
  );

  ram_sp_512x64 u_queue3 (
    .clk (clk_core),
    .men (q_men[3]),
    .wen (q_wen[3]),
    .ren (q_ren[3]),
    .addr(q_addr[35:27]),
    .din (q_din[255:192]),
    .dout(q_dout[255:192])
  );

  // Grant records from line to core
  logic        rec_valid;
  logic        rec_ready;
  logic [33:0] rec_data;
  logic        grant_valid;
  logic        grant_ready;
  logic [33:0] grant_data;
  logic        up_flush_req;
  logic        up_flush_ack;
  logic        up_flush_ln;
  logic        up_flush_core;

  // Hold the records of a map's grants of ours (2 x NT), since the writer can wait
  // for an earlier burst to start while us_burst takes grants ahead
  gtc_async_fifo #(
    .WIDTH     (34),
    .DEPTH_LOG2($clog2(2 * NUM_TCONT))
  ) u_grant_fifo (
    .scan_en (scan_en),
    .wr_clk  (clk_ln),
    .wr_rst_n(rst_ln_n),
    .wr_clear(up_flush_ln),
    .wr_valid(rec_valid),
    .wr_ready(rec_ready),
    .wr_room (),
    .wr_data (rec_data),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_clear(up_flush_core),
    .rd_valid(grant_valid),
    .rd_ready(grant_ready),
    .rd_data (grant_data)
  );

  // Grant outcomes and frame events from line to core
  // An entry holds an event, an outcome or both, and us_payload applies the
  // event first.
  logic        go_valid;
  logic        go_sent;
  logic        go_toggle;
  logic [7:0]  go_seq;
  logic [1:0]  go_event;
  logic [4:0]  go_event_tcont;
  logic        oc_entry;
  logic        oc_outcome;
  logic        oc_valid;
  logic        oc_sent;
  logic        oc_toggle;
  logic [7:0]  oc_seq;
  logic [1:0]  oc_event_raw;
  logic [1:0]  oc_event;
  logic [4:0]  oc_event_tcont;
  logic [7:0]  up_hurry_gray;

  gtc_async_fifo #(
    .WIDTH     (18),
    .DEPTH_LOG2(3)
  ) u_outcome_fifo (
    .scan_en (scan_en),
    .wr_clk  (clk_ln),
    .wr_rst_n(rst_ln_n),
    .wr_clear(core_reset_ln),
    .wr_valid(go_valid || go_event != 2'd0),
    .wr_ready(),
    .wr_room (),
    .wr_data ({go_event, go_event_tcont, go_valid, go_toggle, go_sent, go_seq}),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_core_n),
    .rd_clear(ln_reset_core),
    .rd_valid(oc_entry),
    .rd_ready(1'b1),
    .rd_data ({oc_event_raw, oc_event_tcont, oc_outcome, oc_toggle, oc_sent, oc_seq})
  );

  assign oc_valid = oc_entry && oc_outcome;
  assign oc_event = oc_entry ? oc_event_raw : 2'd0;

  // Burst payload
  logic        st_a_men;
  logic        st_a_wen;
  logic [7:0]  st_a_addr;
  logic [31:0] st_a_din;
  logic [8:0]  stage_wr_gray;
  logic [8:0]  stage_rd_gray;

  us_payload #(
    .NUM_TCONT(NUM_TCONT)
  ) u_us_payload (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .ln_reset_core (ln_reset_core),
    .rd_valid      (grant_valid),
    .rd_ready      (grant_ready),
    .rd_data       (grant_data),
    .up_flush_req  (up_flush_req),
    .up_flush_ack  (up_flush_ack),
    .up_flush_core (up_flush_core),
    .cfg_onu_id    (cfg_onu_id),
    .cfg_rdi       (cfg_rdi),
    .tcont_type    (tcont_type),
    .tcont_occ     (tcont_occ),
    .frame_ready   (frame_ready),
    .frame_unread  (frame_unread),
    .head_held     (head_held),
    .oc_valid      (oc_valid),
    .oc_sent       (oc_sent),
    .oc_toggle     (oc_toggle),
    .oc_seq        (oc_seq),
    .oc_event      (oc_event),
    .oc_event_tcont(oc_event_tcont),
    .up_hurry_gray (up_hurry_gray),
    .pu_valid      (pu_valid),
    .pu_data       (pu_data),
    .pu_read       (pu_read),
    .pu_pop        (pu_pop),
    .pu_return     (pu_return),
    .pu_rewind     (pu_rewind),
    .qc_valid      (qc_valid),
    .qc_ready      (qc_ready),
    .qc_op         (qc_op),
    .qc_end        (qc_end),
    .qc_tcont      (qc_tcont),
    .qc_word       (qc_word),
    .qc_head_last  (qc_head_last),
    .qr_valid      (qr_valid),
    .qr_data       (qr_data),
    .st_a_men      (st_a_men),
    .st_a_wen      (st_a_wen),
    .st_a_addr     (st_a_addr),
    .st_a_din      (st_a_din),
    .stage_wr_gray (stage_wr_gray),
    .stage_rd_gray (stage_rd_gray),
    .ev_flush_drop (ev_flush_drop),
    .ev_flush_tcont(ev_flush_tcont)
  );

  // Staging memory
  logic        st_b_men;
  logic        st_b_ren;
  logic [7:0]  st_b_addr;
  logic [31:0] st_b_dout;

  ram_2p_256x32 u_stage (
    .a_clk (clk_core),
    .a_men (st_a_men),
    .a_wen (st_a_wen),
    .a_addr(st_a_addr),
    .a_din (st_a_din),
    .b_clk (clk_ln),
    .b_men (st_b_men),
    .b_ren (st_b_ren),
    .b_addr(st_b_addr),
    .b_dout(st_b_dout)
  );

  // Grant queue
  logic        hd_valid;
  logic        hd_ready;
  logic [7:0]  hd_seq;
  logic [2:0]  hd_frame;
  logic [18:0] hd_time;
  logic [15:0] hd_len;
  logic        hd_fec;
  logic        hd_first;
  logic [4:0]  hd_tcont;
  logic        hd_ploam;
  logic [1:0]  hd_dbru;
  logic        gq_drop;
  logic [7:0]  gq_drop_seq;

  us_grant #(
    .NUM_TCONT(NUM_TCONT)
  ) u_us_grant (
    .clk_ln     (clk_ln),
    .rst_ln_n   (rst_ln_n),
    .scan_en    (scan_en),
    .up_flush_ln(up_flush_ln),
    .sh_pre_len (sh_pre_len),
    .cur_frame  (cur_frame),
    .cur_time   (cur_time),
    .gr_valid   (gr_valid),
    .gr_tcont   (gr_tcont),
    .gr_frame   (gr_frame),
    .gr_time    (gr_time),
    .gr_len     (gr_len),
    .gr_ploam   (gr_ploam),
    .gr_fec     (gr_fec),
    .gr_dbru    (gr_dbru),
    .gr_first   (gr_first),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .hd_valid   (hd_valid),
    .hd_ready   (hd_ready),
    .hd_seq     (hd_seq),
    .hd_frame   (hd_frame),
    .hd_time    (hd_time),
    .hd_len     (hd_len),
    .hd_fec     (hd_fec),
    .hd_first   (hd_first),
    .hd_tcont   (hd_tcont),
    .hd_ploam   (hd_ploam),
    .hd_dbru    (hd_dbru),
    .gq_drop    (gq_drop),
    .gq_drop_seq(gq_drop_seq)
  );

  // Burst builder
  us_burst #(
    .NUM_TCONT(NUM_TCONT)
  ) u_us_burst (
    .clk_ln        (clk_ln),
    .rst_ln_n      (rst_ln_n),
    .scan_en       (scan_en),
    .ctr_load      (ctr_load),
    .ctr_load_value(ctr_load_value),
    .cur_frame     (cur_frame),
    .cur_time      (cur_time),
    .fr_sync       (fr_sync),
    .core_reset_ln (core_reset_ln),
    .up_flush_ack  (up_flush_ack),
    .up_flush_req  (up_flush_req),
    .up_flush_ln   (up_flush_ln),
    .sh_valid      (sh_valid),
    .sh_up_en      (sh_up_en),
    .sh_onu_id     (sh_onu_id),
    .sh_pre_byte   (sh_pre_byte),
    .sh_pre_len    (sh_pre_len),
    .sh_delim      (sh_delim),
    .hd_valid      (hd_valid),
    .hd_ready      (hd_ready),
    .hd_seq        (hd_seq),
    .hd_frame      (hd_frame),
    .hd_time       (hd_time),
    .hd_len        (hd_len),
    .hd_fec        (hd_fec),
    .hd_first      (hd_first),
    .hd_tcont      (hd_tcont),
    .hd_ploam      (hd_ploam),
    .hd_dbru       (hd_dbru),
    .gq_drop       (gq_drop),
    .gq_drop_seq   (gq_drop_seq),
    .st_b_men      (st_b_men),
    .st_b_ren      (st_b_ren),
    .st_b_addr     (st_b_addr),
    .st_b_dout     (st_b_dout),
    .stage_wr_gray (stage_wr_gray),
    .stage_rd_gray (stage_rd_gray),
    .tx_data       (tx_data),
    .tx_burst_en   (tx_burst_en),
    .tx_phase      (tx_phase),
    .ev_grant_drop (ev_grant_drop),
    .ev_drop_seq   (ev_drop_seq),
    .ev_grant_skip (ev_grant_skip),
    .ev_skip_seq   (ev_skip_seq),
    .go_valid      (go_valid),
    .go_sent       (go_sent),
    .go_toggle     (go_toggle),
    .go_seq        (go_seq),
    .go_event      (go_event),
    .go_event_tcont(go_event_tcont),
    .up_hurry_gray (up_hurry_gray)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
