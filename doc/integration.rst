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
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - func, shift
   * - pin order
     - the PHY-side table below
     -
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

PHY-side pins
-------------

The west pins are on Metal3 at a pitch of 5.04 um. The rx group sits at the
framer in the north half of the edge and the tx group at the burst builder in
the south half. The order below is the floorplan's. The positions are taken
from the pin placement of the routed block, measured from the south edge of
the die.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - order, north to south
     - pins
     - first y um
     - last y um
   * - 1
     - rx_rst_n
     - 1290.66
     - 1290.66
   * - 2 to 9
     - rx_data[15] to rx_data[8]
     - 1285.62
     - 1250.34
   * - 10
     - rx_pclk
     - 1245.30
     - 1245.30
   * - 11 to 18
     - rx_data[7] to rx_data[0]
     - 1240.26
     - 1204.98
   * - 19 to 34
     - tx_data[15] to tx_data[0]
     - 544.32
     - 468.72
   * - 35
     - tx_burst_en
     - 463.68
     - 463.68
   * - 36
     - tx_phase
     - 458.64
     - 458.64

The positions are those of the layout built from commit 67e2f63.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - what the chip must provide
   * - rx_pclk
     - the PHY's recovered clock at 155.52 MHz, with its jitter inside the 0.193 ns setup uncertainty. The block divides it by two itself, so do not supply ln_clk.
   * - core_clk
     - 120 MHz, asynchronous to rx_pclk, with its jitter inside 0.250 ns. The throughput on both streams is specified at this frequency.
   * - rx_rst_n
     - low while rx_pclk is absent or unstable, for example while the PHY acquires lock, and low for at least 100 ns with both clocks running
   * - core_rst_n
     - low for at least 100 ns with both clocks running
   * - scan_clk
     - 25 MHz or slower, in test only
   * - test_mode
     - static. Change it only while both resets are low, or while all clocks are stopped.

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

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide at a
pitch of 75.6 um for each net. Over the two rotated two-port macros the straps
are 4.0 um wide at a pitch of 70 um. Connect them from horizontal TopMetal2
straps of VDD and VSS as follows.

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

Test mode
---------

In test mode all trees run on scan_clk through the root muxes, and the
reset synchronizers are held inactive, so rx_rst_n and core_rst_n have no
effect. The eight chains run from scan_in[i] to scan_out[i]. At the first
placement they held 2,009 or 2,010 flops each, and the lengths of the
delivered netlist come with it. A
lockup latch sits at each change of clock tree along a chain, so a chain
shifts correctly although the trees keep their different insertion delays.

To shift, hold test_mode at 1, set scan_en to 1 and clock scan_clk at
25 MHz or slower. For a capture cycle, set scan_en to 0 for one scan_clk
cycle.

The SRAM macros are not on the chains and their BIST inputs are tied
inactive, so the block gives the chip no memory test. The registers next to
the macros capture unknown values from them in a capture cycle, and your
pattern generation must mask those. The asynchronous resets of the flops are
not exercised in test mode.
