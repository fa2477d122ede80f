Integration notes
=================

``bilimbi_gtc`` is delivered as a hard block for the ONU chip. It stands
between the PON PHY, which you connect to its west edge, and the Ethernet
bridge, which you connect to its east edge. The test pins are on the south
edge. The core is 2,736.48 x 1,825.74 um, with a margin of about 10 um to the
die edge for the pins, and the die is 2,756.64 x 1,848.42 um.

The block routes its signals on Metal2 to Metal5, uses Metal1 inside the
cells and for the rails, and uses TopMetal1 for its power grid.
TopMetal2 is yours. You can route supply and signal wires over the block on
TopMetal2, and the block expects its supply from TopMetal2 straps that cross
its TopMetal1 straps.

Release 1.3
-----------

Release 1.3 is a new layout of the RTL with the mends found at the ports
since release 1.2. Its views stand in ``views/``, and you use them in place of
release 1.2's. The outline and the pin table equal release 1.2's, so a chip
floorplan made for an earlier release takes release 1.3 unchanged. The
abstract LEF differs from release 1.2's only in its title line and the
antenna areas of the pins. These are the points that a user of the ports
notices:

- TCONT_OCC, the DBRu and the admission against each T-CONT's cap count the
  pages of a frame until its last byte has left the tx pins.
- A grant cut after it has started, by a flush or by a data byte missing from
  u_stage, releases and counts in TCONT_DROP only the frame in which the cut
  falls, and the frames behind it stay queued.
- A PLOAMu grant whose burst begins less than about 65,340 bit times (26.3 us)
  after the start of an earlier burst that took a message sends Message-ID
  0x04 and leaves its message for a later grant (Interface, Burst contents).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.2
     - release 1.3
   * - rx_pclk insertion at slow (max)
     - 2.477 ns
     - 2.361 ns
   * - ln_clk insertion at slow (max, from the rx_pclk pin) and skew
     - 2.588 and 0.419 ns
     - 2.604 and 0.527 ns
   * - core_clk insertion at slow (max) and skew
     - 2.394 and 0.517 ns
     - 2.182 and 0.500 ns
   * - flops on the scan chains
     - 18,317
     - 19,390
   * - chain lengths
     - 2,289 and 2,290
     - 2,423 and 2,424
   * - lockup latches
     - 2, on chains 3 and 7 (positions 1,831 and 1,999)
     - 2, on chains 3 and 7 (positions 2,036 and 2,133)

Release 1.3 places the same spare cells as release 1.2, by the same rule.

Release 1.2
-----------

Release 1.2 is a new layout of the RTL with the mends of eight defects found
at the ports. Its views are those of commit 64a7aac, which release 1.3's
replace in ``views/``. The outline and the pin table
(``views/bilimbi_gtc.pins.txt``) equal release 1.1's, so a chip floorplan
made for release 1.0 or 1.1 takes release 1.2 unchanged. The abstract LEF
differs from release 1.1's only in its title line and the antenna areas of
the pins. What the mends change at the ports is stated in the Interface and
unit pages. These are the points that a user of the ports notices:

- TCONT_OCC and the DBRu count the pages of a frame until the grant that
  carries it starts, and a grant that is not sent leaves its frames and its
  PLOAMu message queued, so they are sent whole by later grants.
- Every grant drop and skip is counted in 0x0058 or 0x005C, also when its
  status event cannot wait for e_dn, and such a lost event counts in 0x0074.
- A build with NUM_TCONT = 32 takes data packets for every T-CONT.

The figures elsewhere in these notes are release 1.0's. The table below gives
those that changed (``views/bilimbi_gtc.clocks.txt`` and the scan order).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.1
     - release 1.2
   * - rx_pclk insertion at slow (max)
     - 2.624 ns
     - 2.477 ns
   * - ln_clk insertion at slow (max, from the rx_pclk pin) and skew
     - 2.555 and 0.452 ns
     - 2.588 and 0.419 ns
   * - core_clk insertion at slow (max) and skew
     - 2.051 and 0.525 ns
     - 2.394 and 0.517 ns
   * - flops on the scan chains
     - 15,682
     - 18,317
   * - chain lengths
     - 1,957 to 1,967
     - 2,289 and 2,290
   * - lockup latches
     - 2, on chains 3 and 7
     - 2, on chains 3 and 7 (positions 1,831 and 1,999)

