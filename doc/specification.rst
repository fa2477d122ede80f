Specification
=============

``bilimbi_gtc`` is the GPON transmission convergence core of a single-chip
ONU. It is one flat block in IHP SG13G2, placed between the PON PHY on its
west edge and the Ethernet bridge on its east edge. The line side runs on the
PHY's recovered clock and on a copy of it divided by two. The core side runs
on the SoC's 120 MHz clock and holds the upstream queues and the downstream
reassembly buffer. Only GEM mode is carried. Configuration, PLOAM messages and
status travel as in-band packets on the two east streams.

The frame, GEM and burst formats are those of ITU-T G.984.3 as described in
the thesis "Ethernet over Passive Optical Networks", section 2.2. What you see
at the pins and registers is specified in Interface, and the signals between
units in Units and their connections.

Data flow
---------

Downstream data flows west to east along the north half of the die. The
framer registers each 16-bit rx word, hunts for Psync at all 16 bit offsets,
widens the stream to 32 bits on ln_clk and descrambles it. ds_pcbd checks the
BIP, takes the PLOAMd messages for this ONU, corrects the twice-sent PLend by
its CRC-8 and turns each bandwidth map entry for one of our Alloc-IDs into a
grant. ds_gem delineates GEM frames, corrects their headers from the BCH
syndromes and drops Port-IDs that the Port-ID map does not enable. ds_cdc
carries the result into core_clk, where ds_reassembly rebuilds frames in two
single-port macros and east_tx sends them on e_dn.

Upstream data flows east to west along the south half. east_rx parses e_up,
and us_queue keeps the frames of each T-CONT as a linked list of pages in a
pool of four single-port macros. Each grant travels in one order through both
sides. us_grant keeps it on the line side and forwards a record of it to
us_payload, which writes the grant's words (header word, PLOAMu, DBRu, GEM
frames with their fragments and idle fill) into the staging macro u_stage.
us_burst reads them on ln_clk, adds the preamble, delimiter, BIP and ONU-ID,
scrambles the burst, adds RS(255,239) parity where the grant asks for FEC and
sends one 16-bit word per ln_clk cycle at the grant's start time.

``NUM_TCONT`` sizes the design. Values from 8 to 32 are accepted, and the
block is built at 8, the value fixed at RTL freeze. Each T-CONT costs about
620 synthesized cells (run ``first-placement`` in the run records).

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - domain
     - function
   * - gtc_clk_rst
     - rx, ln, core
     - divider, clock muxes, reset synchronizers
   * - ds_framer
     - rx, then ln
     - rx registers, Psync hunt, 16-to-32 gearbox, descrambler
   * - ds_pcbd
     - ln
     - Ident, BIP-8, PLOAMd filter, PLend correction, bandwidth map, Alloc-ID match
   * - ds_gem
     - ln
     - GEM delineation, header correction, Port-ID filter
   * - ds_cdc
     - ln to core
     - 16-entry flop FIFO with Gray pointers
   * - ds_reassembly
     - core
     - reassembly contexts, 64-bit packing, frame queue
   * - east_tx
     - core
     - e_dn arbitration and pin register slice
   * - east_rx
     - core
     - e_up parsing and pin register slice
   * - cfg_regs, cfg_shadow
     - core, ln
     - registers, counters, copy of line-side settings
   * - us_queue
     - core
     - page pool, free list, per-T-CONT lists and caps
   * - us_grant
     - ln
     - grant queue in start-time order, record forwarding
   * - us_payload
     - core
     - staging writes, PLOAMu, DBRu, GEM headers, fragmentation
   * - us_burst
     - ln
     - frame counter, start compare, PLOu, scrambler, RS parity, tx registers
   * - wrappers
     - all
     - SRAMs, clock gates, synchronizers

The cells and registers of each unit are given in Budgets, under Cells,
registers and area.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - clock
     - source
     - period
     - contents
   * - rx_pclk
     - port, PHY recovered clock, 155.52 MHz
     - 6.430 ns
     - rx registers, Psync hunt, gearbox write side, divider
   * - ln_clk
     - rx_pclk divided by two, created on the output of ``u_clk_rst/u_ln_mux``
     - 12.860 ns
     - downstream 32-bit path, us_grant, frame counter, us_burst, port B of both two-port macros
   * - core_clk
     - port, SoC clock generator, asynchronous to both
     - 8.333 ns
     - everything east of the two-port macros, port A of both two-port macros, all six single-port macros
   * - scan_clk
     - port, tester, 25 MHz
     - 40.0 ns
     - all trees in mode shift

The divider is one register on rx_pclk. Its output passes a clock mux that
selects scan_clk in test mode, and rx_pclk and core_clk pass the same kind of
mux at their roots. rx_pclk and ln_clk are synchronous and are timed both
ways without exceptions. core_clk is asynchronous to both.

Resets
------

There are two reset pins, both active low. ``rx_rst_n`` resets the line side
(rx_pclk, the divider and ln_clk) and ``core_rst_n`` resets the core side. Each
is asserted asynchronously and released through a two-stage synchronizer in
each domain that it resets. In test mode the synchronizer outputs are forced
inactive.

Each side follows the other side's reset as a synchronous clear. The line
reset reaches the core side as ``ln_reset_core`` and the core reset reaches
the line side as ``core_reset_ln``. Both are synchronized into the receiving
clock for assertion and for release. A reset of one side therefore cannot
change a register of the running side inside its setup window, and the page
lists of us_queue stay consistent whatever the timing of the other reset.

You can reset either side alone at any time, also in mid-traffic. The table
gives what happens.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - rx_rst_n alone
     - core_rst_n alone
   * - reset
     - rx_pclk and ln_clk domains, divider
     - core_clk domain
   * - running side clears
     - us_payload, the staging write side, the record FIFO read side and the ds_cdc read side, held in flush until the line side is out of reset and a flush has completed
     - us_grant, the record FIFO write side, the staging read side and the ds_cdc write side, by the flush of Units and their connections
   * - running side keeps
     - registers and counters, T-CONT queues, PLOAMu buffer, and finished frames waiting for e_dn. Frames still being reassembled are dropped and counted.
     - frame sync and the upstream frame counter, so the burst timing reference is not lost
   * - pins during reset
     - tx_burst_en low, rx_data ignored. e_up still takes data, configuration and PLOAMu packets. A Port-ID map write goes straight to the macro.
     - e_up_ready low, e_dn_valid low. Downstream words that reach the core side are lost. No burst is sent.
   * - after release
     - the framer hunts for Psync, the settings are copied again, and grants are matched once the line is in sync
     - the Port-ID map is cleared by walking its 256 words, the settings return to their reset values and are copied again, and CTRL.UP_EN is 0

