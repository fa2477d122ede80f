Runs of short grants and the look-ahead read side
=================================================

On the RTL of run ``short-grant``, two DBRu-only grants of 2 bytes in a row
skipped a grant and ended the burst (``make probe-short-grants``, run
``probe-dbru2``), and the pending row ``up_short_grants`` held the limit at
one grant under 12 bytes between longer ones. A map may carry 16 grants of
ours, so a burst of DBRu polls for every T-CONT was enough to lose grants.

Cause
-----

Two paths took three ln_clk cycles a grant, against one cycle on the line
for a grant of 2 bytes:

* us_burst planned a grant in three steps with one grant waiting ahead of
  the next-grant slot, so it could not run further ahead;
* the staging reader spent three cycles on each header before it read the
  first data word, and checked only the next grant and the one ahead.

Fix
---

The RTL changes below were made after RTL freeze, each for the failing probe
named in its commit message.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change
   * - badc640
     - us_burst takes one grant a cycle through two planning stages into a queue of eight planned grants, and headers are checked in grant order from the oldest unchecked grant. The reader reads the first data word in the cycle after the header and issues its next read in the cycle of the check, so a grant costs two cycles of the read port, or one more than its data words. A word read ahead of a header that does not match is taken back, and the published read pointer counts it only after the match, one word a cycle
   * - 3f34c98
     - the planned-grant queue and the word queue go from 8 to 16 entries, because runs of 12 DBRu-only grants (10 from an odd byte) still fell behind
   * - f2de2d9
     - an entry of the planned-grant queue keeps only the grant's own fields and start target (53 bits against 87). The data byte count and the first codeword are worked out where a grant is read out (us_grant_bytes), with the same values in the same cycle, and registers fall from 16,343 to 15,765
   * - 9152856
     - the layout places the divider's clock mux at the divider register (see Layout)
   * - 8c5c6b0
     - the core outline is derived again for the larger netlist (see Layout)
   * - 300b695
     - a header whose word read ahead is taken back goes to the held-header check (see Review)
   * - e26715d
     - grants go from us_grant straight into the queue, and the queue entry is a struct with named fields (see Review)

Probes
------

``make probe-short-grants`` gained options for the run's length, grant size
(2, 3, 4, 5, 6, 8 and 10 bytes and a mixed run), place (after the PLOAMu
grant, opening the burst, between two fill grants), FEC, an odd start byte
and runs over the map limit. The probes ran on the RTL of each step:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - RTL
     - within the map limit
     - first run that fell behind
   * - short-grant (dfb8b14)
     - two grants of 2 bytes fail
     - 2 DBRu-only grants
   * - badc640, queues of 8
     - 2-byte runs of 10 from an odd byte and of 12 fail, 26 of 1,214 variants
     - 10 DBRu-only grants from an odd byte, 12 from an even one
   * - 3f34c98 and f2de2d9, queues of 16
     - all 688 variants pass at up_fill_pct 100, up to 14 grants after the PLOAMu grant or in the middle and 15 opening the burst
     - 26 DBRu-only grants, over the map limit (27 opening the burst, 35 of 3 bytes, 39 of 5 bytes)

Every failure looked the same: the burst ended after the grant that used up
the read side's lead, the next grant was skipped and the rest dropped::

  tx: ERROR burst 0 (grant 0) differs from byte 9875 of 19376: got 00, expected 81

The committed cases now hold what the probes showed:

* workload: nine DBRu-only grants of 2 bytes in a row after the PLOAMu grant,
  from an odd byte of the burst, sixteen grants of ours in the map;
* eqd: three maps of sixteen grants, the 48 that the specification lets be
  outstanding;
* fec: a grant dropped before its staging header is written, whose header
  then arrives older than the grant after it, and a later burst that must be
  sent. It catches the mutant that inverts the reader's discard condition,
  which the first sign-off run of the new RTL left alive;
* backpressure: two drop runs of six, so that the map holds sixteen grants
  of ours and an event entry of five is still dropped at east_tx. The cut to
  2, 2, 6 made for the map limit had let the status-drop counter's adder
  mutant survive in the sign-off's build.