Release 1.2 places the same spare cells as release 1.1 (111 groups, 1,332
cells of 15,105 um2), by the same rule, in the flow's global-route stage.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with a functional ECO in us_grant
and spare cells for later metal-only changes. Its views stand in
``views/eco1/`` under the same names as release 1.0's in ``views/``, and you
use them in place of those. The outline, every pin with its layer, position
and order, and the supply pins are release 1.0's. The two abstract LEFs
differ only in their title line, so a chip floorplan made for release 1.0
takes release 1.1 unchanged. The figures elsewhere in these notes are
release 1.0's, and the table below gives those that changed (``views/eco1``
and the own checks of run ``release-1.1``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.0
     - release 1.1
   * - ln_clk insertion at slow (max, from the rx_pclk pin)
     - 2.555 ns
     - 2.555 ns
   * - ln_clk skew at slow
     - 0.456 ns
     - 0.452 ns
   * - flops on the scan chains
     - 15,658
     - 15,682
   * - chain lengths
     - 1,957 (chains 0, 1, 2, 4, 5, 6) and 1,958 (chains 3 and 7)
     - 1,957 (chains 0, 1, 2), 1,958 (chain 3), 1,959, 1,967, 1,964 and 1,963 (chains 4 to 7)
   * - lockup latches
     - 2, on chains 3 and 7
     - the same 2

The 24 added registers are scan flops of ln_clk, each on a leaf of the
ln_clk tree and stitched into a chain next to flops of that tree, so no
lockup latch was added. Take the scan order of ``views/eco1`` for your
patterns, since the chains from 4 to 7 are longer.

Spare cells
~~~~~~~~~~~

Releases 1.1 to 1.3 place 111 groups of spare cells, 1,332 cells of 15,105 um2,
about 1% of the standard-cell area (0.84% in release 1.2). They are named ``spare_G_KIND_N`` (group
G, cell kind, copy N), and their tie cells ``spare_G_tieN``, on nets
``spare_G_lowN``. Every group holds the same cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - per group
     - use
   * - sg13g2_nand2_1
     - 2
     - logic
   * - sg13g2_nor2_1
     - 2
     - logic
   * - sg13g2_inv_1
     - 2
     - logic, inversion
   * - sg13g2_buf_1
     - 1
     - buffering, delay
   * - sg13g2_mux2_1
     - 1
     - selection, hold of a value with a feedback
   * - sg13g2_dfrbpq_1
     - 1
     - a register (plain flop with asynchronous reset)
   * - sg13g2_tielo
     - 3
     - hold every spare input low, seven inputs at most a tie cell

The groups stand where the logic is. The core is cut into bins of 75 um,
bins that touch a macro or its halo are left out, and the groups go to every
other bin of the 222 densest in row order, at the bin's middle, so no group
stands in the channels along the macros. The layout picture of run
``release-1.1`` (``runs/routed_eco1.png``) marks every group.

Every spare input is tied low and every output is open, so a spare draws
only leakage. The spare flop is held in reset, its clock tied low, and it is
on no scan chain and no clock tree. To use it in a metal-only change, join
its clock to the nearest leaf net of the right tree, its RESET_B to that
domain's reset, and add it to your scan patterns as a register outside the
chains.

Hand-off views
--------------

The Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - content
     - corners and modes
   * - GDS
     - layout with the kit's cells and SRAM macros merged
     -
   * - LEF
     - outline, signal pins, TopMetal1 supply pins, obstructions from Metal1 to TopMetal1
     -
   * - Liberty
     - timing model at the pins, with the block's clock insertion counted in
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C, mode func
   * - netlist
     - scan-inserted Verilog netlist of the routed block
     -
   * - SPEF
     - parasitics extracted from the routed block with the kit's extraction rules, which are nominal only, so the three files carry the same RC. Sign-off scales the capacitance by 1.12 and 0.88 for its slow and fast corners, and your timing should do the same.
     - one file beside each corner's Liberty view
   * - SDC
     - ``views/bilimbi_gtc.func.sdc`` and ``views/bilimbi_gtc.shift.sdc``, the constraints of the block written after its trees were built, with the port budgets resolved to its registers' clock pins. They serve timing of the block flat, with its netlist and SPEF. ``constraints/`` holds the sources.
     - func, shift
   * - pin table
     - every signal pin with its edge, layer and position, generated from the routed layout (``views/bilimbi_gtc.pins.txt``)
     -
   * - clock table
     - insertion delay and skew of each clock at each corner, generated by the clock check (``views/bilimbi_gtc.clocks.txt``)
     - slow, typical, fast, mode func
   * - scan order
     - the flops of each chain in shift order (``views/bilimbi_gtc.scan_order.txt``)
     - mode shift
   * - hold-buffer area
     - area of the hold buffers per corner against the 8% budget
     - all three corners, in the run records

Constraints by mode
-------------------

Both modes drive the inputs from sg13g2_buf_2 and load the outputs with
20 fF. Derates are 5% early and late on cells and nets. Port delays are
counted from the mean clock arrival at the block's port registers, so the
figures below are what the chip and its neighbours may use outside the block.

.. list-table:: Mode func (test_mode 0 and scan_en 0 by case analysis)
   :header-rows: 1
   :widths: 28 22 50

   * - item
     - clock
     - constraint
   * - rx_pclk
     -
     - 6.430 ns, setup uncertainty 0.193 ns
   * - ln_clk
     -
     - rx_pclk divided by two, created on ``u_clk_rst.u_ln_mux.u_mux/X``, setup uncertainty 0.386 ns
   * - core_clk
     -
     - 8.333 ns, setup uncertainty 0.250 ns
   * - rx_data
     - rx_pclk
     - input delay 0.0 to 2.6 ns
   * - tx_data, tx_burst_en, tx_phase
     - ln_clk
     - output delay 0.0 to 5.1 ns
   * - tx_phase
     - rx_pclk
     - output delay 0.0 to 5.1 ns, added to the ln_clk delay
   * - e_up_*, e_dn_*
     - core_clk
     - input and output delay 0.0 to 4.2 ns
   * - ln_clk to core_clk, both ways
     -
     - maximum delay 6.0 ns without clock latency, no hold check
   * - rx_rst_n, core_rst_n
     -
     - maximum delay 6.0 ns without clock latency, no hold check
   * - scan_out
     -
     - not timed, because the tester strobes it only in shift

Hold uncertainty is 0.050 ns on all clocks. rx_pclk and ln_clk are timed
against each other with no exception. The second constraint on tx_phase
exists because the PHY samples tx_phase on the rx_pclk edge after the ln_clk
edge that launched it, which leaves 1.14 ns inside the block. Route tx_phase
on the chip like the tx_data bits.

.. list-table:: Mode shift (test_mode 1 by case analysis)
   :header-rows: 1
   :widths: 28 22 50

   * - item
     - clock
     - constraint
   * - scan_clk
     -
     - 40.0 ns on all trees, setup uncertainty 1.200 ns
   * - scan_en, scan_in
     - scan_clk
     - input delay 0.0 to 10.0 ns
   * - scan_out
     - scan_clk
     - output delay 0.0 to 10.0 ns
   * - functional pins
     - scan_clk
     - input and output delay 0.0 to 10.0 ns
   * - rx_rst_n, core_rst_n
     -
     - as in mode func

scan_en is not held by case analysis in mode shift, so the capture cycles at
scan_clk are timed as well. At-speed capture is not supported.

Pins
----