Grants that were in flight when either reset began produce no burst, and no
later burst carries the words of another grant.

Modes
-----

The block has two modes. ``test_mode`` is static in both.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode
     - pins
     - behaviour
   * - func
     - test_mode 0, scan_en 0
     - rx_pclk, ln_clk and core_clk run, scan_clk is unused
   * - shift
     - test_mode 1, scan_en timed on scan_clk
     - all trees run on scan_clk, the reset synchronizers are held inactive and the eight chains shift

Memories
--------

Each SRAM is an IHP kit macro behind a wrapper. Byte masks are tied high,
because all writes are full words. ``A_DLY`` and ``B_DLY`` are tied high as
the datasheet requires, and the BIST inputs are tied inactive.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 24 20

   * - instance
     - macro
     - size um
     - ports and clocks
     - use
   * - u_queue0..3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - core_clk
     - T-CONT page pool
   * - u_reasm0..1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - core_clk
     - reassembly buffer
   * - u_stage
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A write core_clk, B read ln_clk
     - burst staging FIFO
   * - u_pid_map
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - A write core_clk, B read ln_clk
     - 4,096-bit Port-ID map

The queue pool is 2,048 words of 64 bits, used as 128 pages of 16 words (128
bytes). Each T-CONT queue is a linked list of pages, and the links and the
free list are registers. A T-CONT may hold up to its cap, 24 pages after
reset. That is two frames of 1,522 bytes at 12 pages each. A frame is dropped
whole, and counted, only when the pool lacks the pages or the T-CONT would pass
its cap, so e_up_ready does not wait on a full queue.

The two-port macros have no collision handling, so the design keeps the two
ports apart. The staging FIFO reads a word only after the write pointer,
synchronized into ln_clk, has passed it. A Port-ID map write is posted to the
line side as an override of address and data, which a lookup of that address
uses instead of the macro until the core side has written the macro.

At the slow corner the read clock-to-output is about 6.4 ns for the 512x64
and 5.3 ns for the two-port macros, and the input hold is 0.85 ns on address
and 1.05 ns on data. Every SRAM output is therefore registered next to the
macro with no logic in between, and each SRAM clock pin is clocked 0.3 to
0.5 ns before the registers around it at the slow corner (see Clock trees).

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - from
     - to
     - scheme
   * - rx_pclk
     - ln_clk, and back
     - synchronous, timed both ways
   * - ln_clk
     - core_clk
     - ds_cdc FIFO, grant record FIFO, u_stage read pointer (Gray), flush request
   * - core_clk
     - ln_clk
     - u_stage write pointer (Gray), settings copy and Port-ID override by four-phase handshake, flush acknowledge, pid_map_ready
   * - rx_rst_n, core_rst_n
     - each domain
     - reset synchronizers, and ln_reset_core and core_reset_ln for the other side

Each asynchronous crossing is bounded by ``set_max_delay 6.0
-ignore_clock_latency`` together with ``set_false_path -hold``, not by a clock
group. 6.0 ns lies below the shortest period that any crossing reaches
(6.43 ns), so the bits of a Gray pointer or of a handshake bundle arrive within
one cycle of the receiving clock of each other.

Fixed latencies
---------------

The OLT ranges the ONU once. A burst that later moves lands in another ONU's
slot, so the time from the downstream line to the upstream line must not
change after a reset, a re-lock or a new divider phase. Because the divider's
phase against the data is arbitrary after each reset, both latencies are
defined by the line and not by ln_clk edges.

The upstream frame counter in us_burst counts downstream bit times, 32 per
ln_clk cycle and 311,040 per frame, with a 3-bit frame number. It is loaded at
each Psync matched in pre-sync or sync, with a value that includes the
Psync's bit offset in the rx word and the divider phase at the load. The
alignment shifter in us_burst drops the lowest bit, so the first bit of a
burst leaves the tx pins at the same line time for a given Psync offset, and
within half an upstream bit (0.40 ns) across offsets.

.. list-table:: Latency limits
   :header-rows: 1
   :widths: 24 56 20

   * - path
     - stages
     - limit
   * - Psync at rx pins to frame counter load
     - rx word registered at the pins (edge 0), byte matches registered in the next stage, one stage that completes the match over three words and encodes the offset (edge 4), load at the next ln_clk edge (edge 5 or 6, by divider phase)
     - 6 rx_pclk cycles
   * - grant start time to first burst bit at tx pins
     - frame and time differences (edge 1), start hit and shift (edge 2), first burst bytes from the burst state (edge 3), RS parity (edge 4), scrambler and alignment shifter into the tx registers (edge 5)
     - 6 ln_clk cycles

Both paths stay within their limits, at 5 or 6 rx_pclk cycles and 5 ln_clk
cycles. The header word and first payload words of a grant are read from
u_stage before the start time, so no SRAM read lies on either path. The rest
of both data paths has no latency limit.

Both paths are measured on the RTL and on the routed netlist at every Psync
offset in both divider phases, after rx resets, core resets, both resets and
a loss of sync (the latency runs ``offsets``, ``sweep_phase0`` and
``sweep_phase1``, run by ``make check-latency`` and ``make
check-latency-netlist``).

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - quantity
     - value
     - derivation
   * - downstream frame
     - 9,720 words
     - 125 us x 2.48832 Gb/s = 311,040 bits = 38,880 bytes, in 32-bit words, one per ln_clk cycle
   * - downstream bit times per frame
     - 311,040
     - the counter's modulus, which needs 19 bits
   * - rx words per frame
     - 19,440
     - 16 bits per rx_pclk cycle
   * - upstream frame
     - 19,440 bytes
     - 125 us x 1.24416 Gb/s, 16 bits per ln_clk cycle, 2 downstream bit times per upstream bit
   * - ONU response time
     - 87,091 bit times
     - 35 us x 2.48832 Gb/s = 87,091.2, rounded down
   * - half an upstream bit
     - 0.40 ns
     - 1 / (2 x 1.24416 GHz), the tolerance across Psync offsets
   * - latest start after its map
     - 2.97 frames
     - 87,091 + 2 x (2^18 - 1) + 16 x 19,439 = 922,401 bit times, with the largest EQD and the last byte of the upstream frame as StartTime
   * - upstream frame number
     - 3 bits
     - grants up to 3 frames ahead and grants already missed are told apart by one signed compare of frame and time
   * - T_FIX
     - 65 bit times
     - the block's constant offset between the rx and tx pins (26.1 ns), see below

