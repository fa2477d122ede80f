Freeing behind the line, a trial
================================

A grant that starts and is then cut loses the frames it had taken ahead of
the line, because us_payload commits a started grant at its start and frees
each page as soon as the writer steps past it, up to the 1 KB of u_stage
ahead of the line (README, Known weaknesses; the case ``cut_grant``). Run
``cut-trial`` built a mend on the RTL of commit 99f8631 outside main and ran
it through the testbench and the flow's early checks. It is not on main.

The mend
--------

us_burst counts the staging words whose last byte has left the tx pins and
publishes the count in Gray code, a step a cycle. A missing-byte cut of a
started GEM grant records the grant, its T-CONT and the count at the cut, and
holds the count still for 8 cycles. us_payload keeps a queue of the pages
that the writer steps past, 128 entries of 16 bits (the word after the page's
last byte, the frame's last page, and the distance back to the frame's first
byte), grouped by grant in outcome order, and frees a page only once its
grant has started and the count has passed it. At a cut it frees the pages
the count has passed, releases and counts the frame in which the cut falls
when a byte of it has left, and keeps the rest queued. The DBRu and the Ind
byte leave out the pages still being sent, and the model frees a page 512 bit
times after its last byte leaves the pins instead of 64.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - RTL of 99f8631
     - trial
   * - twelve testbench runs, simulator
     - pass
     - pass
   * - ``cut_grant`` (TCONT_OCC after the reset, TCONT_DROP)
     - 18, 0 (fails)
     - 34, 1 (passes)
   * - line resets 1.5 to 6.5 us into the burst, 11 points
     - TCONT_OCC 20 down to 9, TCONT_DROP mostly 0
     - TCONT_DROP 1 and every other frame sent whole
   * - missing-byte cut, 66 frames of 1 byte behind a used lead
     - cut frame continued as a lone fragment, frames lost
     - cut frame released and counted, the rest sent whole
   * - scan flops (flow's early checks)
     - 18,931
     - 22,275
   * - utilization at placement (floorplan check, 52 +- 5%)
     - 55.6%
     - 61.5%, fails
   * - core_clk setup at scan stitch (flow's timer)
     - 0.982 ns
     - 0.503 ns

About 2,050 of the 3,340 added registers hold the page queue. The outline is
the one fixed at RTL freeze and the die area is held to 5,150,000 um2, so the
trial does not fit. The queue needs an entry for every page whose last byte
lies in the 1 KB of u_stage, up to about 170 pages of GEM frames of 1 byte; a
queue of 32 cut pidmap's grant of 58 frames of 1 byte, and one of 64 cut
backpressure's grant of frames of 9 bytes. Holding the queue in a two-port
macro of 256 x 16 bits, the kind of u_pid_map, is the way that was left open.

Not run: equivalence of the trial against main's RTL after the later
changes, Verilator beyond four runs and cut_grant, the layout and the
sign-off.
