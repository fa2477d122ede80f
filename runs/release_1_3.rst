Release 1.3: frees as frames leave the line, the longer wait, new layout
=======================================================================

Run ``release-1.3`` is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 358cc58 in the project's workspace, with an empty build
folder. It rebuilt every result from synthesis to GDS and the hand-off views,
ran the whole sign-off with the lock compared, and then the project's own
checks. The sign-off gave SIGNOFF PASS with 31 checks passed and wrote its
figures to ``runs/signoff.csv``. The own checks passed except the utilization
check, which misses on both of its figures, as in release 1.2. The timing
summary and risk page were then made from the same build (``make
timing-summary``).

A first release run, in a clone of commit cbe5440 outside the workspace (run
``release-1.3-outside``), found no lock to compare, and its faults check
failed on two clean runs: the check copies a build folder past 3 GB without
its large files, so ``check-port-flops`` and ``check-scan-clocks`` found no
routed netlist, and the core_clk to ln_clk lockup latch that one fault removes
had a new name. The two faults now name the routed DEF and netlist as needs
and the latch ``scan_lockup_3_2036`` (commit cf3a7d2). Every other figure of
that run equals this one's.

What changed since release 1.2
------------------------------

The layout carries every RTL change since release 1.2: the four mends of the
earlier record (``runs/since_release_1_2.rst``) and the two below.