T_FIX is the sum of two offsets that the pipeline fixes. The first is the
framer's constant C = 65, by which the frame counter after a load trails the
line time since Psync's first bit reached the rx pins (Line downstream). The
second is the difference between the lead of the start compare and the
latency of the start path. The compare aims 160 bit times (5 ln_clk cycles)
ahead, which is that latency, so the second offset is zero (Line upstream).
Neither depends on the divider phase or the Psync offset, so T_FIX is one
number for the block, and the OLT's ranging takes it into the equalization
delay.

A grant from the bandwidth map of frame N starts at the counter time of frame
N plus 87,091, plus twice the equalization delay, plus 16 times StartTime.
Interface gives the resulting time at the pins. A grant whose start has
passed when it reaches the head of the queue is dropped and counted, and so
is the rest of its burst. G.984.3 keeps StartTime inside the upstream frame.
A larger value can put a grant four or more frames ahead, where the signed
compare reads it as passed, so it is dropped and counted too.

us_grant holds 4 x NUM_TCONT grants (32 at NUM_TCONT = 8). Its head
register, us_burst's planned-grant queue and us_burst's two next-grant slots
take up to P + 3 more, where P, the depth of the planned-grant queue, is
2 x NUM_TCONT rounded up to a power of two (16 at NUM_TCONT = 8). us_burst
also keeps the start of each first grant in a queue of P until the grant
leaves the next-grant slot, so first grants in the two slots can take two
places of the planned-grant queue. The places therefore number at least
4 x NUM_TCONT + P + 1 (49 at NUM_TCONT = 8).

With EQD at its largest (262,143 upstream bits) and StartTime inside the
upstream frame, the last byte of a grant from map N leaves by 922,482 bit
times after frame N, before the map of frame N + 3 arrives at 933,120, so at
most three maps have grants outstanding. A map carries at most
2 x NUM_TCONT grants of ours, so at most 6 x NUM_TCONT grants can be
outstanding (48 at NUM_TCONT = 8). P is at least 2 x NUM_TCONT, so the
4 x NUM_TCONT + P + 1 places hold three full maps at every NUM_TCONT. A grant
that finds the queue full is dropped and counted.

Budgets
-------

Figures marked as estimates rest on the unit cell counts, on typical cell
sizes and on the typical access energy of the SRAM models. They are replaced
by measured figures from synthesis, placement and sign-off, which are kept in
the run records.

Cells, registers and area
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is sized by what synthesis and layout measure at NUM_TCONT = 8.
The requirements estimate about 31,000 placed cells, and the plan estimated
31,400 synthesized cells with about 7,500 registers at NUM_TCONT = 16, to
which placement, clock trees and repair would add 10 to 15%. The built block
has 1.6 times the synthesized cells and twice the registers and placed cells
of the estimate. It carries every function of the plan, and no cell was added
to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - figure
     - estimate
     - release 1.2, run ``release-1.2``
     - release 1.3, run ``release-1.3``
   * - synthesized standard cells
     - 31,400 at NUM_TCONT = 16
     - 61,441
     - 67,424
   * - registers
     - about 7,500
     - 18,317
     - 19,390
   * - standard cells placed after scan stitch
     - about 31,000
     - 72,291
     - 79,047
   * - standard cells in the routed layout
     - 34,500 to 36,100
     - 82,551 and 1,332 spare cells
     - 89,825 and 1,332 spare cells
   * - standard-cell area of the routed layout
     - 790,000 um2
     - 1,797,303 um2 and 15,105 um2 of spares
     - 1,920,227 um2 and 15,105 um2 of spares

Placed and routed counts leave out fill, tap and decap cells. Release 1.2
carries the mends of eight defects found at the ports. Most of its growth
over release 1.0 is in the core upstream units, which keep the frames of a
grant until the grant starts (about 1,400 registers in us_payload and the
grant record FIFO of 16 entries), and in ds_cdc, whose queues of grant drops
and skips hold the 2 x NUM_TCONT runs of one map. The outline stayed the one
fixed at RTL freeze, so the routed layout fills 57.1% of the core against
the 52% that the outline was sized for. Release 1.3 adds the later mends at
the ports, among them frames freed only as they leave the line (a last-page
flag for each page and a commit page for each T-CONT in us_queue, and the
frame tracker in us_burst), and fills 59.5% of the core. The block is
larger than estimated for two reasons. The units keep their queues, contexts,
grant records, FIFOs and maps in registers, and the register files listed
below held 10,158 of release 1.0's 15,658 registers, each with its write enable and a
read multiplexer. Synthesis also leaves the buffering of nets with many loads
to layout, and the kit's fanout limit of 8 then makes the repair at placement
insert 11,702 buffers, where synthesis had built about 2,800. The estimate
counted neither.

Cells by unit
^^^^^^^^^^^^^

The table below was written by ``scripts/unit_sizes.py`` (``make flow-units``
at commit 64a7aac, on the RTL of run ``release-1.2``). That target synthesizes
the block with every unit kept as a module and optimized across the module
borders, so each cell keeps the path of the unit it came from. Sub-units of
300 cells or more that hold registers are listed below their unit. The row
"between units" counts cells that the optimization built from the logic of
two or more units and left at the top level, most of them on the grant path
from u_us_grant through u_grant_fifo and u_stage to u_us_burst. Area is that
of the synthesized cells, before the flops are swapped for their scan twins.

