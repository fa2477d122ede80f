Units and their connections
===========================

``bilimbi_gtc`` is one flat block. Its top module only connects the units
below; every unit is one module in one file under ``rtl/``, and its
sub-modules are files of their own. This page fixes the signals between
units, so that each unit can be written and tested against it. Signal names
are those of the top module. ``NT`` stands for the parameter ``NUM_TCONT``
(8 to 32) and ``TW`` for its index width, 5.

Clocks and resets
-----------------

``gtc_clk_rst`` holds the three root clock muxes, the divider and the reset
synchronizers.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - clk_rx, clk_ln, clk_core
     - gtc_clk_rst, all
     - rx_pclk, rx_pclk / 2 and core_clk, each behind a clock mux that selects scan_clk when test_mode is 1
   * - rst_rx_n, rst_ln_n, rst_core_n
     - gtc_clk_rst, all
     - asserted asynchronously with the pin, released by a two-stage synchronizer in the domain; held inactive in test mode
   * - ln_div_q
     - gtc_clk_rst, ds_framer
     - the divider register (clk_rx domain), 1 in the rx_pclk cycle that ends with an ln_clk falling edge; every clk_rx register read on clk_ln changes only at edges where it is 1
   * - ln_reset_core
     - gtc_clk_rst, core units
     - 1 while the line side (rx_rst_n) is in reset, synchronized into clk_core for assertion and release; a synchronous clear
   * - core_reset_ln
     - gtc_clk_rst, ln units
     - 1 while core_rst_n is in reset, synchronized into clk_ln for assertion and release; a synchronous clear

A unit never uses the other domain's reset as an asynchronous reset. Where
its state must follow the other side's reset, it clears synchronously on
``ln_reset_core`` or ``core_reset_ln``. This keeps a reset of one side from
changing a register of the running side inside its setup window.

Downstream, line side
---------------------

``ds_framer`` (clk_rx, then clk_ln) gives one descrambled word per ln_clk
cycle while in sync:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - fr_valid
     - 1
     - a word of a frame in sync
   * - fr_data
     - 32
     - descrambled word, first byte in 31:24; word 0 is Psync
   * - fr_word
     - 14
     - word index in the frame, 0 to 9,719
   * - fr_sync
     - 1
     - state is sync (fr_valid is only set in sync)
   * - sync_state
     - 2
     - 0 hunt, 1 pre-sync, 2 sync
   * - ctr_load, ctr_load_value
     - 1, 19
     - load strobe and value for the upstream frame counter (in ``us_burst``), one per Psync in sync

