A DBRu-only grant of 2 bytes inside a burst
===========================================

An allocation that carries only a DBRu is 2 bytes long, one ln_clk word. The
workload case sent no such grant, and the pending row ``up_short_grants``
stood on reasoning alone. A scratch variant of the workload case with one
DBRu-only grant between the 40-byte PLOAMu grant and the fill grants failed on
the frozen RTL: the laser went off after 179 words, and every later grant of
that burst was skipped or dropped.

Cause and fix
-------------

us_burst holds the grant after the one being sent in a next-grant slot, so
that its header can be checked before it falls due. The slot was refilled only
in the cycle after the slot had been taken. A grant of 2 bytes is sent in one
cycle, so the grant after it was not in the slot when it fell due, and was
skipped. The slot is now refilled in the cycle that takes its grant (commit
0970dbc, one line of ``rtl/us_burst.sv``), and the section Staging read side of
doc/line_upstream.rst gives what the read side can and cannot keep up with.

The workload case now sends a DBRu-only grant of 2 bytes (T-CONT 5) after the
PLOAMu grant and a grant of 6 bytes between two fill grants, and the case
generator refuses two adjacent grants under 12 bytes (commit ba0a91a). On the
RTL before the fix, the new case fails in the simulator::

  tx: ERROR burst 0 (grant 0) differs from byte 356 of 19376: got 00, expected 3c
  tx: ERROR burst 0: laser on for 179 words, the burst needs 9689 (19376 bytes from bit 10)
  tb: ERROR counter 0058 reads 4, expected 0
  tb: ERROR counter 005c reads 1, expected 0
  FIGURE up_fill_pct 1.84
  BENCH FAIL

With the fix, all twelve runs pass. Scratch variants that put runs of short
grants into the same burst gave the limit that signoff/pending now states:

.. list-table::
   :header-rows: 1

   * - contiguous short grants after the PLOAMu grant
     - result
   * - one of 2 bytes
     - pass
   * - two of 7 bytes, three of 8, five of 10, six of 12
     - pass
   * - two of 2, two of 4, two of 6, eight of 8 bytes
     - fail, a grant skipped and its burst ended

The miss stays open as ``up_short_grants``. The variant with two DBRu-only
grants of 2 bytes in a row is committed as ``make probe-short-grants``
(``model/probe_short_grants.py``), outside the bench's twelve runs and CI,
and fails in the simulator on the RTL of commit e334005 (run ``probe-dbru2``)::

  tx: ERROR burst 0 (grant 0) differs from byte 358 of 19376: got 00, expected 51
  tx: ERROR burst 0: laser on for 180 words, the burst needs 9689 (19376 bytes from bit 10)
  FIGURE up_fill_pct 1.85
  BENCH FAIL

The other variants in the table were scratch runs and are not committed.

ECO rounds
----------

With the new netlist, the first ECO round gave u_queue1's A pin a second
buffer that its window called for, and the routed lead ended at 0.279 ns,
under the 0.3 ns floor, where no buffer size can raise it again. The round now
adds the second buffer only when sizes cannot bring the lead under 0.49 ns and
the pin under 0.585 ns ahead of the latest register of its clock (commit
1895e9b). On the same routed database every slow lead then ended at 0.335 to
0.417 ns and the core_clk skew at 0.582 ns, by the project's own clock check.

The ECO stage of the whole sign-off run below shows the new rule::

  eco SRAM lead u_queue1.u_macro/A_CLK 0.396 outside 0.320 to 0.371
  eco SRAM lead u_queue1.u_macro/A_CLK 0.396 to 0.369 with sg13g2_buf_4
  eco SRAM lead u_queue1.u_macro/A_CLK 0.360 over 0.359, under its limit 0.374
  eco left 0 kinds of violation

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit dfb8b14
with the layout stages at 6 threads (run ``short-grant``, 36 minutes from
synthesis to the last own check)::

  SIGNOFF PASS bilimbi_gtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own-checks: failed: check-clocks

.. list-table::
   :header-rows: 1

   * - figure
     - rate-mended (4967972)
     - short-grant (dfb8b14)
   * - setup slack, slow, func and shift (ns)
     - 0.513, 4.677
     - 0.491, 5.324
   * - hold slack, worst corner (ns)
     - 0.071
     - 0.075
   * - synthesized and placed cells
     - 47,327 and 65,295
     - 47,392 and 65,371
   * - utilization, routed
     - 51.96%
     - 51.97%
   * - insertion delay, slow, rx_pclk, ln_clk, core_clk (ns)
     - 2.513, 2.473, 2.108
     - 2.547, 2.453, 2.386
   * - skew, slow, core_clk and rx_pclk to ln_clk (ns)
     - 0.538, 0.507
     - 0.582, 0.579
   * - SRAM leads, slow, typical, fast (ns)
     - 0.353-0.450, 0.22-0.28, 0.14-0.20
     - 0.335-0.417, 0.21-0.26, 0.13-0.18
   * - hold buffers, func and shift
     - 0.95%, 1.59%
     - 0.99%, 1.58%
   * - IR drop, worse rail
     - 0.085%
     - 0.148%
   * - power, workload (mW)
     - 40.48
     - 41.47
   * - testbench runs summed (s)
     - 32.6
     - 21.5
   * - coverage; mutants
     - 95.6%, 91.5%; 28 of 30, 20 of 20
     - 95.6%, 91.5%; 28 of 30, 20 of 20

Global routing ended without overflow and detailed routing without
violations. The own checks missed only the SRAM leads at typical and fast, as
before. The layout picture in the README comes from this run. ``.ci/run``
passed on a fresh clone of the same commit with an empty HOME in 5 minutes 51
seconds, beside the layout stages of this run, with the testbench runs summing
to 17.2 s. It passed again on commit bddcf4f, which adds these records, in 5
minutes 29 seconds (19.2 s of testbench runs).

Extra DRC rules
---------------

The kit's extra DRC rules ran on the GDS of run ``short-grant`` with
``signoff run --only drc`` on a copy of the configuration under ``build/`` that
sets ``extra_rules = true`` (run ``drc-extra-short-grant``). It ran 862 rules
in 56 minutes and found no marker::

  PASS  drc          3 of 3 items passed, 3387 s
        note: density was not checked

Not checked
-----------

Runs of short grants are held only by the case generator's refusal, and the
probes above used the workload case alone. The testbench time of this run and
of the CI run fell against run ``rate-mended`` with a testbench of nearly the
same length (58,506 against 58,569 cycles), which points to the machine's load
rather than the design. The density rules were not run, since the block
carries no metal fill. The worse IR drop is at a clock leaf buffer at the
west edge (VSS, 1.77 mV); why it rose was not looked into, since both figures
are under a twentieth of the 3% limit.