.. list-table:: Synthesized standard cells by unit
   :header-rows: 1
   :widths: 46 18 18 18

   * - instance
     - cells
     - registers
     - area um2
   * - ``u_us_payload``
     - 10,281
     - 2,436
     - 195,319
   * - ``u_us_payload.u_stage_wr``
     - 338
     - 97
     - 6,979
   * - ``u_us_burst``
     - 9,782
     - 2,464
     - 191,989
   * - ``u_us_burst.u_reader``
     - 1,376
     - 739
     - 42,397
   * - ``u_us_burst.u_rs``
     - 805
     - 128
     - 14,583
   * - ``u_us_burst.u_compare``
     - 401
     - 28
     - 5,287
   * - ``u_ds_reassembly``
     - 6,784
     - 2,021
     - 142,835
   * - ``u_ds_reassembly.u_reader``
     - 2,569
     - 858
     - 57,406
   * - ``u_ds_reassembly.u_pages``
     - 900
     - 188
     - 16,454
   * - ``u_us_queue``
     - 6,416
     - 2,016
     - 143,026
   * - ``u_ds_cdc``
     - 5,557
     - 2,174
     - 141,074
   * - ``u_ds_cdc.u_fifo``
     - 2,657
     - 1,255
     - 76,047
   * - ``u_ds_cdc.u_skip``
     - 566
     - 290
     - 17,443
   * - ``u_ds_cdc.u_drop``
     - 565
     - 290
     - 17,418
   * - ``u_ds_cdc.g_count[*].u_count`` (6 copies)
     - 455
     - 102
     - 8,210
   * - ``u_ds_gem``
     - 5,036
     - 1,482
     - 108,348
   * - ``u_ds_gem.u_hec``
     - 1,021
     - 129
     - 15,062
   * - ``u_cfg_regs``
     - 4,511
     - 1,174
     - 88,444
   * - ``u_cfg_regs.g_counter[*].u_counter`` (14 copies)
     - 1,785
     - 224
     - 25,536
   * - ``u_cfg_regs.u_lookup``
     - 672
     - 103
     - 10,839
   * - ``u_cfg_regs.g_drop[*].u_drop`` (8 copies)
     - 312
     - 128
     - 7,818
   * - ``u_us_grant``
     - 3,937
     - 1,726
     - 107,271
   * - ``u_ds_pcbd``
     - 2,581
     - 699
     - 54,536
   * - ``u_east_tx``
     - 1,511
     - 257
     - 25,006
   * - ``u_grant_fifo``
     - 1,400
     - 643
     - 38,996
   * - ``u_ds_framer``
     - 1,133
     - 396
     - 26,313
   * - ``u_east_rx``
     - 869
     - 578
     - 31,328
   * - ``u_cfg_shadow``
     - 184
     - 176
     - 8,718
   * - ``u_outcome_fifo``
     - 165
     - 64
     - 4,249
   * - ``u_stage``
     - 40
     - 0
     - 288
   * - ``u_queue3``
     - 31
     - 0
     - 225
   * - ``u_queue2``
     - 31
     - 0
     - 225
   * - ``u_queue1``
     - 31
     - 0
     - 225
   * - ``u_queue0``
     - 31
     - 0
     - 225
   * - ``u_reasm1``
     - 31
     - 0
     - 225
   * - ``u_reasm0``
     - 31
     - 0
     - 225
   * - ``u_pid_map``
     - 22
     - 0
     - 160
   * - ``u_clk_rst``
     - 14
     - 11
     - 599
   * - between units
     - 2,111
     - 0
     - 19,257
   * - sum of the units
     - 62,520
     - 18,317
     - 1,329,106
   * - flat synthesis
     - 61,441
     - 18,317
     - 1,320,770

.. list-table:: Placed standard cells by kind
   :header-rows: 1
   :widths: 52 24 24

   * - kind
     - 5_scan_stitch.def
     - 11_eco.def
   * - synthesized logic
     - 39,038
     - 38,926
   * - registers and lockup latches
     - 18,319
     - 18,430
   * - buffers of the fanout, slew and capacitance repair
     - 14,132
     - 15,105
   * - clock tree cells
     - 0
     - 7,258
   * - hold buffers
     - 0
     - 2,112
   * - other cells (scan, port, antenna, remap)
     - 9
     - 926
   * - clock gates and clock muxes
     - 575
     - 575
   * - tie cells
     - 218
     - 551
   * - standard cells
     - 72,291
     - 83,883

The units sum to 1,079 cells (1.8%) more than the flat synthesis of the flow,
because the kept borders stop some sharing. Each SRAM wrapper takes about 30
buffers to carry a constant to its tied pins, and signals that cross a border
get buffers and inverters of their own. The register counts agree. The script
fails when the sum parts from the flat synthesis by more than 3%.

Register files
^^^^^^^^^^^^^^

Registers are counted by name in the flat synthesis of commit 64a7aac (run ``release-1.2``), pointers and flags of a file included where the file keeps them. The
depth of each file is set where the last column says.

