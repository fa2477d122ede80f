SRAM clock leads aimed at the typical corner
============================================

Run ``rate-mended`` set every SRAM clock lead at the slow corner, 0.353 to
0.450 ns, and the own clock check found 0.22 to 0.28 ns at the typical corner
and 0.14 to 0.20 ns at the fast one. The lead shrank 1.47 to 1.66 times from
slow to typical on the ten pins. This run tried to hold the typical corner as
well, since the window of 0.3 to 0.5 ns allows a ratio of 1.67 between two
corners. The fast corner was not aimed at, because the leads there were 2.2 to
2.7 times smaller than at slow.

Change tried
------------

The run was made on a branch from commit b19f0c0 with ``make flow-eco`` at 6
threads (7 minutes 39 seconds from the floorplan):

* Every layout stage read the typical corner beside slow and fast.
* The tree stage hung each SRAM clock pin for a slow lead of 0.45 to 0.50 ns
  (target 0.47 ns) in place of 0.345 to 0.40 ns.
* The ECO rounds held each slow lead to 0.32 to 0.495 ns and under the skew
  bound (0.57 ns ahead of the latest register of its clock), and also trimmed
  each pin whose typical lead was under 0.30 ns, choosing among the buffer
  sizes the one with the largest typical lead inside the slow window.

Result
------

On placement estimates seven of the ten pins reached 0.30 ns at typical::

  tree slow u_queue3.u_macro/A_CLK ahead 0.495 of its registers
  tree typical u_queue3.u_macro/A_CLK ahead 0.309 of its registers
  tree fast u_queue3.u_macro/A_CLK ahead 0.199 of its registers

On the extracted wires of the finish stage, four pins held 0.303 to 0.326 ns
at typical, with slow leads of 0.478 to 0.517 ns. The skew bound then left
windows whose upper ends lay at 0.208 to 0.449 ns, because the latest core_clk
register sat 0.12 to 0.36 ns after the mean of the registers at each SRAM
port. The tree builder reports that spread itself::

  eco SRAM lead u_queue1.u_macro/A_CLK 0.509 outside 0.320 to 0.280 or typical 0.321 under 0.300
  eco SRAM lead u_pid_map.u_macro/A_CLK 0.475 outside 0.320 to 0.208 or typical 0.276 under 0.300
  [WARNING CTS-0928] By the timer the registers of core_clk lie 427.4 ps apart,
    over all ways and edges, derates included. That passes -max_skew.

The ECO rounds followed the skew bound, and the leads ended below those of run
``rate-mended``.

.. list-table::
   :header-rows: 1

   * - figure (ECO log, mean of early and late arrival)
     - rate-mended (own check)
     - this run, finish stage
     - this run, second ECO round
   * - slow leads (ns)
     - 0.353 to 0.450
     - 0.384 to 0.517
     - 0.249 to 0.441
   * - typical leads (ns)
     - 0.22 to 0.28
     - 0.235 to 0.326
     - 0.141 to 0.278
   * - pins at 0.30 ns or more at typical
     - 0 of 10
     - 4 of 10, each beyond its skew bound
     - 0 of 10
   * - worst setup slack, func (ns)
     - 0.513 (sign-off)
     - 0.256 (rx_pclk)
     - 0.256 (rx_pclk)
   * - detailed route violations
     - 0
     - 0
     - 0

Diagnosis
---------

Two bounds meet here. The kit's clock buffers, with the input transition
scaled with the corner as it is inside a tree, take about 1.6 times as long at
slow as at typical and 2.5 times as long as at fast, so a typical lead of
0.3 ns needs a slow lead of about 0.48 ns. The 0.6 ns skew limit, counting the
macro clock pins, then leaves 0.12 ns for the spread between an SRAM port's
registers and the latest register of its clock, while the core_clk tree
spreads its registers over 0.43 ns with derates. The lead at the typical
corner would need a core_clk tree three to four times tighter over 7,185 sinks
on a 2.7 x 1.8 mm core, and the fast corner stays out of reach either way.

Outcome
-------

The change was not kept, and the flow stays as in run ``rate-mended``. This
is the fourth attempt on the lead, after the tree pins moved up a level on
placement estimates (runs/clock_trees.rst), the hang by a window at the slow
corner (runs/outline_and_clocks.rst) and the trim on extracted wires
(runs/queue_channel_route.rst). The miss at the typical and fast corners stays
in signoff/pending with the figures of run ``rate-mended``.

Not checked
-----------

This layout was not signed off and went through no own check. Its figures are
the flow's own, from the tree and ECO logs, on placement estimates and on the
nominal extraction.