Every signal pin is a Metal3 pin on the west or east edge or a Metal2 pin on
the south edge, at the die edge. The pin table in ``views/`` gives each pin's
position. The summary below is taken from the routed layout of commit 6e7bd86
(run ``release-1.0``), with y measured from the south edge of the die and x from
its west edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - edge
     - layer
     - group
     - span um
   * - west
     - Metal3
     - rx group: rx_rst_n, rx_data, rx_pclk
     - y 1,240.26 to 1,325.94
   * - west
     - Metal3
     - tx group: tx_data, tx_burst_en, tx_phase
     - y 473.34 to 559.02
   * - east
     - Metal3
     - e_dn_ready, e_dn_data[0] to [31], e_dn_last, e_dn_valid
     - y 1,414.56 to 1,585.92
   * - east
     - Metal3
     - core_clk, core_rst_n
     - y 1,180.62 and 1,175.58
   * - east
     - Metal3
     - e_up_data[0] to [31], e_up_last, e_up_valid, e_up_ready
     - y 589.26 to 760.62
   * - south
     - Metal2
     - scan_clk, test_mode, scan_en, scan_in[0] to [7], scan_out[0] to [7]
     - x 49.92 to 140.64

The west and east pins sit at a pitch of 5.04 um. The south pins follow the
Metal2 track grid at 4.80 or 5.28 um.

PHY-side pin order
~~~~~~~~~~~~~~~~~~

The PHY faces the west edge. Seen from the PHY, the pins run from north to
south in this order, with no other pin between them inside each group.
rx_data[15] is the first bit of an rx word on the line, and tx_data[15] the
first bit of a tx word.

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - order, north to south
     - pins
     - first y um
     - last y um
   * - 1
     - rx_rst_n
     - 1,325.94
     - 1,325.94
   * - 2 to 9
     - rx_data[15] to rx_data[8]
     - 1,320.90
     - 1,285.62
   * - 10
     - rx_pclk
     - 1,280.58
     - 1,280.58
   * - 11 to 18
     - rx_data[7] to rx_data[0]
     - 1,275.54
     - 1,240.26
   * - 19 to 34
     - tx_data[15] to tx_data[0]
     - 559.02
     - 483.42
   * - 35
     - tx_burst_en
     - 478.38
     - 478.38
   * - 36
     - tx_phase
     - 473.34
     - 473.34

rx_pclk sits in the middle of its data bits, so that the skew between clock
and data on the chip stays small. Route tx_phase with the tx_data bits.

Clocks
------

The block's clock trees are built and balanced inside it. To balance your
trees against them, count the insertion delay below from the clock pin to
the block's registers. ln_clk is counted from the rx_pclk pin, because the
block makes it from rx_pclk, and it also launches the tx pins. The clock table in ``views/`` gives the same
figures for every corner. They come from the clock check of run
``release-1.0`` (``scripts/clock_tree.tcl`` through ``make check-clocks``) on the
final layout of commit 6e7bd86 with its extracted parasitics, mode func.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - clock
     - sinks
     - slow, insertion (skew) ns
     - typical, insertion (skew) ns
     - fast, insertion (skew) ns
   * - rx_pclk
     - 290
     - 2.563 to 2.624 (0.061)
     - 1.610 to 1.654 (0.044)
     - 1.087 to 1.116 (0.029)
   * - ln_clk
     - 8,185
     - 2.099 to 2.555 (0.456)
     - 1.347 to 1.633 (0.286)
     - 0.903 to 1.095 (0.192)
   * - core_clk
     - 7,192
     - 1.526 to 2.051 (0.525)
     - 1.006 to 1.324 (0.319)
     - 0.693 to 0.888 (0.195)

The limits of the specification are 2.7 ns insertion for rx_pclk and
core_clk and 3.0 ns for ln_clk at the slow corner, and 0.6 ns skew. scan_clk
reaches the same sinks through the root muxes. The clock check does not judge
its insertion delay, and the clock table in ``views/`` gives it for mode shift.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - what the chip must provide
   * - rx_pclk
     - the PHY's recovered clock at 155.52 MHz, with its jitter inside the 0.193 ns setup uncertainty. The block divides it by two itself, so do not supply ln_clk.
   * - core_clk
     - 120 MHz, asynchronous to rx_pclk, with its jitter inside 0.250 ns. The throughput on both streams is specified at this frequency.
   * - scan_clk
     - 25 MHz or slower, in test only

Fixed latency
-------------

