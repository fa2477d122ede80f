First whole sign-off of the routed block
========================================

The whole sign-off ran once, on the first routed layout (``10_eco.def`` and its
GDS, before the divider's own mux and the port buffers of the ECO round). It
was stopped 93 minutes in, with no verdict printed, while the first of the DRC
deck's six extra rule sets was still running. Each extra set runs on one core
over the whole 4.5 mm2 die and took 18 to 38 minutes, and that one had run for
77. Every other check had reported.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - layout: placement, grid, antenna, routing, macros
     - pass (3, 7, 1, 6 and 15 items)
   * - timing: slack, corners, parasitics, sdc, constrained, exceptions
     - pass (39 slack items in both modes and three corners)
   * - logic: equivalence of the final netlist with synthesis
     - pass (6 items)
   * - decks: lvs
     - pass (12 items, the kit's SRAMs as black boxes)
   * - decks: drc
     - 609 markers of the main rules (below), none in extra sets 1 to 5, set 0
       not finished
   * - clocks
     - fail, 14 of 16
   * - electrical
     - fail, 18 of 19
   * - rtl
     - fail, 5 of 6
   * - crossings
     - fail, 2 of 4
   * - structure, bench, gatesim, mutants, coverage, design, power, ir
     - error in the configuration, before any layout check

Failures of the layout
----------------------

Two items came from the back end::

  fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.2142 ns (at most 1.2),
    u_clk_rst.ln_div$_DFF_PP0_/CLK at 1.191, mean 3.405; 1 of 14161 port registers over
  fail port_buffers: 2 ports meet logic with no buffer or pad between: e_up_valid, scan_in[2]

The divider, clocked at the root of the rx_pclk tree for the functional mode,
is an ordinary chain register in shift mode (the typical corner failed the same
way, 1.408 ns). Setup repair had taken out two port buffers. Both are mended in
the layout now in ``build/flow`` (see ``clock_trees.rst`` and
``routing_and_eco.rst``). A partial sign-off of that layout passed placement,
equivalence, grid, macros, antenna, electrical, parasitics, corners, slack,
sdc, constrained, exceptions, routing and clocks, with setup slack 0.459 ns and
hold slack 0.062 ns over all modes and corners.

The DRC deck found two rules broken, both along x = 1793 um, where the two
macros of each row abut (``u_queue0`` and ``u_queue1``, ``u_queue2`` and
``u_queue3``, ``u_reasm0`` and ``u_reasm1``)::

  'M1.b'  603 markers  edge-pair: (1793.02,1673.185;1793.02,1673.395)|(1792.9,1673.395;1792.9,1673.185)
  'NW.b1'   6 markers  polygon: (1790.52,1576.34;1790.52,1722.24;1792.18,1722.24;1792.18,1576.34)

The kit's SRAMs keep Metal1 0.06 um and their n-wells 0.78 um from their own
edges, so two that abut leave 0.12 um of Metal1 space (0.18 um needed) and
1.56 um between n-wells (1.8 um needed). The floorplan must leave a gap of at
least 0.3 um between the macros of each row. The mended layout has the same
macro placement and breaks the same two rules.

Failures outside the layout
---------------------------

* ``rtl``: 1,109 of 14,032 registers differ from the RTL, all in ``u_ds_gem``,
  whose RTL was changed after synthesis (``held_lead`` in the RTL against
  ``head_lead`` in the netlist). Synthesis and the layout must be run again.
* ``crossings``: 943 crossings in the functional mode and 6 in shift mode have
  no ``[[crossing]]`` entry, such as the two reset synchronizers and the
  register settings copied from core_clk to rx_pclk.
* ``structure``: the ``[[allow]]`` entry for ``sg13g2_dllrq_1`` uses
  ``what = "cell"``, which the check does not accept.
* The bench in ``design.json`` lists no files, so every check that runs it
  (bench, gatesim, mutants, coverage, power, ir) stopped with an error.

Not checked
-----------

DRC and LVS did not run on the mended layout, whose changes are 18 clock
buffers and a mux copy at the divider, five port buffers and 137 hold buffers,
all routed with no router marker. The whole sign-off should be repeated on it.