The case generator now refuses a map of more than 2 x NUM_TCONT grants of
ours in every case, in place of two adjacent grants under 12 bytes, and the
model lets the words of dropped grants be discarded one a cycle before the
next burst is decided, as the specification states.

Layout
------

The whole sign-off of commit badc640 (run ``lookahead-8``, ``make signoff``
in a fresh clone, 25 minutes 37 seconds) failed on two items that the RTL did
not touch directly::

  FAIL  clocks       14 of 16 items passed, 281 s
        fail slew/func/typ_1p20V_25C: 167.08 ps (at most 150), u_clk_rst.ln_div$_DFF_PP0_/CLK; 1 of 15282 pins over
  MISS clock_insertion_rx 3.019 ns at the slow corner, limit 2.7 ns
  MISS clock_skew_rx_ln 0.785 ns at the slow corner, limit 0.6 ns
  utilization: 53.44% against 52% +- 1.0: MISS

The placer had put the divider register 700 um from the rx_pclk mux, where
the tree stage also placed the divider's own clock mux, so a mux2_2 drove the
long wire. The tree stage now places that mux at the divider register, and
the root buffers drive the long wire. On the next layouts the clock check
passed (16 of 16) and the own clock check gave rx_pclk insertion 2.594 to
2.642 ns and 0.537 ns between rx_pclk and ln_clk at the slow corner.

With queues of 16 the former outline (2,669.76 x 1,780.38 um) ran at 55.59%,
and at 54.91% with the narrow entries. The outline derived again in the same
way, 2,736.48 x 1,825.74 um (the specification, Core outline), routed at
51.75% with global routing ending without overflow and detailed routing
without violations.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
afbb2ce with the layout stages at 6 threads (run ``lookahead``, 44 minutes
from synthesis to the last own check, the first half beside another sign-off
run)::

  SIGNOFF PASS bilimbi_gtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own-checks: failed: check-clocks

The own checks missed only the SRAM clock leads at the typical and fast
corners, as before. A run of commit 14fca11, which held the same RTL and
layout scripts without the last backpressure case, gave the same layout
figures and failed only the sign-off's comparison with the recorded figures,
since it ran without ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - short-grant (dfb8b14)
     - lookahead (afbb2ce)
   * - setup slack, slow, func and shift (ns)
     - 0.491, 5.324
     - 0.487, 5.212
   * - hold slack, worst corner (ns)
     - 0.075
     - 0.067 (fast, shift)
   * - synthesized cells, registers
     - 47,392, 14,475
     - 51,404, 15,765
   * - placed cells (sign-off), utilization routed
     - 65,371, 51.97%
     - 70,346, 51.75%
   * - core (um)
     - 2,669.76 x 1,780.38
     - 2,736.48 x 1,825.74
   * - insertion delay, slow, rx_pclk, ln_clk, core_clk (ns)
     - 2.547, 2.453, 2.386
     - 2.642, 2.579, 2.140
   * - skew, slow, core_clk and rx_pclk to ln_clk (ns)
     - 0.582, 0.579
     - 0.576, 0.537
   * - SRAM leads, slow, typical, fast (ns)
     - 0.335-0.417, 0.21-0.26, 0.13-0.18
     - 0.321-0.438, 0.202-0.269, 0.136-0.180
   * - hold buffers, func and shift
     - 0.99%, 1.58%
     - 0.72%, 1.14%
   * - IR drop, worse rail
     - 0.148%
     - 0.099%
   * - power, workload (mW)
     - 41.47
     - 41.58
   * - testbench runs summed (s)
     - 21.5
     - 26.3
   * - coverage; mutants
     - 95.6%, 91.5%; 28 of 30, 20 of 20
     - 95.6%, 91.6%; 28 of 30, 19 of 20

The three surviving mutants are the registers without reset that
runs/function_checks.rst answers (frame_ref, the divider and the write-held
synchronizer of the grant record FIFO). Global routing ended without overflow
and detailed routing without violations.

``make signoff SIGNOFF_FLAGS=--record`` ran again in a fresh clone of commit
14df096, which adds the case of runs/cut_ploamu.rst (run ``lookahead-cases``,
34 minutes): SIGNOFF PASS with the same recorded figures, a DEF equal byte
for byte and a GDS equal by a layout compare, and the own checks missed the
same twenty SRAM leads. Its testbench runs summed to 18.5 s, with lines at
95.8% and branches at 92.0%.