The OLT ranges the ONU once, so the time from a Psync at the rx pins to a
burst at the tx pins must never change. The block holds two latencies fixed,
both as the specification gives them (Fixed latencies).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - path
     - limit
     - measured
   * - Psync at the rx pins to the load of the upstream frame counter
     - 6 rx_pclk cycles
     - 5 or 6 by divider phase, counter constant C = 65 bit times at every load
   * - grant start time to the first burst bit at the tx pins
     - 6 ln_clk cycles
     - 5 at every burst

Together they give the block's pin-to-pin offset T_FIX = 65 downstream bit
times, which is part of the burst start time of the interface (Interface,
Upstream line format). A burst leaves the tx pins at that time, or one bit
time earlier where its start falls between two upstream bits, and the OLT's
ranging takes T_FIX into the equalization delay.

Both latencies are constant over every reset, re-lock, divider phase and
Psync offset. ``make check-latency`` measures them in the simulator on the
RTL, and ``make check-latency-netlist`` runs the same bench on the routed
netlist (``build/flow/11_eco.v`` unless ``LATENCY_NETLIST`` names another),
from X, with the kit's cell models and no timing. The bench
(``tests/latency/latency_tb.sv``) watches the top-level testbench, reads the
counter load and the start compare from their registers and takes the burst
at the tx pins as the testbench's PHY model sees it. ``LATENCY_RUN`` selects
runs from ``tests/latency/runs.txt``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - condition
     - where it is measured
   * - rx reset alone
     - offsets (2 resets), sweep_phase0 and sweep_phase1 (9 each)
   * - core reset alone
     - sweep_phase0 and sweep_phase1 (2 each, with a burst before and after inside one lock)
   * - both resets together
     - sweep_phase0 and sweep_phase1 (4 each)
   * - loss and regain of Psync
     - offsets (1), sweep_phase0 and sweep_phase1 (2 each)
   * - both phases of ln_clk against rx_pclk
     - every run. Each offset is locked in one phase in sweep_phase0 and in the other in sweep_phase1.
   * - all 16 Psync offsets
     - sweep_phase0 and sweep_phase1 (offsets 1, 12, 14 and 15 in offsets)

The sweep runs take a case that ``tests/latency/gen_sweep.py`` writes with the
reference model at each run. The testbench runs of ``make sim`` check every
burst at the tx pins against T_FIX as well, over the offsets of their cases.
All three runs pass on the RTL and on the routed netlist of run
``release-1.0`` (commit 6e7bd86, in its own checks), with
loads after 5 and 6 rx_pclk cycles, C = 65, bursts 5 ln_clk cycles after
their start and 64 to 65 bit times at the pins. In the bench's first runs the RTL runs took 55 s
together and the netlist runs 4 min 33 s, on two threads.

tx_phase and the PHY
~~~~~~~~~~~~~~~~~~~~

The block launches one tx word at every ln_clk edge, which is every second
rx_pclk edge, and toggles tx_phase with each word. Which of the two rx_pclk
edges carries ln_clk changes from one rx reset to the next, and only
tx_phase tells the PHY. tx_data and tx_burst_en are timed to the next ln_clk
edge, and at the slow corner they settle after tx_phase, so the PHY must not
take them at the edge where it first sees tx_phase change. The PHY must
therefore:

- sample tx_phase on rx_pclk, and take tx_data and tx_burst_en at the next
  rx_pclk edge after the one where it sees the change, which is the next
  ln_clk edge, and start the tx word there,
- send tx_data[15] first, 16 bits over the two rx_pclk cycles of the word,
- keep its own delay from that edge to the line fixed over resets and
  re-locks, just as for its receive path.

A PHY that starts its words on a divider of its own picks the other rx_pclk
edge after about half of all rx resets. Every burst then leaves one rx_pclk
cycle (16 downstream bit times, 8 upstream bits) away from where the OLT
ranged it.

Resets and test mode
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - rule
   * - rx_rst_n
     - low while rx_pclk is absent or unstable, for example while the PHY acquires lock, and low for at least 100 ns with both clocks running
   * - core_rst_n
     - low for at least 100 ns with both clocks running
   * - test_mode
     - static. Change it only while both resets are low, or while all clocks are stopped.
   * - scan_en
     - 0 in mode func. In test it is timed on scan_clk, so change it only between scan_clk edges.