.. list-table::
   :header-rows: 1
   :widths: 17 23 13 11 36

   * - instance
     - register file
     - entries x bits
     - registers
     - depth set by
   * - ``u_us_grant``
     - grant queue
     - 32 x 48
     - 1,536
     - 4 x NUM_TCONT grants, NUM_TCONT grants of ours in each of four consecutive bandwidth maps (Line upstream, Grant queue, and Fixed latencies above)
   * - ``u_ds_cdc``
     - downstream crossing FIFO
     - 16 x 70 (74 in the RTL)
     - 1,120
     - Core side, Downstream crossing
   * - ``u_ds_cdc``
     - PLOAMd buffer
     - 4 x 33
     - 132
     - one message waits while GEM words fill every cycle (Core side, Downstream crossing)
   * - ``u_us_queue``
     - page links
     - 128 x 7
     - 896
     - 128 pages of 16 words in the queue pool (Memories above, and Core upstream, Frame queues)
   * - ``u_us_queue``
     - list heads, tails and occupancies
     - 8 x 22
     - 176
     - one entry per T-CONT (Core upstream, Frame queues)
   * - ``u_us_queue``
     - write buffer
     - 4 x 75
     - 300
     - Core upstream, Reading the queue
   * - ``u_us_queue``
     - macro read data
     - 4 x 64
     - 256
     - one register for each macro output (Memories above)
   * - ``u_us_burst``
     - planned-grant queue
     - 16 x 36
     - 576
     - a run of 2 x NUM_TCONT short grants, the most that one map carries, is sent without a gap (Line upstream, Staging read side), rounded up to a power of two
   * - ``u_us_burst``
     - start targets of first grants
     - 16 x 27
     - 432
     - as the planned-grant queue (Line upstream, Start compare)
   * - ``u_us_burst``
     - staging word queue
     - 16 x 35
     - 560
     - Line upstream, Staging read side
   * - ``u_ds_reassembly``
     - output slots
     - 8 x 64
     - 512
     - frames of one byte back to back at full rate (Core side, Frames)
   * - ``u_ds_reassembly``
     - reassembly contexts
     - 4 x 108
     - 432
     - 4 frames open across fragments (Core side, Limits and drops)
   * - ``u_ds_reassembly``
     - frame queue
     - 8 x 29
     - 232
     - 8 finished frames waiting (Core side, Limits and drops)
   * - ``u_ds_reassembly``
     - page links
     - 32 x 5
     - 160
     - 32 pages of 32 words (Core side, Buffer)
   * - ``u_ds_reassembly``
     - macro write and read data
     - 4 x 64
     - 256
     - one register for each macro input and output (Memories above)
   * - ``u_ds_gem``
     - group buffer
     - 13 x 33
     - 429
     - four corrected headers in a frame after a clean frame (Line downstream, Headers)
   * - ``u_ds_gem``
     - input delay
     - 4 x 48
     - 192
     - gem_start four cycles after word 7 (Line downstream, PLend)
   * - ``u_cfg_regs``
     - counters and their pending amounts
     - 14 x 33
     - 462
     - Interface, Counters
   * - ``u_cfg_regs``
     - TCONT_CFG
     - 8 x 22
     - 176
     - one register per T-CONT (Interface, Settings)
   * - ``u_cfg_regs``
     - T-CONT drop counters
     - 8 x 17
     - 136
     - one counter per T-CONT (Interface, Counters)
   * - ``u_east_rx``
     - PLOAMu buffer
     - 4 x 88
     - 352
     - four messages (Core side, Upstream receiver)
   * - ``u_east_rx``
     - input buffer
     - 4 x 33
     - 132
     - Core side, Upstream receiver
   * - ``u_us_payload``
     - read word buffer
     - 4 x 64
     - 256
     - room for every queue read issued (Core upstream, Reading the queue)
   * - ``u_us_payload``
     - T-CONT contexts
     - 8 x 30
     - 240
     - one current frame per T-CONT (Core upstream, Staging words)
   * - ``u_grant_fifo``
     - grant record FIFO
     - 16 x 34
     - 643
     - 2 x NUM_TCONT records, a map's grants of ours, while us_payload waits for an earlier burst (Core upstream)
   * - ``u_outcome_fifo``
     - grant outcome FIFO
     - 8 x 9
     - 64
     - one outcome per ln_clk cycle across the crossing (Core upstream)
   * - ``u_ds_cdc``
     - runs of grant drops and of grant skips
     - 2 x 16 runs
     - 580
     - 2 x NUM_TCONT runs each, the drops and skips of one map (Core side, Downstream crossing)
   * - ``u_us_payload``
     - frame contexts of undecided grants
     - 20 x 43
     - 860
     - 2 x NUM_TCONT + 4 grants that took a frame context (Core upstream)
   * - ``u_cfg_shadow``
     - Alloc-ID copy
     - 8 x 13
     - 104
     - one Alloc-ID and enable per T-CONT (Units and their connections, Crossings)

Cells in the layout
^^^^^^^^^^^^^^^^^^^

The table below was written by the same target from the scan-stitched and
routed DEFs of the layout of commit 64a7aac, which run ``release-1.2`` built
again. Cells are sorted by the names and masters that the layout steps give
them, and the routed column counts the 1,332 spare cells among them.

.. list-table:: Placed standard cells by kind
   :header-rows: 1
   :widths: 52 24 24

   * - kind
     - 5_scan_stitch.def
     - 11_eco.def
   * - synthesized logic
     - 39,038
     - 38,926
   * - registers and lockup latches
     - 18,319
     - 18,430
   * - buffers of the fanout, slew and capacitance repair
     - 14,132
     - 15,105
   * - clock tree cells
     - 0
     - 7,258
   * - hold buffers
     - 0
     - 2,112
   * - other cells (scan, port, antenna, remap)
     - 9
     - 926
   * - clock gates and clock muxes
     - 575
     - 575
   * - tie cells
     - 218
     - 551
   * - standard cells
     - 72,291
     - 83,883

The repair at placement takes out the buffers that synthesis built and
buffers every net again for the kit's limits on fanout, slew and capacitance,
which adds about 14,100 buffers at this size. The placement stage joins the
tied macro pins of each macro and polarity in runs of eight along the macro's
edge, within the kit's fanout limit, which leaves 218 tie cells. The clock
trees, the SRAM clock buffers, the hold buffers and the spare cells come with
the routed layout.

Standard-cell area
^^^^^^^^^^^^^^^^^^

The plan's column rests on about 31,000 placed cells, 7,500 of them scan
flops. The second column takes the cells of the first full synthesis at
NUM_TCONT = 16, with each flop counted as its scan twin, and the third
counts the routed layout of run ``release-1.0`` by master with the kit's LEF
sizes.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 18 26

   * - item
     - plan um2
     - first synthesis um2
     - routed layout um2
     - derivation
   * - single-port macros
     - 900,614
     - 900,614
     - 900,614
     - 6 x 784.48 x 191.34
   * - two-port macros
     - 153,787
     - 153,787
     - 153,787
     - 702.83 x 136.97 + 419.95 x 136.97
   * - all macros
     - 1,054,402
     - 1,054,402
     - 1,054,402
     -
   * - scan flops
     - 476,280 (estimate)
     - 1,020,950
     - 994,776
     - 7,500 or 16,077 flops at 63.50 um2 (sg13g2_sdfrbpq_1), or 15,658 flops and 2 lockup latches
   * - other cells
     - 282,000 to 305,500 (estimate)
     - 376,970
     - 526,506
     - 23,500 cells at 12 to 13 um2, 38,598 cells at 9.8 um2, or 53,322 cells at 9.9 um2
   * - standard cells
     - 790,000 (estimate)
     - 1,397,923
     - 1,521,282
     - the plan's range of 758,000 to 782,000, rounded up

