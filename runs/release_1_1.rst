Release 1.1
===========

Release 1.1 is commit b0c7406: release 1.0's routed layout with the
functional ECO of the grant queue (``runs/eco1_trace.rst``) and 111 groups of
spare cells. Its whole sign-off, configuration ``bilimbi_gtc_eco1``, passes
with ``--release``, the lock compared and ``[frozen]`` judged against release
1.0's database (run ``release-1.1``), and every own check passes.

Release run
-----------

Run ``release-1.1`` was made in a fresh clone of b0c7406 in the project's
workspace, with its build folder empty::

  git clone /work/main release11b && cd release11b && make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt release 1.0 from the RTL to its routed database,
compared the DEF with release 1.0's SHA-256, made the ECO on it, merged its
GDS, built its views, ran the whole sign-off and then the own checks of the
patched copy on the ECO layout.

::

  eco: build/flow/11_eco.def is release 1.0's routed layout (SHA-256 c5d41c946a275e55)
  SIGNOFF PASS bilimbi_gtc_eco1: 33 passed; not applicable: levels

The run took 88 minutes, the sign-off about 38 of them. Its checks, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      9 of 9 items passed, 1 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  bench        17 of 17 items passed, 49 s
  PASS  placement    3 of 3 items passed, 109 s
  PASS  structure    7 of 7 items passed, 110 s
  PASS  grid         7 of 7 items passed, 200 s
  PASS  antenna      1 of 1 items passed, 201 s
  PASS  parasitics   3 of 3 items passed, 298 s
  PASS  electrical   19 of 19 items passed, 301 s
  PASS  corners      12 of 12 items passed, 329 s
  PASS  slack        39 of 39 items passed, 337 s
  PASS  crossings    10 of 10 items passed, 436 s
  PASS  equiv        6 of 6 items passed, 445 s
  PASS  macros       15 of 15 items passed, 466 s
  PASS  coverage     3 of 3 items passed, 508 s
  PASS  gatesim      24 of 24 items passed, 593 s
  PASS  mutants      2 of 2 items passed, 649 s
  PASS  exceptions   3 of 3 items passed, 652 s
  PASS  clocks       16 of 16 items passed, 654 s
  PASS  constrained  19 of 19 items passed, 654 s
  PASS  sdc          24 of 24 items passed, 655 s
  PASS  frozen       6 of 6 items passed, 666 s
  PASS  power        5 of 5 items passed, 753 s
  PASS  routing      6 of 6 items passed, 1255 s
  PASS  ir           2 of 2 items passed, 1268 s
  PASS  rtl          7 of 7 items passed, 2077 s
  PASS  lvs          12 of 12 items passed, 2090 s
  PASS  drc          3 of 3 items passed, 2202 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 91 s
  PASS  record       18 of 18 items passed, 0 s

The testbench item passed with a note that the twelve runs took 45 s in all
(``rtl_simulation_s`` 44.6), over the 40 s that the specification allows.
That figure stands open in ``signoff/pending`` (``runs/eco1_tests.rst``,
Testbench time). The record item compared the 18 recorded figures with the
rows of ``bilimbi_gtc_eco1`` in ``runs/signoff.csv``, and all were equal.

The sign-off command refuses ``--release`` and ``--record`` together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record was written first, by run ``record-1.1``: ``make signoff`` in
a fresh clone of 677a106 built everything (its sign-off stopped at that
error), and ``make eco-signoff-run SIGNOFF_FLAGS=--record`` then gave
SIGNOFF PASS with 32 checks passed and wrote 16 figures of
``bilimbi_gtc_eco1`` to ``runs/signoff.csv`` in 43 minutes. The commits
between 677a106 and b0c7406 change the views' title, documents and the
record only, together with the Makefile rule that titles the ECO's views, so
the layout is the same, and the release run compared its figures with that
record.

Own checks
----------