The kit's extra DRC rules ran on the GDS of run ``lookahead`` with
``signoff run --only drc`` on a copy of the configuration under ``build/``
that sets ``extra_rules = true`` (run ``drc-extra-lookahead``, 63 minutes
beside other runs) and found no marker::

  PASS  drc          3 of 3 items passed, 3778 s
        note: density was not checked

The kit's antenna deck, with a diode counted only where the diode itself is
large enough (the stricter copy that the sign-off command's notes describe,
made at run time under ``/var/cache`` and not kept), found no marker on the
GDS of run ``short-grant`` in 17 minutes (run ``antenna-strict-short-grant``)
and none on the GDS of run ``lookahead`` in 24 minutes (run
``antenna-strict-lookahead``).

Review
------

A reading of the RTL diff found one fault and one stage that did no work.

In the reader, a header whose word read ahead was taken back because a
different grant had come up for the check, and which then matched that grant,
went straight to the data state. A grant of no data bytes (a FEC grant of 16
bytes or less) then left the reader there with no word to read, and its word
count went below zero. No test had reached that path. Every such header now
goes to the held state, where the check without a word read ahead decides it
a cycle later (commit 300b695).

The two register stages in front of the planned-grant queue only delayed each
grant, since us_grant's head outputs are registers and the start target is
one subtraction. Grants now go straight into the queue (commit e26715d), which
saves 107 registers and leaves 4 x NUM_TCONT + 18 places, 50 against the 48
that three full maps can leave outstanding. The stages had buffered two more
grants behind the queue, so over the map limit the first run of DBRu-only
grants to fall behind moved from 26 to 24 (from 27 to 25 opening the burst),
found by single probes around the edge (run ``probe-reviewed``). The whole
matrix of 688 variants within the map limit passed again on commit e26715d.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e26715d
(run ``reviewed``, 31 minutes) gave SIGNOFF PASS, and the own checks missed
only the SRAM leads at typical and fast:

.. list-table::
   :header-rows: 1

   * - figure
     - lookahead (afbb2ce)
     - reviewed (e26715d)
   * - setup slack, slow, func and shift (ns)
     - 0.487, 5.212
     - 0.522, 4.846
   * - hold slack, worst corner (ns)
     - 0.067
     - 0.060
   * - synthesized cells, registers
     - 51,404, 15,765
     - 51,293, 15,658
   * - placed cells (sign-off), utilization routed
     - 70,346, 51.75%
     - 70,260, 51.71%
   * - SRAM leads, slow, typical, fast (ns)
     - 0.321-0.438, 0.202-0.269, 0.136-0.180
     - 0.330-0.455, 0.209-0.282, 0.144-0.180
   * - hold buffers, func and shift
     - 0.72%, 1.14%
     - 0.64%, 1.19%
   * - power (mW), IR drop
     - 41.58, 0.099%
     - 41.22, 0.101%
   * - testbench runs summed (s); lines, branches
     - 26.3; 95.6%, 91.6%
     - 18.5; 95.9%, 92.2%

Global routing ended without overflow and detailed routing without
violations. The layout picture in the README comes from this run. The
stricter antenna deck found no marker on its GDS in 23 minutes (run
``antenna-strict-reviewed``), and the kit's extra DRC rules (862 rules) found
none in 65 minutes (run ``drc-extra-reviewed``).

Not checked
-----------

Over the map limit, a map of 40 grants of 3 or 5 bytes lost its last fill
grant as dropped with no skip, the burst ended before that grant, and
T-CONT 3 dropped two frames at its tail. That fits a grant dropped at a full
grant queue, since two maps of 40 grants can be outstanding against 52
places, but it was not confirmed in the waveforms, because such a map lies
outside the specification.
Several runs of short grants in one burst and mixed runs over 24 grants were
not probed. The fec case reaches the older header only while us_payload
writes the dropped grant's 100 one-byte frames more slowly than the reader
discards them: 50 frames let the mutant pass and 70 caught it, so a change of
us_payload's rate could stop the case reaching that header.