The standard-cell area counts no fill, tap or decap cells.

Core outline
~~~~~~~~~~~~

Utilization is standard cells plus macros over the core, and the core is a
rectangle of 1.5:1 with the long side west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - plan
     - first synthesis
   * - core area at 52%
     - (1,054,402 + 790,000) / 0.52 = 3,546,900 um2
     - (1,054,402 + 1,397,923) / 0.52 = 4,716,000 um2
   * - rectangle of 1.5:1
     - 2,306.6 x 1,537.7 um
     - 2,659.7 x 1,773.1 um
   * - core used
     - 2,310 x 1,540 um (51.9%)
     - 2,659.68 x 1,772.82 um on the site and row grid (52.0%)

The outline fixed at RTL freeze was sized in this way from the synthesis at
NUM_TCONT = 8 (1,231,678 um2 of standard cells with scan twins), which gave a
core of 2,568.00 x 1,712.34 um. The routed layout then held 1,401,500 um2 of
standard cells, because the clock trees, timing and hold repair and the tie
cells of the macro pins add 14% to the synthesized area, and it ran at 55.85%
(run ``signoff-final`` in the run records). The outline was therefore derived
once more after RTL freeze, with that growth included. The change of the GEM
output rate after RTL freeze added 11,202 um2 to the synthesized cells, and
the outline was derived again from that netlist. The planned-grant queue of
the upstream read side, added after RTL freeze for runs of short grants, took
the synthesized cells from 1,243,786 to 1,352,292 um2, and the outline held
then ran at 54.9% once routed. The
outline derived from the netlist with the queue is the one now held in the
flow settings (``CORE_AREA``). The former outline, held against the GEM output
rate netlist, left two SRAM clock leads under 0.32 ns at the slow corner (run
``outline-held`` in the run records).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - figure
     - NUM_TCONT = 8, growth included
     - after the GEM output rate change
     - with the planned-grant queue
   * - standard cells with scan twins
     - 1,231,678 um2
     - 1,242,880 um2
     - 1,352,292 um2
   * - core area at 52%
     - (1,054,402 + 1.14 x 1,231,678) / 0.52 = 4,727,900 um2
     - (1,054,402 + 1.14 x 1,242,880) / 0.52 = 4,752,500 um2
     - (1,054,402 + 1.14 x 1,352,292) / 0.52 = 4,992,300 um2
   * - core used
     - 2,663.04 x 1,776.60 um on the site and row grid
     - 2,669.76 x 1,780.38 um on the site and row grid
     - 2,736.48 x 1,825.74 um on the site and row grid

The floorplan stage sizes the core from the netlist in this way
(``LAYOUT_GROWTH`` in the flow settings) when ``CORE_AREA`` is empty, and
otherwise takes ``CORE_AREA``. After placement, before the trees and repairs,
the core runs at about 49.7%.

The die adds the core margin of 10 um on every side, rounded up to the site
and row grid (10.08 um in x and 11.34 um in y), so the outline of
2,736.48 x 1,825.74 um gives a die of 2,756.64 x 1,848.42 um, or 5,095,400 um2.
The die-area goal follows from the routed netlist at 52% utilization
(1,528,852 um2 of standard cells without fill, tap or decap, plus the
1,054,402 um2 of the macros, over a core of 4,967,000 um2 at 1.5:1 and the
same margin, about 5,090,000 um2), held within 1%. The die must therefore be
5,150,000 um2 or less.

Line region
~~~~~~~~~~~

Density here is cell area over the area of a region that the macros and
their halos leave free. Placement density targets are set per region, so that
the line region does not run at twice the density of the core region.

In the plan the line side came to 15,000 to 16,000 placed cells (estimate),
380,000 to 410,000 um2 at 25.5 um2 a cell. In a region 450 um wide
(693,000 um2) that is 55 to 59%, against about 24% in the 1.68 mm2 left free
east of the region. Keeping under twice the core density would then have
needed about 515 um.

The first placement shows the opposite. The line region ran at 17.5% and the
core region at 49.8%, because the placer put us_grant and ds_gem east of the
two-port column, next to the crossings they feed. The line region therefore
stays at 450 um.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.
Derates are 5% early and late on cells and nets. Port budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12

   * - clock
     - period ns
     - setup uncertainty ns
     - hold uncertainty ns
   * - rx_pclk
     - 6.430
     - 0.193
     - 0.050
   * - ln_clk
     - 12.860
     - 0.386
     - 0.050
   * - core_clk
     - 8.333
     - 0.250
     - 0.050
   * - scan_clk
     - 40.0
     - 1.200
     - 0.050

.. list-table:: Paths
   :header-rows: 1
   :widths: 26 44 30

   * - path
     - budget
     - how it is met
   * - rx_data in
     - 6.430 - 2.6 - 0.193 = 3.64 ns to the first register
     - register at the pin
   * - tx outputs on ln_clk
     - 12.860 - 5.1 - 0.386 = 7.37 ns from the register
     - register at the pin
   * - tx_phase to the next rx_pclk edge
     - 6.430 - 5.1 - 0.193 = 1.14 ns from the register
     - a flop at the pin with nothing after it
   * - east inputs and outputs
     - 8.333 - 4.2 - 0.250 = 3.88 ns
     - full register slice at the pins
   * - scan ports
     - 40.0 - 10.0 - 1.2 = 28.8 ns
     - mode shift only
   * - 512x64 read to register
     - 6.42 x 1.05 + 0.1 setup + 0.25 = 7.09 ns against 8.333 ns, about 1.2 ns slack before the early macro clock
     - register next to the macro
   * - two-port read on ln_clk
     - 5.26 x 1.05 + 0.1 + 0.386 = 6.01 ns against 12.860 ns
     - register next to the macro
   * - Psync compare
     - two stages at 6.43 ns
     - about 10 logic levels each
   * - GEM header correction
     - syndromes, error locator and 39-position search in three stages at 12.86 ns
     - outside the delineation loop
   * - per-T-CONT state select
     - index register, then one-hot select
     - about 12 levels at core_clk
   * - asynchronous crossings
     - 6.0 ns, clock latency ignored
     - see Crossings

