Release 1.2: mends at the ports, new layout and release run
=============================================================

Run ``release-1.2`` is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 64a7aac in the project's workspace, with an empty build
folder. It rebuilt every result from synthesis to GDS and the hand-off views,
ran the whole sign-off with the lock compared, and then the project's own
checks. The sign-off gave SIGNOFF PASS with 31 checks passed and wrote its
figures to ``runs/signoff.csv``. The own checks passed except the utilization
check, which misses on both of its figures. The timing summary and risk page
were then made from the same build (``make timing-summary``).

What changed since release 1.1
------------------------------

Eight defects were found at the ports of release 1.1's RTL, and each is
mended at its cause. The first mend lets a grant take its frames and PLOAMu
message only when it starts: us_burst gives every grant one outcome, a new
crossing FIFO carries it to the core side, us_queue reads from a read page
apart from its head, and us_payload commits a started grant or rolls back one
that is not sent. Its plan was reviewed before the RTL was finished (G1 to G9
of the design review). The other mends widen two compares in east_rx, deepen
ds_gem's group buffer and ds_cdc's drop and skip queues, and let us_burst's
queues follow NUM_TCONT, take both bytes of a line cycle to the next grant and
start a burst in the last cycle of the previous one.

The release 1.1 patches became part of the sources, so release 1.2 is a new
layout, and the spare cells are placed in the flow's global-route stage.
A flow to GDS on the working tree before the last core-side mends (run
``layout-1.2-wip``) already routed with no marker and showed the utilization
that the outline now holds (57.04%).

The equivalence reference of the first trial (run ``trial-1.2-eq``) named two x values, so the
flow stopped before the equivalence check ran: one from a register that a
case statement updated in some branches only (us_payload's count of frees
still to issue), and one from us_burst's read of each half of the
planned-grant queue (``tools/README.rst`` gives the findings). Both were
rewritten without a change of function (commits 7abe323 and 7100e3e), and the
equivalence check then proved the stitched netlist equal to the RTL.

Clock trees
-----------

The first trial layout of the mended RTL (commit 7100e3e, tree skew bound
0.2 ns) passed the sign-off but missed the own clock check at the slow
corner:

::

    MISS clock_skew_core 0.667 ns at the slow corner, limit 0.6 ns
    MISS clock_sram_ahead 0.294 ns for u_queue0.u_macro/A_CLK at the slow corner, range 0.3 to 0.5 ns
    MISS clock_sram_skew 0.667 ns from u_queue1.u_macro/A_CLK to the farthest core_clk register at the slow corner, limit 0.6 ns

The latest core_clk register (in us_payload, whose registers grew by about
1,400) arrived 0.30 ns after the queue port registers, so an SRAM pin could
not lead its registers by 0.3 ns and stay within 0.6 ns of the latest one.
The ECO rounds reported each such pin with a window whose top lay under its
bottom. A bound of 0.15 ns brought the core_clk skew to 0.525 ns and every lead
into its window, but the rx_pclk registers then reached 2.731 ns against
their 2.7 ns limit (0.1 ns gave 0.537 ns and 2.712 ns). The rx_pclk delay chain
aims at the ln_clk mean of the placement estimate, which read about 0.3 ns
late for the grown ln_clk tree. With an offset of 0.25 ns in place of 0.1 the
chain stopped one link earlier, and every clock figure came inside its limit.

.. list-table::
   :header-rows: 1

   * - slow corner
     - bound 0.2 ns
     - bound 0.15 ns
     - bound 0.15 ns, offset 0.25 ns (release)
   * - rx_pclk insertion
     - 2.469 ns
     - 2.731 ns
     - 2.477 ns
   * - ln_clk insertion and skew
     - 2.511 and 0.494 ns
     - 2.568 and 0.419 ns
     - 2.588 and 0.419 ns
   * - core_clk insertion and skew
     - 2.469 and 0.667 ns
     - 2.401 and 0.525 ns
     - 2.394 and 0.517 ns
   * - SRAM leads
     - 0.294 to 0.367 ns
     - 0.322 to 0.423 ns
     - 0.321 to 0.418 ns

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  bench        17 of 17 items passed, 36 s
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       6 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bilimbi_gtc: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack func slow / typical / fast
     - 0.438 / 0.699 / 0.872 ns
     - 0.480 / 0.699 / 0.845 ns
   * - hold slack func slow / typical / fast
     - 0.232 / 0.144 / 0.065 ns
     - 0.218 / 0.127 / 0.071 ns
   * - setup slack shift slow
     - 4.994 ns
     - 5.065 ns
   * - power, workload
     - 41.10 mW
     - 47.91 mW
   * - static IR drop
     - 0.110%
     - 0.128% (1.54 mV)
   * - synthesized cells, registers
     - 51,585 and 15,682
     - 61,441 and 18,317
   * - coverage lines / branches
     - 96.00 / 92.33%
     - 96.62 / 93.84%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - testbench time
     - 44.6 s
     - 36.5 s

The planted fault ``lockup_dropped`` names the lockup latch that the stitch
of the mended RTL places between core_clk and ln_clk (chain 3, position
1,831). The mutant that drops ds_pcbd's reset of ``frame_ref`` survives, since
no input shows it (``doc/verification.rst``).

Own checks
----------

Scan shift through all eight chains, chain clocks, port registers, the
four-state runs, both latencies on the RTL and the routed netlist (Psync 5 or
6 rx_pclk cycles, grant start to first burst bit 5 ln_clk cycles), clocks,
hold-buffer area (0.89% in func, 1.40% in shift at every corner) and the IR
drop fed at the chip's crossings passed. The utilization check missed:

::

    utilization: 57.08% against 52% +- 1.0: MISS
    utilization: 82551 placed cells against 69000 +- 10%: MISS

The outline is the one fixed at RTL freeze (die 5,095,429 um2 against the
goal of 5,150,000 at most), and the mends add 10,222 synthesized cells and
2,659 registers against release 1.0. Both figures stand open in
``signoff/pending``. The kit's extra DRC rules were not run on this GDS.
