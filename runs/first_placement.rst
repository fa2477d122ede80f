First full synthesis and placement
==================================

This run took the first complete RTL (``NUM_TCONT`` = 16) through synthesis,
floorplan, scan swap, power grid, timing-driven global placement, detailed
placement and scan stitching, then proved the stitched netlist equal to the
RTL and held the placed DEF to the floorplan and scan targets. Synthesis took
20 s and the five layout stages 50 s at 8 threads. Two runs of the placement
stage from the same database gave the same DEF, byte for byte.

Synthesis ends with::

  Note: [FLOW-040] 54675 cells, 16077 of them registers, area 2218615.1; the clock
  of 6.43 ns is missed by 0.08 ns, by an estimate of the layout
  Note: [FLOW-046] the latest path runs from u_us_burst.tx_phase$_DFF_PP0_/Q to tx_phase

Size and outline
----------------

The floorplan stage sizes the core from the netlist, with every flop counted as
its scan twin, for 52% utilization at 1.5:1.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - synthesized cells
     - 31,400
     - 54,675
   * - registers
     - about 7,500
     - 16,077
   * - standard-cell area with scan twins
     - 790,000 um2
     - 1,397,923 um2
   * - core
     - 2,310 x 1,540 um
     - 2,659.68 x 1,772.82 um
   * - placed instances (macros and tie cells included)
     - 31,000
     - 65,707
   * - utilization after placement
     - 52%
     - 53.5%

The design is 74% above the plan in cells and twice the plan in registers, and
65,707 placed instances are over the limit of 62,000 before the clock trees
are built. The cell count moves with ``NUM_TCONT`` as follows (synthesis only,
same script):

.. list-table::
   :header-rows: 1

   * - NUM_TCONT
     - cells
     - registers
     - area with macros (um2)
   * - 8
     - 49,702
     - 13,977
     - 2,084,552
   * - 12
     - 52,883
     - 15,167
     - 2,163,847
   * - 16
     - 54,675
     - 16,077
     - 2,218,615

Each T-CONT costs about 620 cells. Even at 8 the block stays far above the
planned 31,000 cells, so the outline, the line region and the hold-buffer
budget of the plan all need to be derived again from this run.

Timing at placement
-------------------

Slack is from placement estimates at the slow corner with ideal clocks, 5%
derates, uncertainty and scan flops, after the scan stitch.

.. list-table::
   :header-rows: 1

   * - clock
     - target WNS (ns)
     - setup WNS (ns)
     - worst path
   * - rx_pclk
     - -0.32
     - 0.708
     - ``u_us_burst.tx_phase`` to the port ``tx_phase``, timed to the next rx_pclk edge
   * - ln_clk
     - -0.64
     - 1.941
     - ``u_ds_framer.ctr_load_value[8]`` to ``u_us_burst.u_counter.cur_frame[1]``
   * - core_clk
     - -0.42
     - 0.686
     - ``u_us_payload.field[88]`` to ``u_us_payload.field[1]``

TNS is 0. Hold is -0.654 ns on core_clk (``u_ds_reassembly`` data into
``u_reasm0``) and -0.310 ns on ln_clk (``u_us_burst.u_reader`` address into
``u_stage``). Both are SRAM input holds with ideal clocks and are left to the
clock tree and hold repair. The ``tx_phase`` path has 1.137 ns to reach the
pin after an ideal clock. Once ln_clk carries the divider's latency this path
loses that latency, so it is the first to watch after the tree is built.

Placement
---------

Global placement added 6.1% of area for timing. Repair inserted 835 buffers
and 1,638 tie cells for the macros' tied pins. Legalization moved cells 2.3 um
on average and at most 98.9 um. All checks of ``scripts/check_floorplan.py``
pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - macros
     - 8, orientations N, FS and E as planned, no overlap, no channel under 40 um
   * - queue channel
     - 122.4 um, open to the west
   * - halos
     - no cell within 20 um of a macro
   * - density
     - line region 17.5%, core region 49.8%
   * - straps over turned macros
     - one VDD strap over VDD!, one over the array band, two VSS
   * - pins
     - 127 signal pins on their planned edges
   * - scan
     - 16,077 scan flops in 8 chains of 2,009 or 2,010, 2 lockup latches

The line region is underused. Only ``u_ds_framer`` and most of ``u_us_burst``
sit there, while ``u_us_grant`` and ``u_ds_gem`` are placed east of the
two-port column, next to the crossings they feed. The 450 um region was sized
for a line side of 15,000 cells, and the line side now holds 8,277 of the
16,077 flops.

Faults found by the checks during bring-up
------------------------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - before
     - after
   * - the first top strap over each turned macro was VSS, so no VDD strap crossed the VDD! band
     - 0 VDD straps over VDD!
     - 1 (``-starts_with POWER``)
   * - the legalizer treated the line region's density cap as a hard blockage and emptied the region
     - 0 cells west of 460 um
     - cap removed after global placement
   * - the router's DEF named a via rule that other readers lack
     - DEF refused by openroad and signoff
     - rule renamed in every DEF

The CI checks were each seen to fail on a bad input: an SDC name that matches
nothing, outputs without a delay, a turned macro without its grid, a macro
moved onto another, a pin on the wrong edge, a chain that ends on a
synchronizer first stage, and a netlist with one gate input changed
(NOT-EQUIVALENT, exit 1).

Not checked
-----------

The early sign-off run passed (PARTIAL) with a provisional configuration that
adds port budgets for mode shift. Shift mode was not timed in the flow itself.
No clock tree, routing, overflow or DRC figure exists yet, and hold is only an
estimate with ideal clocks.