tx_phase is the tightest port path. The PHY samples it on rx_pclk, so besides
its ln_clk output delay it is constrained to the next rx_pclk edge with the
same 5.1 ns output delay.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 8% of the standard-cell area in every mode and
corner, because the die leaves no room for more. That is about 63,200 um2 on
the plan's estimate and 111,800 um2 at the first synthesis. The budget is
spent as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 40

   * - where
     - share
     - plan um2
     - first synthesis um2
     - basis
   * - SRAM inputs
     - 1.5%
     - 11,850
     - 20,970
     - one sg13g2_dlygate4sd3_1 (16.3 um2) on each of the 544 macro input pins is 8,900 um2, after the early macro clock
   * - rx_pclk to ln_clk transfers
     - 0.5%
     - 3,950
     - 6,990
     - gearbox and frame counter, with under 0.3 ns between their clocks
   * - port registers
     - 0.5%
     - 3,950
     - 6,990
     - minimum input delay 0 ns at rx_data and e_*
   * - scan chain hops
     - 4.0%
     - 31,600
     - 55,920
     - one delay cell on about one hop in four, chains stitched by location
   * - reserve
     - 1.5%
     - 11,850
     - 20,970
     -

Power and IR drop
~~~~~~~~~~~~~~~~~

Each rail may drop 3% at the workload's power, which is 36 mV at 1.2 V. The
drop is counted from the points where the chip's TopMetal2 straps cross the
block's TopMetal1 straps. The chip's drop to those points adds to it.

.. list-table:: Power at the workload (estimate)
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - mW
     - basis
   * - SRAM macros
     - 12
     - Liberty access energy (about 75 pJ per 512x64 access, 30 pJ per two-port access) at full line rate in both directions
   * - clock trees and flops
     - 8
     - about 10 fJ per flop and cycle, 7,500 flops over the three clocks, before clock gating
   * - logic
     - 5
     - 23,500 cells at a toggle rate of about 0.1
   * - total
     - 25
     - planned at 40 mW (33 mA), for the IR budget

The table assumes the plan's 7,500 flops. With the 16,077 flops of the first
synthesis the clock part roughly doubles, and the total of about 36 mW is
still inside the 40 mW planned.

Standard-cell rails are on Metal1. TopMetal1 carries vertical straps, which
are the block's supply pins. Metal5 carries horizontal straps over the six
single-port macros, where they cross and join the macros' vertical Metal4
supply pins (VDD!, VDDARRAY! and VSS!). On the two rotated two-port macros
those Metal4 pins run west to east, parallel to Metal5, so TopMetal1 straps
cross them and drop to Metal4 through stacked vias. At least one VDD strap
lies over the array band (53 to 137 um from the pin edge) to reach
VDDARRAY!. Signals use Metal2 to Metal5, and TopMetal2 belongs to the chip.

The drop is shared out as below. The figures take TopMetal1 straps 2.2 um wide
at a pitch of 75.6 um per net, the chip's TopMetal2 crossings at a pitch of
400 um, and a local current density of four times the average of 40 mW over
the plan's core (37.5 nA/um2).

.. list-table:: IR-drop budget per rail
   :header-rows: 1
   :widths: 36 16 16 32

   * - part
     - budget mV
     - estimate mV
     - basis
   * - TopMetal1 between crossings
     - 6
     - 0.5
     - 0.021 ohm/sq, fed from both ends
   * - via stacks to Metal1 and Metal4
     - 6
     - 0.4
     - about 20 uA per stack at 20 ohm
   * - Metal1 rails and Metal5 straps
     - 12
     - 0.1
     - 0.135 ohm/sq, 0.44 um rails, 75.6 um between feeds
   * - reserve
     - 12
     -
     - error in the power estimate
   * - total
     - 36
     - about 1
     -

The sign-off check feeds the block along the whole length of its TopMetal1
pins. It therefore measures the drop below TopMetal1 and leaves out the drop
along TopMetal1 between crossings, which the integration notes bound through
the crossing pitch.

Floorplan
---------

The floorplan follows the data flow. The line logic sits on the west edge
next to the PHY pins. The two two-port macros stand rotated in a column at the
east side of the line region with their pin edges facing west, so that their
line-side readers sit at the pins. The core-side writers reach them through
the gap between the two macros. The six single-port macros stand in two rows
against the east edge of the core. The reassembly macros form the north row
with pins facing south. The queue macros form a 2x2 block on the south edge,
whose rows face each other across a channel of 120 to 130 um. That channel
holds the queue port registers and opens west toward us_payload. Global
placement caps its density at 40%, so that the queue logic spreads along the
whole channel instead of filling its west half at the mouth of the gap between
the queue columns.

::

   y=1540 +---------+-----+----------+---------------+---------------+
          |         | pid |          | u_reasm0      | u_reasm1      |
    rx_*  |  line   | map |          +---------------+---------------+  e_dn_*
          |  logic  +-----+                                          |
          |         |          ds_reassembly   east_tx   cfg_regs    |  core_clk
          |  ds_*   | gap                                            |
    tx_*  |  us_*   +-----+    us_payload      east_rx               |  e_up_*
          |         |     |          +---------------+---------------+
          |         |  u_ |          | u_queue2      | u_queue3      |
          |         |stage|          |  queue channel, port registers|
          |         |     |          | u_queue0      | u_queue1      |
   y=0    +---------+-----+----------+---------------+---------------+
         x=0       450   630        741                            2310
                  test pins on the south edge

.. list-table:: Placement
   :header-rows: 1
   :widths: 26 74

   * - item
     - rule
   * - u_stage, u_pid_map
     - turned clockwise (R270) so that the pin edge faces west, in one column at x = 470 um, u_stage at the south end and u_pid_map at the north end
   * - u_reasm0..1
     - north edge, pins facing south (R0), against the east edge, 60 um apart
   * - u_queue0..3
     - south edge, lower row mirrored (MX) so that its pins face north, upper row R0, channel 120 to 130 um, the two columns 60 um apart
   * - channels between the macros of a row
     - 60 um, kept free of cells by a placement blockage, for the nets that cross the rows
   * - halos
     - at least 20 um around each macro, and no channel under 40 um
   * - west pins
     - the rx group in the north half with rx_pclk in its middle, the tx group in the south half
   * - east pins
     - e_dn at east_tx, e_up at east_rx, core_clk and core_rst_n between them
   * - south pins
     - scan_clk, test_mode, scan_en, scan_in and scan_out