A grant that started and was then cut lost the frames it had taken ahead of
the line, because a started grant freed every page the writer had stepped
past, up to the 1 KB of u_stage ahead of the line. Pages are now freed as
frames leave the line. us_burst follows the GEM frames of each grant that
takes its T-CONT's frames to the tx registers and reports, beside the
outcomes in u_outcome_fifo (now 18 bits), when a frame's header has left
(BEGUN), when its last byte has left (END) and when a missing byte cuts the
grant (CUT, which also turns the T-CONT's epoch over). us_queue keeps a
commit page apart from the head and a last-page flag for each page.
us_payload steps the commit page where it used to free, frees a frame at its
END, and at a cut or flush releases and counts only a frame whose header has
left, restarting the T-CONT at its head. The trial of the same defect
(``runs/cut_trial.rst``) needed a queue entry for every page in flight, about
3,340 registers; this mend adds 477 registers and 3,632 cells in synthesis at
NUM_TCONT = 8 (us_queue 201 registers, 128 of them the page flags, us_payload
69, us_burst 136, u_outcome_fifo 72), and the floorplan check's estimate went
from 55.5% to 56.8%.

A grant held before its header for an earlier burst's outcome went ahead
2,048 bit times before its burst, which left the writer about 128 bytes of
lead, so runs of short grants behind it were cut. us_burst now counts a
header as due soon 65,536 bit times (26.3 us) before its burst, the time in
which us_payload fills u_stage with its slowest content, so a grant that
waited leaves the line as much lead as one that never waited. The bounds move
with it: a PLOAMu grant sends no message, and a GEM grant written on the
frames of an earlier grant that is not sent is skipped, when its burst begins
less than about 65,340 bit times after the earlier one.

Runs on the RTL
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - RTL before the mend
     - RTL of release 1.3
   * - ``cut_grant`` (line reset in the sixth 62-byte frame): TCONT_OCC after the reset, TCONT_DROP
     - 18, 0 (fails)
     - 34, 1 (passes)
   * - ``cut_stage`` (missing byte in the 92nd of 110 frames of 7 bytes)
     - register 020c reads 0, expected 18 (fails)
     - passes, the cut frame released and counted
   * - ``held_runs`` and ``held_runs_nt32`` (14 short grants behind a held grant, and two more maps)
     - burst Y ends after 62 of its 72 bytes (fails, commit 7e88c57)
     - pass
   * - ``hurry`` (waits at 4,400 bytes, no message and a skip at 400 and 1,500 bytes)
     - burst 6 differs from byte 9 (fails, commit 7e88c57)
     - passes
   * - line resets 230 to 2,200 bytes into the cut grant, 11 points (scratch cases)
     - not run
     - all pass
   * - missing-byte cuts behind a 3,000-byte grant (scratch cases)
     - not run
     - 85 frames of 4 bytes: the cut frame released and counted; 70 frames of 1 byte cut in a header: the frame kept whole
   * - small-frame bound (frames of 1, 4 and 8 bytes)
     - 63, 77, 98
     - 63, 77, 98

With frames counted until they leave the line, four of the twelve runs had
e_up frames offered while their T-CONT's cap still held frames on the line,
and the block dropped them as the specification requires. The model's send
windows now count a frame's pages until 2,000 bit times after its last byte
has left, and workload's traffic T-CONTs take a cap of 34 pages. pidmap's
second outcome run was laid out again so that an outcome meets the cycle that
stages its grant (2 to 5 of 14 bursts at each of 22 line starts), and errors
gained a frame that drains T-CONT 0, which catches the mutant of context
entry 6 again.

Clock trees
-----------

The first layout of the RTL with the close-burst mends (run ``trial-close``)
left the core_clk SRAM leads outside their windows. Each SRAM clock buffer
stood beside its macro and was fed from a tree net, and two such taps landed
on one buf_2 of a balancing chain, whose long wires made a branch of 69
core_clk registers (u_grant_fifo, u_outcome_fifo and us_payload's outcome
logic) about 0.27 ns later than every other register. The tree stage now
places each SRAM buffer where its tapped net comes nearest the pin, keeps a
tap only where the net's other loads arrive at most 10 ps later, and aims the
leads at 0.35 ns in place of 0.33 ns, since the ECO rounds cannot raise a
lead (run ``tree-taps``, on the RTL of commit 584ade3).

.. list-table::
   :header-rows: 1

   * - slow corner, own clock check on the routed layout
     - before (RTL of 584ade3)
     - after (run ``tree-taps``)
   * - core_clk skew, slow / typical / fast
     - 0.835 / 0.510 / 0.324 ns
     - 0.535 / 0.333 / 0.222 ns
   * - core_clk insertion delay
     - 2.699 ns
     - 2.289 ns
   * - SRAM leads, slow
     - 0.191 to 0.349 ns, three under 0.3
     - 0.339 to 0.490 ns
   * - ECO rounds
     - 9 kinds of violation left
     - none left

Run ``layout-1.3-check`` then laid out the final RTL with the new tree stage
(``make flow-gds``, 4 min 58 s at 8 threads) before the views were made. The
ECO rounds left no violation, and the own clock and hold checks passed at
every corner.

Trials that kept taps within 150 um of the pin, upsized the tapped net's
driver, or kept taps off nets across the macros were dropped: the nearby nets
gave leads of about 0.5 or 0 ns, the driver search did not settle, and in the
last the ECO round chose buf_1 sizes that broke the slew limit and then
buffered the pins.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  bench        17 of 17 items passed, 38 s
    PASS  slack        39 of 39 items passed, 172 s
    PASS  clocks       16 of 16 items passed, 396 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 536 s
    PASS  lvs          12 of 12 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1082 s
    PASS  faults       6 of 6 items passed, 120 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bilimbi_gtc: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack func slow / typical / fast
     - 0.480 / 0.699 / 0.845 ns
     - 0.407 / 0.662 / 0.826 ns
   * - hold slack func slow / typical / fast
     - 0.218 / 0.127 / 0.071 ns
     - 0.213 / 0.137 / 0.078 ns
   * - setup slack shift slow
     - 5.065 ns
     - 5.100 ns
   * - power, workload
     - 47.91 mW
     - 49.87 mW
   * - static IR drop
     - 0.128% (1.54 mV)
     - 0.120% (1.44 mV)
   * - synthesized cells, registers
     - 61,441 and 18,317
     - 67,424 and 19,390
   * - coverage lines / branches
     - 96.62 / 93.84%
     - 96.29 / 93.26%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - testbench time, twelve runs
     - 36.5 s
     - 37.7 s

The mutant that drops ds_pcbd's reset of ``frame_ref`` survives, since no
input shows it (``doc/verification.rst``).

Own checks
----------

Scan shift through all eight chains, chain clocks, port registers, the
four-state runs, both latencies on the RTL and the routed netlist (Psync 5 or
6 rx_pclk cycles, grant start to first burst bit 5 ln_clk cycles), clocks
(SRAM leads 0.348 to 0.406 ns at slow, core_clk skew 0.500 ns), hold-buffer
area (0.72% in func, 1.26% in shift at every corner, 0.21% on macro inputs)
and the IR drop fed at the chip's crossings (0.115% VDD, 0.146% VSS) passed.
The utilization check missed:

::

    utilization: 59.54% against 52% +- 1.0: MISS
    utilization: 89825 placed cells against 69000 +- 10%: MISS

The outline is the one fixed at RTL freeze (die 5,095,429 um2 against the
goal of 5,150,000 at most). Both figures stand open in ``signoff/pending``.
The kit's extra DRC rules were not run on this GDS.

Continuous integration
----------------------

``.ci/run`` on a fresh clone with an empty HOME passed on commit 7d5d6c9
(run ``ci-7d5d6c9``, the final RTL and tests before the layout, 5 min 54 s,
bench 32.7 s), on commit 5238513 (run ``ci-5238513``, 7 min 13 s, bench 55 s
while the views were rebuilt beside it) and on commit d31f436 (run
``ci-d31f436``, 6 min 13 s, bench 33 s, coverage 96.29% and 93.26%, mutants 29
of 30 and 20 of 20).