You can assert either reset at any time and in any order. Each is asserted
asynchronously and released inside the block through synchronizers, so the
release needs no timing relation to any clock. The 100 ns rule lets the other
side see the reset through its two-stage synchronizer and clear its share of
the shared upstream path.

The root clock muxes are plain mux cells, so a change of test_mode while a
clock runs can glitch the trees. That is why test_mode must be static.

After rx_rst_n is released the framer hunts for Psync and the line-side
settings are copied again. Nothing needs to be rewritten, and bursts resume
at the same line time as before, because the latencies are fixed. After
core_rst_n is released the registers return to their reset values, the
Port-ID map is cleared, and software must write the settings and set
CTRL.UP_EN again.

Timing model
------------

The Liberty views model the block at its pins in mode func, with the
insertion delay of its own trees counted in. Use them with the SPEF file of
the same corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - corner
     - Liberty view
     - SPEF
   * - slow_1p08V_125C
     - ``bilimbi_gtc.slow.lib``
     - ``bilimbi_gtc.slow.spef``, capacitance scaled by 1.12 in your timing
   * - typ_1p20V_25C
     - ``bilimbi_gtc.typ.lib``
     - ``bilimbi_gtc.typ.spef``
   * - fast_1p32V_m40C
     - ``bilimbi_gtc.fast.lib``
     - ``bilimbi_gtc.fast.spef``, capacitance scaled by 0.88 in your timing

Mode shift has no Liberty view. Time the scan pins at the chip level with
``constraints/shift.sdc`` and the netlist.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide at a
pitch of 75.6 um for each net. The same straps cross the two turned two-port
macros and drop to their Metal4 pins through stacked vias. The pin table
(``views/bilimbi_gtc.pins.txt``) lists every strap, and one VSS strap near
x = 1,926 um comes in three pieces, each of which needs a crossing of its own.
Connect them from horizontal TopMetal2 straps of VDD and VSS as follows.

- Cross every TopMetal1 strap with TopMetal2 straps of the same net at a
  pitch of at most 400 um, the first no more than 200 um from the north and
  south edges of the core. A core of height H then takes H / 400 crossings of
  each net, rounded up, which is five at 1,825.74 um.
- Fill each crossing with TopVia2 cuts. A 2.2 um strap takes one row of cuts,
  so a TopMetal2 strap 10 um wide gives five cuts.

The block may drop 3% of each rail (36 mV at 1.2 V), counted from these
crossings. Your grid's drop to the crossings adds to it and belongs to the
chip's share. The pitch follows from the drop along a TopMetal1 strap fed from
both ends, V = (R / w) J p P^2 / 8, with R = 0.021 ohm/sq, w = 2.2 um,
p = 75.6 um, and J = 37.5 nA/um2, which is four times the average of 40 mW
over the plan's core (estimate).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - TopMetal2 pitch um
     - TopMetal1 drop mV
     - current per crossing mA
   * - 200
     - 0.14
     - 0.57
   * - 400
     - 0.54
     - 1.13
   * - 800
     - 2.2
     - 2.3

At 400 um the TopMetal1 part is under 2% of the block's budget, and a strap
that loses one crossing still drops only 2.2 mV over the longer segment. Five
TopVia2 cuts at 2.2 ohm each drop about 0.5 mV at 1.1 mA, which is in the
chip's share. The block's sign-off IR check feeds it along the whole length of
its TopMetal1 pins, so the drop between crossings is not in that figure. When
you share out the chip's budget, add the TopMetal1 drop from this table to the
block's signed-off figure.

The own check ``check-ir-feeds`` feeds the rails only at the crossings, one
ideal source a crossing, at the sign-off workload's activity. Counted from the
crossings at a pitch of 400 um, the block drops 1.1 mV on VDD and 1.6 mV on
VSS (0.107% and 0.145% of 1.2 V) at 41.6 mW (the own checks of run
``release-1.0``). In run ``ir-feeds``, on the layout before the tie cells were
shared, a sweep of the pitch from 100 to 1,826 um stayed under 0.37%, and even a single row of crossings on the south edge of the
core keeps both rails under 0.91% (10.8 mV), so the 3% limit does not set the
pitch. The pitch of at most 400 um stands for the TopMetal1 current per
crossing and the margin above. TopMetal2 and TopVia2 resistance, the package
and dynamic drop are not in that figure.