The sketch is drawn to the plan's outline. The rows of single-port macros
are 2 x 784.48 + 60 = 1,629 um wide and stand against the east edge, and the
two-port column ends at 470 + 137 = 607 um.

Abutted, the two macros of a row broke the kit's Metal1 and N-well spacing,
and each row formed a wall that no vertical layer crossed. With 40 um between
them the global router still overflowed in the queue block's gap, where the
nets between the queue logic and the north half cross it, so the gap is 60 um
and holds no cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - plan
     - first placement
     - current outline
   * - core
     - 2,310 x 1,540 um
     - 2,659.68 x 1,772.82 um
     - 2,736.48 x 1,825.74 um
   * - west edge of the single-port rows
     - 2,310 - 1,569 = 741 um
     - 2,659.68 - 1,569 = 1,091 um
     - 2,736.48 - 1,629 = 1,107 um
   * - channel east of the two-port column
     - 134 um
     - 484 um
     - 500 um
   * - south block, 2 x 191.34 um and the queue channel
     - 508 um
     - 505 um (channel 122.4 um)
     - 513 um (channel 130.0 um)
   * - middle band for the core logic, inside the halos
     - about 800 um
     - about 1,036 um
     - about 1,090 um

Clock trees
-----------

Trees are built by domain from roots near their pins. rx_pclk and ln_clk start
from the rx_pclk pin in the middle of the rx pin group, and core_clk runs from
its east pin on a trunk to the die centre.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - limit
   * - insertion delay
     - at most 2.7 ns on rx_pclk and core_clk, at most 3.0 ns to ln_clk sinks from the rx_pclk pin
   * - skew
     - at most 0.6 ns within each domain, counting macro clock pins, and between rx_pclk and ln_clk sinks
   * - gearbox and frame counter
     - under 0.3 ns between their rx_pclk and ln_clk registers
   * - SRAM clock pins, slow corner
     - 0.3 to 0.5 ns before the registers at their port
   * - SRAM clock pins, every corner
     - within 0.6 ns of every register of their clock, with hold met into every macro input inside the hold-buffer budget

The SRAM lead buys read-path setup, and it is set at the slow corner, where the
macros' read paths bind. The lead is made of tree cells, whose delay shrinks
about 2.5 times from the slow corner to the fast one, so a lead of 0.3 to 0.5 ns
at slow is 0.14 to 0.2 ns at fast, and no tree holds the window at every corner
(five layouts tried it, among them chains of cells whose corner ratios differ,
runs ``lead-typical`` and ``lead-chains`` in the run records). At the typical and
fast corners the lead buys little, because the macros read much faster there and the
read paths keep wide setup slack. What matters at those corners is that the pins stay within their
domain's skew and that no macro input misses hold, and hold repair has made up
for the lead on the inputs that needed it.

The own clock check (``scripts/clock_tree.tcl``, run by ``make signoff``) judges
exactly this. At the slow corner it takes each pin's lead over the mean arrival
of the registers at its port, and at every corner it takes each pin's distance to
the earliest and latest register of its clock and the worst hold slack into every
macro input in both modes, with the hold cells spent on those inputs. A layout
with one SRAM clock pin moved to the core_clk root, and one with a macro input's
hold cells bypassed, each fail it.

.. list-table:: SRAM clock pins in run ``release-1.3``
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - typical
     - fast
   * - lead over the port's registers
     - 0.348 to 0.406 ns
     - 0.221 to 0.272 ns
     - 0.146 to 0.188 ns
   * - skew of core_clk, ln_clk and rx_pclk with ln_clk, macro pins counted
     - 0.500, 0.527, 0.527 ns
     - 0.313, 0.331, 0.331 ns
     - 0.211, 0.214, 0.214 ns
   * - worst hold slack into a macro input, both modes
     - 0.184 ns
     - 0.123 ns
     - 0.076 ns

The hold cells on macro inputs take 0.21% of the standard-cell area at every
corner, inside the 0.72% (func) and 1.26% (shift) of all hold cells, against
the 8% budget. Each domain's skew is 73 ps or more under the 0.6 ns limit.

Each SRAM clock pin has a buffer of its own. The tree is built for the
registers alone, and each buffer then taps the tree net that gives a lead of
about 0.35 ns on placement estimates. It stands where that net comes nearest
the pin and drives the long wire to the pin itself, and a net is tapped only
where its other loads arrive at most 10 ps later, so that no tap delays a
branch of registers. The extracted wires raise the leads by 0.01 to 0.22 ns,
so the ECO round on the routed layout measures them again and trims each one
that falls outside 0.32 to 0.45 ns, or that would put its pin more than 0.52
ns ahead of the latest register of its clock. That bound keeps each domain's
skew 50 ps or more under the 0.6 ns limit. A lead is trimmed by the size of
the pin's buffer and, where that is not enough, by a second buffer beside the
pin, worth 60 to 110 ps. A lead under the window cannot be raised again, so
sizes that keep it over 0.305 ns win over nearer ones, and a second buffer
that no size keeps over that floor is taken out again. The net between the two
buffers has no parasitics until it is routed, so a second ECO round, on the
first round's extracted wires, sizes both buffers of such a pin again.

Clock gates are sg13g2_slgcp_1 behind a wrapper, with their test enable on
scan_en. Every register bank with a common enable is gated.

Each two-port macro has its two ports on unrelated trees (core_clk and
ln_clk), and the divider places ln_clk sinks behind their rx_pclk partners.
These are the main hold risks, and the hold-buffer budget above is spent
mostly there and on the scan chains.

Test
----

There are eight full-scan chains, stitched by location after the first global
placement. On the plan's 7,500 flops each chain holds about 940 flops. At the
first placement the 16,077 flops gave chains of 2,009 or 2,010 flops. A lockup
latch (sg13g2_dllrq_1) sits at each change of clock tree along a chain,
because in shift all trees run on scan_clk but keep their different insertion
delays. No chain ends on the first stage of a synchronizer. The SRAMs are not
on the chains, and their BIST inputs are tied inactive.