``ds_pcbd`` (clk_ln) parses the PCBd and gives:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - gr_valid
     - 1
     - a grant of ours
   * - gr_tcont
     - TW
     - its T-CONT
   * - gr_frame, gr_time
     - 3, 19
     - target upstream frame number and downstream bit time of its start (the counter value at which the grant's first byte is due)
   * - gr_len
     - 16
     - SStop - SStart + 1, in bytes
   * - gr_ploam, gr_fec, gr_dbru
     - 1, 1, 2
     - flags; gr_dbru is 0 for none, else mode + 1
   * - gr_first
     - 1
     - first grant of a burst (not contiguous with our previous grant of this map)
   * - gem_start, gem_start_byte
     - 1, 16
     - a strobe with the byte offset of the GEM partition in the frame, or gem_start with gem_none = 1 when the PLend could not be used
   * - pd_valid, pd_data, pd_last
     - 1, 32, 1
     - a PLOAMd for our ONU-ID or broadcast, three words (bytes 0 to 11), CRC good

``ds_gem`` (clk_ln) delineates GEM frames and filters Port-IDs. It reads the
Port-ID map at ``u_pid_map`` port B (pm_addr, pm_ren, pm_dout) and gives:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - gm_valid
     - 1
     - a word for reassembly
   * - gm_head
     - 1
     - 1: a header word: 27:16 PLI, 15:4 Port-ID, 2:0 PTI in gm_data
   * - gm_data
     - 32
     - payload bytes, first in 31:24
   * - gm_bytes
     - 3
     - valid bytes in a payload word (1 to 4)

Line-side events
----------------

Each unit on the ln side reports events as one-cycle strobes, with a value
where the event carries one. ``ds_cdc`` counts them into the core side.

.. list-table::
   :header-rows: 1

   * - strobe
     - value
     - unit
   * - ev_bip, ev_bip_bits
     - 4 bits
     - ds_pcbd
   * - ev_plend
     -
     - ds_pcbd
   * - ev_bwmap_crc
     -
     - ds_pcbd
   * - ev_ploamd_crc
     -
     - ds_pcbd
   * - ev_hec_fixed, ev_hec_bad
     -
     - ds_gem
   * - ev_gem_drop
     -
     - ds_gem (OAM frame)
   * - ev_sync
     - 2 bits (new state)
     - ds_framer
   * - ev_grant_drop, ev_drop_seq
     - 8 bits
     - us_burst (it passes on us_grant's drops)
   * - ev_grant_skip, ev_skip_seq
     - 8 bits
     - us_burst

Crossings
---------

``ds_cdc`` carries gm_*, pd_* and the events from clk_ln to clk_core in a
16-entry flop FIFO with Gray pointers. On the core side it gives one stream
(dn_valid, dn_kind, dn_data, dn_bytes) with dn_kind 0 for a GEM header word,
1 for a payload word, 2 for a PLOAMd word (dn_last on the third) and 3 for an
event (dn_data 20:16 code, 15:0 value). The core side must take a word in
every cycle that one is offered; the FIFO cannot stall the line.

``gtc_async_fifo`` is the generic flop FIFO with Gray pointers that both
ds_cdc and the grant record crossing use.

The grant record FIFO carries, from us_grant to us_payload, for each grant
in order: seq (8), tcont (TW), len (16), ploam, fec, dbru (2), first. It is
2 x NUM_TCONT entries deep (16 at NUM_TCONT = 8); us_grant holds back forwarding while it is full.

The staging FIFO ``u_stage`` is written by us_payload on port A (clk_core)
and read by us_burst on port B (clk_ln). Pointers are 9 bits (8 address bits
and a wrap bit) and cross in Gray code: stage_wr_gray (core register) and
stage_rd_gray (ln register), each through a two-stage synchronizer on the
reading side. For every grant us_payload writes a header word, then the
grant's D data bytes packed four to a word, the last word padded with zeros:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - seq
   * - 23:16
     - Ind byte (first grant of a burst; zero otherwise)
   * - 15:0
     - D, the data bytes that follow (without FEC parity)

Flush. A reset of either side or a loss of sync empties us_grant, the grant
record FIFO, us_payload and u_stage together, by a four-phase handshake:
the ln side raises up_flush_req (ln register) and clears its own read side;
the core side, seeing it synchronized, clears us_payload and its write side
and raises up_flush_ack (core register); the ln side, seeing the
acknowledge, waits two more cycles for the pointers to settle and drops the
request; the core side then drops the acknowledge. While the request or the
acknowledge is high, neither side reads the other's pointer. A reset of the
core side raises the request through core_reset_ln, and one of the line side
is seen on the core side through ln_reset_core, which clears the core side
and holds it until the line side leaves reset and completes a flush.

Line-side settings. cfg_regs holds them in core-side registers, and
``cfg_shadow`` copies them into ln-side shadow registers by a four-phase
handshake (sh_req from core, sh_ack from ln); the ln side takes the bundle
when it sees sh_req rise. The copy is repeated after every write of a
line-side setting and after every reset of either side. The ln-side outputs
are sh_onu_id (8), sh_eqd (18), sh_pre_byte (8), sh_pre_len (5),
sh_delim (24), sh_up_en, sh_alloc_en (NT), sh_alloc_id (NT x 12), and
sh_valid, low until the first copy after a reset has arrived. No grant is
matched and no burst is sent while sh_valid is low.

Port-ID map. Port A of ``u_pid_map`` belongs to cfg_regs (clk_core). A
write goes first to the line side as an override (pid_req, pid_addr,
pid_data from core, pid_ack from ln, four-phase): the ln side takes the
address and data when it sees pid_req rise and sets the override valid, then
raises pid_ack; the core side writes the macro when it sees pid_ack, then
drops pid_req; the ln side clears the override when it sees pid_req fall, and
drops pid_ack. While the override is valid, a lookup of its address uses the
override data. While the line side is in reset the core side writes the
macro directly and completes the write without a handshake. pid_map_ready
(core register, synchronized on the ln side) is low while the map is being
cleared after a core reset; while it is low, every Port-ID is filtered out.

Upstream, line side
-------------------

``us_grant`` (clk_ln) keeps the grants in arrival order, which is start-time
order, 4 x NT entries deep, and assigns each its 8-bit sequence number. It
offers the head grant to us_burst and forwards each grant to the record FIFO
in the same order.

``us_burst`` (clk_ln) holds the upstream frame counter (3-bit frame number,
19-bit time, loaded by ctr_load), compares the head grant's frame and time,
reads u_stage ahead of the start, and drives tx_data, tx_burst_en and
tx_phase from registers at the pins. It gives cur_frame (3) and cur_time (19)
to ds_pcbd. It takes the head grant from us_grant as hd_valid, hd_ready,
hd_seq, hd_frame, hd_time, hd_len, hd_fec, hd_first, hd_tcont, hd_ploam and
hd_dbru, and us_grant's queue drops as gq_drop and gq_drop_seq, which it
reports with its own. It owns the ln side of the flush and gives up_flush_ln
to us_grant and the record FIFO. Each grant's outcome goes to us_payload
through u_outcome_fifo (go_sent, go_toggle, go_seq), and up_hurry_gray goes to
us_payload through a synchronizer for each bit.

Upstream, core side
-------------------

``east_rx`` passes data packets to ``us_queue`` as uq_valid, uq_ready,
uq_first (the descriptor beat: tcont, Port-ID and length in uq_data),
uq_data (32) and uq_last. us_queue decides at the descriptor whether the
frame is kept or dropped whole; it never holds uq_ready low for longer than
the SRAM write takes.

``us_payload`` reads us_queue by command (qc_valid, qc_ready, qc_free,
qc_end, qc_tcont, qc_word). A read returns word qc_word of the T-CONT's head
page on qr_valid and qr_data four or more cycles later, in order. A free
releases the head page, with qc_end on the last page of a frame. Each frame's
word 0 is its descriptor (the e_up header word in bits 63:32). frame_ready[t]
shows that T-CONT t holds a complete frame. A partly sent frame that a flush
releases is reported as ev_flush_drop with its T-CONT (ev_flush_tcont) and
counted in TCONT_DROP. pu_valid shows the next PLOAMu message within two
cycles after pu_pop. It takes PLOAMu messages from
east_rx's PLOAMu buffer and the Ind and DBRu inputs from us_queue (occupancy
per T-CONT) and cfg_regs (types, RDI).

Core side, downstream and registers
-----------------------------------

``ds_reassembly`` takes the ds_cdc stream, rebuilds frames from their GEM
fragments in the two reassembly macros and queues them for ``east_tx``.
``east_tx`` arbitrates e_dn. ``east_rx`` parses e_up. ``cfg_regs`` holds
registers and counters, answers reads through east_tx, and owns port A of
u_pid_map.

Memories
--------

Every macro sits behind a wrapper in ``rtl/`` that ties A_DLY and B_DLY high,
the byte masks high and the BIST inputs inactive.

.. list-table::
   :header-rows: 1

   * - wrapper
     - instances
     - ports
   * - ram_sp_512x64
     - u_queue0..3, u_reasm0..1
     - clk, men, wen, ren, addr (9), din (64), dout (64)
   * - ram_2p_256x32
     - u_stage
     - a_clk, a_men, a_wen, a_addr (8), a_din (32); b_clk, b_men, b_ren, b_addr (8), b_dout (32)
   * - ram_2p_256x16
     - u_pid_map
     - a_clk, a_men, a_wen, a_addr (8), a_din (16); b_clk, b_men, b_ren, b_addr (8), b_dout (16)

Read data appears after the clock edge that takes the read and is
registered in the next cycle with no logic in between.
