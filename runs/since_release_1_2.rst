Mends since release 1.2
=======================

Four defects found at the block's ports on release 1.2 are mended on main.
Each has a case in the testbench whose failing lines on release 1.2's RTL the
Verification page gives. This record keeps the runs that found the causes and
checked the mends, apart from the small-frame bound, which has a record of
its own (``runs/rate_probe.rst``).

Outcome lost as its grant is staged
-----------------------------------

us_payload's live commit, which applies the outcome of the grant being
written while no grant is staged, could fire in the cycle in which the grant
was staged from S_END. The push cleared grant_started in that cycle, so the
entry was staged as undecided while its outcome was taken off the queue, and
every later outcome was applied to the grant before its own. The mend keeps
the live commit out of the push cycle (commit ffa2068), and the outcome then
marks the new entry in the next cycle. The outcome pairs of pidmap fail on
release 1.2 with us_payload's assertion that each outcome carries the
sequence number of the oldest staged grant, and pass on main.

Status events of one map
------------------------

Run ``unit-east-tx`` drove ds_cdc and east_tx together in a unit testbench
outside the project: GEM words in every line cycle while the drop runs of a
map queue up, a data frame of 1,499 bytes on e_dn, then free cycles that let
every run cross while the frame is still being sent.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - input
     - four entries (release 1.2)
     - 2 x NUM_TCONT + 2 entries
   * - runs 1, 3, 5, 7 and 9 of one map
     - 4 sent, 1 lost
     - 5 sent
   * - a full map of single grants, NUM_TCONT 8 and 32
     - 4 sent, 14 and 62 lost
     - all sent, in order
   * - both line-side queues full (34 and 130 entries)
     - the rest counted in 0x0074
     - 18 and 66 sent, exactly the rest counted in 0x0074

A copy with one entry fewer failed four of the five inputs. In synthesis by
unit at NUM_TCONT = 8, u_east_tx grew from 1,507 to 1,870 cells and from 257
to 494 registers.

Close bursts
------------

The close-burst change lets a grant behind an earlier burst of its T-CONT go
ahead of that burst's outcome once the line side has no time left for its
header, and skips a grant written on frames that a rollback gives back. Its
first form raised one hurry flag for the oldest grant whose header was not
checked. Run ``close-cases`` built fragment's close PLOAMu and GEM pairs and
stale runs on it and found the flag high from the map's arrival, since a
grant in a next-grant slot counted as due, and still high for the grant
written just before. A PLOAMu grant 400 bytes behind an earlier message-taking
burst then sent no message, and a burst 1,500 bytes behind a grant of its
T-CONT dropped with UP_EN low was skipped (the hurry case)::

  tx: ERROR burst 2 (grant 2) differs from byte 11 of 24: got e0, expected ed
  tx: ERROR burst 6 (grant 7, line time 485971) was not sent
  tb: ERROR counter 005c reads 2, expected 0

A trace of us_payload's claims in that run showed the second pair's first
grant claimed with the flag high 400 ns before the outcome it waited for.
The flag was replaced by a Gray count of sequence numbers that follows the
grant whose header is checked next, judged by its own burst's start compare
once the compare has seen that burst for two cycles (commit 25f10c3). The
hurry case, the twelve runs and the model's self-checks then pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run on the change's first form
     - before the change (fa78a25)
     - after the count (25f10c3)
   * - fragment, close chain, pairs and stale runs
     - 8 skips against 5, close bursts not sent
     - passes
   * - hurry
     - not built
     - passes

The stale runs of fragment catch two mutants that no other run catches: the
merge of the skip queue's third entry removed (0x005C reads 3 against 5) and
us_burst's stale check held off (three bursts sent that must be skipped).

Continuous integration
----------------------

Run ``ci-2742ba6`` was ``.ci/run`` on a fresh clone of commit 2742ba6 with an
empty HOME, as CI runs it. It passed in 5 minutes 52 seconds::

  PASS  bench        17 of 17 items passed, 34 s
  PASS  coverage     3 of 3 items passed, 42 s
  PASS  mutants      2 of 2 items passed, 224 s
          note: survivor 9 (all): rtl/ds_pcbd.sv:191: u_ds_pcbd.frame_ref is never reset
  floorplan: core 2736.48 x 1825.74 um, utilization 54.1% from synthesis, 58.7% expected when routed
  Verdict: EQUIVALENT (exit 0)

Coverage reached 96.69% of lines and 93.92% of branches, and 29 of 30 and 20
of 20 mutants were caught. Run ``ci-5598c03``, on the commit that gave the
frame rule one module for both sides and the count one synchronizer, passed
in 6 minutes 29 seconds with 96.68% of lines, 93.90% of branches, the same
mutant figures and the testbench runs at 52 s, on a machine with a load of
about 4. An earlier run on commit 14bab92 stopped at the
equivalence step, because the reference wrote an x for two flags of
us_payload (commit 78a8c6a writes each as one expression), and one on commit
0c9bdef passed with two more survivors, context entry 6 of us_payload and the
hurry compare's frame difference of two, which the errors and eqd cases now
catch.

Not run
-------

* The sign-off and the layout of main's RTL, apart from the trial layout of
  run ``trial-close`` (``runs/trial_close.rst``).
* The unit testbench of east_tx and the scratch monitors are not part of the
  project.