``make signoff`` ran the own checks of the patched copy on the ECO layout after
the sign-off (``make eco-own-checks``), and all passed::

  scan: chain 5 length 1967, first known bit at cycle 1967, 96 of 96 bits back in order: PASS
  SCAN PASS
  XPROP PASS
  LATENCY PASS          (RTL and ECO netlist; 6 rx_pclk cycles, C = 65, 5 ln_clk cycles)
  checks: clocks func slow PASS
  utilization: 1332 spare cells 15105 um2 (0.99% of the standard-cell area) counted apart, 51.97% with them
  utilization: 51.67% against 52% +- 1.0: PASS
  utilization: 69421 placed cells against 69000 +- 10%: PASS
  ir_feeds: PASS
  own-checks: all pass

.. list-table::
   :header-rows: 1

   * - figure (own checks, slow corner unless named)
     - release 1.0
     - release 1.1
   * - insertion rx_pclk, ln_clk, core_clk (ns)
     - 2.624, 2.555, 2.051
     - 2.624, 2.555, 2.051
   * - skew rx, ln, core, rx with ln (ns)
     - 0.061, 0.456, 0.525, 0.525
     - 0.061, 0.452, 0.525, 0.521
   * - SRAM leads (ns)
     - 0.313 to 0.372
     - 0.313 to 0.372
   * - hold cells, func and shift (% of cell area)
     - 0.84, 1.41
     - 0.83, 1.39
   * - drop fed at the crossings, VDD and VSS
     - 0.107%, 0.145%
     - 0.107%, 0.145% at 41.69 mW
   * - latency Psync to counter, grant to burst
     - 5 or 6 rx_pclk, 5 ln_clk
     - 5 or 6 rx_pclk, 5 ln_clk
   * - routed standard cells (spares apart)
     - 68,982
     - 69,421 and 1,332 spares

The sign-off's own figures (setup 0.438 ns and hold 0.065 ns, clock slew
104.9 ps at typical, 41.10 mW, IR 0.110%) stand beside release 1.0's in the
README's table of targets.

Extra DRC rules
---------------

The kit's extra DRC rules ran on the GDS of run ``record-1.1`` in a run of
their own (run ``drc-extra-1.1``): a copy of the configuration with
``extra_rules = true``, written under ``build/extra/`` of that clone, ran
``signoff run ... --only drc``. The release run's GDS is the same file::

  $ python3 eco/gds_compare.py release11b/build/eco1/flow/final.gds release11/build/eco1/flow/final.gds
  gds_compare: ...: SHA-256 fa1cc2d8f45adec11d92510c219e3253b1840e9d0af466756bd58f11a6a75037 without 439 date records
  gds_compare: ...: SHA-256 fa1cc2d8f45adec11d92510c219e3253b1840e9d0af466756bd58f11a6a75037 without 439 date records
  gds_compare: PASS, the files differ in their dates at most

The two DEFs are equal byte for byte (SHA-256 bbefa84a78b1b19c). The GDS
files differ in the dates of their library and structure records only, so
``eco/gds_compare.py`` hashes them with those dates blanked. It was seen to
fail on a copy with one bit flipped in the middle of the file
(``gds_compare: FAIL, the files differ outside their dates``).

::

  PASS  drc          3 of 3 items passed, 7620 s
        ran 862 KLayout rules
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the extra rule set reported ``Number of DRC errors for maximum
rule set: 0``. The run took 127 minutes because it shared the machine with
the record and release runs, and it was held for a minute while the release
run's testbench ran.

Abstract and pins
-----------------

The abstract LEF of release 1.1 differs from release 1.0's only in its title
line, so every pin, layer, shape and obstruction is release 1.0's::

  $ diff views/bilimbi_gtc.lef views/eco1/bilimbi_gtc.lef
  1c1
  < # bilimbi_gtc abstract, written by flow/views.tcl from the layout of commit b0eb5a8be509, the last commit  ...
  ---
  > # bilimbi_gtc abstract, written by flow/views.tcl from the ECO layout of commit a703ac91d8e7 on the routed ...

The pin tables differ in their title line alone as well. The clock table
gains the 24 added registers under ln_clk and scan_clk.

Not run
-------

- The release run's figures were compared with the record of run
  ``record-1.1``, which is the same layout built from an earlier commit of
  the same inputs, not with a record written by the release run itself.
- Density rules, because the block carries no metal fill.
