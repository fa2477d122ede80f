Detailed route, fill and the ECO round
======================================

This run took the global routes through detailed routing, fill and one scripted
ECO round, then streamed the GDS. At 6 threads detailed routing took 113 s and
each of fill and ECO under a minute. The router finished with no violation and
no antenna fault, on 4,340,581 um of signal wire and 526,384 vias.

Finish
------

The rows were filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone (156,630
cells), since the kit's decap cells break rule M1.b. The finish stage writes
the database and DEF before extraction, which drops the router's patches, and
then times both modes on the extracted wires::

  slack core_clk setup 0.553 hold -0.043
  slack scan_clk setup 16.528 hold -0.043
  slack rx_pclk setup 0.231 hold 0.046

ECO round
---------

The ECO stage reads the finish stage's parasitics and counts what is left. It
found 10 items: five ports that reach logic with no buffer, hold at -0.043 ns,
three outputs over the capacitance limit and one pin over the slew limit. Setup repair had taken out the port buffers of ``e_up_valid`` and
``scan_in[2]`` where that gained, and the first whole sign-off failed those two
(``port_buffers``). ``scan_clk``, ``scan_en`` and ``scan_in[5]`` never had one.

In one earlier round an SRAM clock pin that the tree stage had moved up a level
broke its own slew limit (0.47 ns against 0.38 ns at ``u_queue3``). The round
therefore puts a buffer beside any macro clock pin over its limit before the
repairs. In this run no pin needed one.

.. list-table::
   :header-rows: 1

   * - figure
     - finish
     - after the ECO round
   * - worst setup slack (ns)
     - 0.231
     - 0.231
   * - worst hold slack, func / shift (ns)
     - -0.043 / -0.043
     - 0.046 / 0.071
   * - slew and capacitance violations
     - 4
     - 0
   * - ports without a buffer
     - 5
     - 0
   * - router markers
     - 0
     - 0
   * - hold buffers in the block (area)
     - 2,213
     - 2,350 (27,074 um2, 1.96% of 1,381,776 um2)

A partial sign-off of clocks, electrical and slack on this layout passed all
three (16, 19 and 39 items), with setup slack 0.459 ns and hold slack 0.062 ns
over every mode and corner.

Not checked
-----------

The hold buffer share is counted over the whole block and not split by corner,
because every repair served both corners at once. The views in
``build/flow/views`` carry nominal parasitics only, since the kit's extraction
rules have one model.