Scan
----

In test mode all trees run on scan_clk through the root muxes, and the
reset synchronizers are held inactive, so rx_rst_n and core_rst_n have no
effect. The chains run from scan_in[i] to scan_out[i]. The figures below are
those of the routed netlist of run ``release-1.0`` (``scripts/scan_chains.py``
on ``11_eco.v``), and ``views/bilimbi_gtc.scan_order.txt`` lists every chain in shift
order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - chains
     - 8, one scan_in and one scan_out pin each
   * - flops
     - 15,658, all on a chain
   * - chain lengths
     - 1,957 flops (chains 0, 1, 2, 4, 5, 6) and 1,958 flops (chains 3 and 7)
   * - lockup latches
     - 2, sg13g2_dllrq_1, on chain 3 after flop 1,313 and on chain 7 after flop 1,667
   * - inverters on the chains
     - 32 in all, up to 12 on one chain, so a bit can reach a cell or scan_out inverted. The ``inverted`` column of the scan order gives the polarity at every cell.
   * - shift clock
     - scan_clk at 25 MHz or slower

A lockup latch sits at each change of clock tree along a chain, so a chain
shifts correctly although the trees keep their different insertion delays.
The latch adds no shift cycle.

To shift, hold test_mode at 1, set scan_en to 1 and clock scan_clk. The
clock gates take scan_en as their test enable, so every gated register
shifts. For a capture cycle, set scan_en to 0 for one scan_clk cycle.
At-speed capture is not supported.

.. list-table:: Test pins by mode
   :header-rows: 1
   :widths: 22 39 39

   * - pin
     - mode func
     - mode shift
   * - test_mode
     - held at 0
     - held at 1; change it only while both resets are low or every clock is stopped
   * - scan_en
     - held at 0
     - 1 to shift, 0 for one scan_clk cycle to capture; it is not held by case analysis in shift, so the capture cycle is timed too
   * - scan_clk, scan_in
     - held low
     - scan_clk at 25 MHz or slower, scan_in driven and scan_out strobed at scan_clk
   * - rx_pclk, core_clk
     - running
     - held low
   * - rx_rst_n, core_rst_n
     - as in Resets
     - held high by the tester; test_mode holds every reset synchronizer's output inactive, so the resets have no effect there

Every scan_out is gated by test_mode and stays low while test_mode is 0.

The SRAM macros are not on the chains and their BIST inputs are tied
inactive, so the block gives the chip no memory test. The registers next to
the macros capture unknown values from them in a capture cycle, and your
pattern generation must mask those. The asynchronous resets of the flops are
not exercised in test mode.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - weakness
     - what it means for you
   * - SRAM clock leads at typical and fast
     - the SRAM clock pins lead their registers by 0.313 to 0.372 ns at the slow corner, inside the 0.3 to 0.5 ns that the specification asks there (Clock trees), and by 0.188 to 0.233 ns at typical and 0.106 to 0.157 ns at fast (run ``release-1.0``). Hold into every macro input is met at every corner, 0.059 ns at worst at fast, and the block's sign-off meets setup and hold at every corner.
   * - nominal parasitics only
     - the kit's extraction rules are nominal, so the three SPEF files carry the same RC and the corner scaling is yours to apply
   * - IR drop between your crossings
     - the signed-off IR figure feeds the TopMetal1 straps along their whole length. The own check ``check-ir-feeds`` feeds them only at your crossings, with ideal sources, so the resistance of your TopMetal2 straps and TopVia2 cuts is still yours to add.
   * - no memory test
     - see Scan
   * - no metal fill
     - the block carries none, and the kit's density rules were not run on it
   * - latency on the netlist without timing
     - the netlist runs of the latency bench use the cell models without delays, so they show the register stages and the reset and phase behaviour, not the margins. The margins are in the sign-off timing.
   * - scan_clk insertion
     - not judged by the clock check; the clock table in ``views/`` gives it for mode shift

