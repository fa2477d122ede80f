Queue channel capacity and a second ECO round
=============================================

These runs started from the tree stage's database of commit bf4e2bd, which the
tree stage wrote again byte for byte, and went on through global and detailed
routing, fill, the ECO rounds and the GDS merge at 6 threads.

Global-route overflow
---------------------

Every layout since the queue block was opened had ended global routing with one
to three tracks over the adjusted capacity at one spot. In the layout of commit
67e2f63 it was a horizontal gcell edge on Metal5 in the queue channel, 43 um
west of the mouth of the gap between the queue columns::

  violation type: Horizontal congestion
    srcs: ... net:u_us_queue.g_dout\[3\].dout_q\[11\] ...
    comment: capacity:20 usage:21 congestion:1
    bbox = (1778.4000, 288.0000) - (1785.6000, 295.2000) on Layer -

The nets there are the registered read words of the east queue macros on their
way west to us_payload, and the nets that cross the queue block through its gap
and turn west. The channel carries them on the horizontal layers alone, and
Metal3 had the same cut of 0.5 there as over the rest of the core. That cut
leaves room for pin access on a core held at 60% density, while the placement
stage caps the queue channel at 40%.

The channel between the two queue rows, from the west edge of the lower west
macro to the core's east edge, now takes a Metal3 cut of 0.3. An earlier trial
that lowered Metal3 to 0.4 over the whole core moved overflow to the west end
of the macro rows (Global route capacity at the core edge), so the change is
held to the channel.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 67e2f63
     - queue channel at 0.3 on Metal3
   * - overflow after the first global route (tracks)
     - 1 (Metal5)
     - 0
   * - overflow after repair and the second global route (tracks)
     - 1 (Metal5, "all have free tracks")
     - 0
   * - rx_pclk setup slack on the global routes, slow (ns)
     - 0.220
     - 0.219
   * - detailed-route violations
     - 0
     - 0

Setup, hold and area on the global routes moved by less than 0.1 ns, and the
Metal3 demand rose from 154,963 to 155,680 tracks against a capacity of
605,781.

Second ECO round
----------------

The first ECO round sizes the buffer of each SRAM clock pin whose lead left its
window and, where sizing is not enough, adds a second buffer beside the pin. The
new net between the two has no parasitics until it is routed, so the round
chooses the sizes on an estimate. On this layout u_pid_map's A pin came out at
0.300 ns against the round's window of 0.320 to 0.362 ns and the plan's floor of
0.3 ns; on the layout of 67e2f63 it had been 0.305 ns.

A second round now starts from the first round's database and extracted wires,
and sizes both buffers of a pin together. A first trial of the round sized only
the buffer beside the pin, which moved the lead by 8 ps; sizing both buffers
together reached 0.313 ns. It changed only that pin here.

.. list-table::
   :header-rows: 1

   * - u_pid_map A pin, slow corner
     - lead (ns)
   * - after the tree stage
     - 0.412 (window 0.320 to 0.369)
   * - first round (sg13g2_buf_8 and sg13g2_buf_1)
     - 0.300
   * - second round sizing only the buffer beside the pin (trial, sg13g2_buf_8)
     - 0.308
   * - second round (sg13g2_buf_1 and sg13g2_buf_1)
     - 0.313 in the round, 0.318 in the own clock check

The round's buffer sizes are too coarse to reach 0.320 on this pin, so the
round still reports one pin outside its own window, which lies inside the
plan's 0.3 to 0.5 ns. The own clock check on this layout passed at the slow
corner (core_clk skew 0.567 ns, ln_clk 0.531 ns, leads 0.318 to 0.449 ns) and
failed at the typical and fast corners on the SRAM leads alone (0.162 to 0.281 ns
and 0.075 to 0.185 ns), as before. Hold-buffer area and the rest of the own
checks were not run on this trial; the sign-off run of the committed flow
measures them.

Sign-off of commit 5c1a87f
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5c1a87f
rebuilt every result from synthesis to GDS and views with these changes, ran
the whole sign-off and then the own checks, in 54 minutes. Its tree, routing,
finish and ECO stages wrote the same DEF as the trial above. From the end of
its report::

  PASS  routing      6 of 6 items passed, 996 s
  PASS  lvs          12 of 12 items passed, 1842 s
  PASS  drc          3 of 3 items passed, 2029 s
  SIGNOFF PASS bilimbi_gtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff of 67e2f63
     - make signoff of 5c1a87f
   * - setup slack, slow, func (ns)
     - 0.432
     - 0.426
   * - hold slack, worst (ns)
     - 0.072
     - 0.066
   * - global-route overflow (tracks)
     - 1
     - 0
   * - placed cells without fill
     - 65,775
     - 65,656
   * - SRAM leads at slow (ns)
     - 0.310 to 0.451
     - 0.318 to 0.449
   * - hold-buffer area, func and shift
     - 1.15%, 1.91%
     - 1.04%, 1.79%
   * - testbench runs summed (s)
     - 40.6
     - 39.5
   * - power (mW)
     - 39.9
     - 39.9

The own checks passed but for the SRAM leads at the typical and fast corners,
as before (signoff/pending, clock_sram_ahead).

Loading block in shared procedures
----------------------------------

The tree, global-route, detailed-route, finish and ECO stages each read the
two corners and both modes with the same dozen lines. Those lines now stand in
``flow/load.tcl`` as three procedures, and the fast corner's libraries and the
cells that repairs never use stand in ``flow/settings.tcl``. The whole flow was
run again from synthesis to GDS with that change at the default thread counts,
and every DEF from the scan stitch to ``11_eco``, and the final netlist, equalled
those of ``make signoff`` on commit 5c1a87f byte for byte.

Extra DRC rules
---------------

The kit's extra DRC rules ran on the layout of ``make signoff`` of commit
d8bb373, the same as that of 5c1a87f, with ``signoff run --only drc`` on a copy
of the configuration under ``build/`` that sets ``extra_rules = true``. It took
97 minutes beside a CI run::

  PASS  drc          3 of 3 items passed, 5796 s
        note: density was not checked
