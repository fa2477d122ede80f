Placement at NUM_TCONT = 8
==========================

This run repeated the flow through scan stitching after ``NUM_TCONT`` was set
to 8, the lowest value accepted, and is the first whose stitched netlist was
proved equal to the RTL under the CI job.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - NUM_TCONT = 16
     - NUM_TCONT = 8
   * - synthesized cells
     - 54,675
     - 47,878
   * - registers
     - 16,077
     - 14,154
   * - core
     - 2,659.68 x 1,772.82 um
     - 2,567.04 x 1,712.34 um
   * - placed instances
     - 65,707
     - 57,430
   * - utilization after placement
     - 53.5%
     - 53.4%

The placed count is now under the limit of 62,000, with about 4,500
instances left for the clock trees and hold repair.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - target WNS (ns)
     - after placement (ns)
     - after stitching (ns)
     - worst path
   * - rx_pclk
     - -0.32
     - 0.735
     - 0.594
     - ``u_us_burst.tx_phase`` to the port, at the next rx_pclk edge
   * - ln_clk
     - -0.64
     - 1.951
     - 1.926
     - ``u_ds_framer.ctr_load_value[2]`` to ``u_us_burst.u_counter.cur_frame[1]``
   * - core_clk
     - -0.42
     - 0.983
     - 0.983
     - ``u_reasm1`` read data to ``u_ds_reassembly.dout_q[127]``

TNS is 0 in every group. The stitch costs ``tx_phase`` 0.14 ns, because its
flop now also drives a chain hop::

  u_us_burst.tx_phase$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)   0.542
  tx_phase (out)                                        0.543
                                                        0.594   slack (MET)

Hold with ideal clocks is -0.656 ns on core_clk (``u_ds_reassembly`` data into
``u_reasm1``) and -0.282 ns on ln_clk (``u_us_burst.u_reader`` address into
``u_stage``).

Equivalence
-----------

The first CI jobs on this RTL ended INCONCLUSIVE (exit 2) after the full
900 s, for the stitched netlist and for the synthesized netlist alike, so
layout was not the cause. The reference's findings name values that the RTL
leaves open::

  undriven u_cfg_regs.ev_flush_drop
  undriven u_cfg_regs.ev_flush_tcont
  x Const in bilimbi_gtc
  x Index in bilimbi_gtc
  x u_ds_gem.header_short
  x u_ds_gem.header_remain
  x u_ds_gem.header_ends

Synthesis chose a value for each of these, and with ``golden_x: free`` the
netlist has to match every value of the x, which it cannot. ``flow-eq`` now
sets ``golden_x: dont_care`` exactly when the findings name an x or an
undriven net, and prints them.

.. list-table::
   :header-rows: 1

   * - job
     - synthesized netlist
     - stitched netlist
   * - ``golden_x: free``
     - INCONCLUSIVE after 400 s
     - INCONCLUSIVE after 900 s
   * - ``golden_x: dont_care``
     - EQUIVALENT in 23 s
     - EQUIVALENT

The open values stay a fault of the RTL: the two undriven event inputs of
``u_cfg_regs`` and the x assignments in ``u_ds_gem`` and the top should be
given defined values, after which the stricter job applies again.

Scan stitch
-----------

A chain hop across the die, from ``scan_lockup_3_1416`` (core_clk) to
``u_us_burst.tx_phase``, had only 0.085 ns against the 6 ns crossing bound,
2.47 ns of it in the unbuffered latch output. The stitch stage now repairs
slew and load after stitching (139 buffers), and the worst crossing is
1.930 ns. The floorplan check then traces chains through those buffers.

Not checked
-----------

Shift mode is not timed in the flow. Clock trees, routing, congestion and DRC
are outside this stage. The early sign-off run used a provisional
configuration, since the project's sign-off configuration does not exist yet.
