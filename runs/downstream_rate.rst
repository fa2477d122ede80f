GEM output at full line rate for every frame length
===================================================

Until commit abaf07f, ds_gem sent one word per ln_clk cycle and a header word
for every frame. A frame takes 1 + ceil(PLI / 4) words in (5 + PLI) / 4 cycles
of line time, so back-to-back frames whose PLI mod 4 is 1 or 2 overflowed its
16-word buffer at full line rate. The cases avoided those lengths, and the
miss stood in signoff/pending as ``dn_short_frames``.

Failing run
-----------

The case generator now draws every length, and idle_gem sends runs of 200
back-to-back frames of 1, 2, 5 and 6 bytes and 80 of 65 and 66 bytes among its
idle and 64-byte frames. On the RTL of commit 27344b1 that run failed, and the
other eleven passed::

  e_dn: ERROR data packet 53 differs at word 1: got d6000000, expected 6d000000
  tb: ERROR counter 0064 reads 478, expected 0

Fixes
-----

ds_gem now hands ds_cdc the one or two words of each cycle together, and a
ds_cdc entry holds both (74 bits in place of 37). The core side gives an entry
of two words out in two cycles. The line writes at most 4/3 words per ln_clk
cycle and the core side reads 1.54, so the 16-entry FIFO holds only the words
in the pointer synchronizers. The 16 x 36-bit output buffer of ds_gem is gone.

With that change alone idle_gem still failed, now in the reassembly reader::

  e_dn: ERROR data packet 44 differs at word 1: got a7000000, expected b5000000
  tb: ERROR counter 0064 reads 24, expected 0

Frames of one byte arrive every 2.31 core_clk cycles, but the reader spent a
cycle starting each frame and another reading it, and its four output slots
stayed reserved through the 3-cycle read. It gave one frame every 2.65 cycles,
and the 8-frame queue filled within the run of 200. A scratch probe counted
2,247 cycles without a free slot and 639 reads refused for a write to the same
macro. The reader now starts the next frame in the cycle of the last read, may
issue that read while the previous frame's pages are freed in the same cycle,
and has eight slots (commit a760e12). In the probe the slot stalls fell to 124
cycles. A scratch case with 2,500 one-byte frames back to back left at most 5
frames queued, and every frame was delivered.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 732d45c
(run ``downstream-rate``, 56 minutes). Its outline was derived from the new
netlist, 2,669.76 x 1,780.38 um. A second whole run, on commit 9d13a1c, held
the former outline of 2,663.04 x 1,776.60 um (run ``outline-held``).

.. list-table::
   :header-rows: 1

   * - figure
     - d8bb373 (before)
     - downstream-rate
     - outline-held
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup slack, slow (ns)
     - 0.426
     - 0.514
     - 0.480
   * - hold slack, worst corner (ns)
     - 0.066
     - 0.070
     - 0.067
   * - synthesized cells (sign-off's count)
     - 47,729
     - 47,353
     - 47,353
   * - placed cells, routed without fill
     - 65,656
     - 65,474
     - 64,930
   * - utilization, routed
     - 52.00%
     - 52.02%
     - 52.04%
   * - power, workload (mW)
     - 39.88
     - 40.79
     - 40.15
   * - SRAM leads at slow (ns)
     - 0.318 to 0.449
     - 0.334 to 0.402
     - 0.284 to 0.378 (u_stage A under 0.3)
   * - hold buffers, func and shift, every corner
     - 1.04%, 1.79%
     - 0.79%, 1.39%
     - 0.91%, 1.47%
   * - testbench runs summed (s)
     - 34.7
     - 33.0
     - 33.7
   * - coverage, lines and branches
     - 95.5%, 91.5%
     - 95.6%, 91.5%
     - 95.6%, 91.5%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

In the held outline the tree put u_stage's write registers early against the
latest core_clk register, so the ECO rounds found no lead for u_stage's A pin
between 0.32 ns and the 0.57 ns that the core_clk skew allows::

  eco SRAM lead u_reasm0.u_macro/A_CLK 0.310 outside 0.320 to 0.365
  eco SRAM lead u_stage.u_macro/A_CLK 0.274 outside 0.320 to 0.312

The derived outline is therefore the one now held in the flow settings
(``CORE_AREA`` = 2,669.76 x 1,780.38 um), and the integration notes give it.
With it, ``make flow-ci`` wrote the floorplan, placement and scan-stitched
DEF and netlist byte for byte equal to those of run ``downstream-rate``, so
that run's layout and figures stand for the held outline.

``.ci/run`` then passed on a fresh clone of commit 195feb6 with an empty HOME
in 8 minutes 16 seconds, beside the extra DRC run below, with the testbench
runs summing to 36.2 s.

Extra DRC rules
---------------

The kit's extra DRC rules ran on the GDS of run ``downstream-rate`` with
``signoff run --only drc`` on a copy of the configuration under ``build/`` that
sets ``extra_rules = true``. It took 107 minutes and found no marker::

  PASS  drc          3 of 3 items passed, 6407 s
        note: density was not checked

Second reading
--------------

A second reading of the change found that ``gtc_async_fifo`` had gained a
Gray-to-binary loop, which two units already write, only to count the words in
use for ``wr_room``. It now compares the Gray code of the write pointer one
ahead with the FIFO's own full pattern. The reader's slot pointers now take
their widths from SLOTS, and the case generator lost a wrapper that no longer
adjusted anything (the cases are unchanged). The whole sign-off ran again on
commit 4967972 (run ``rate-mended``, 56 minutes)::

  SIGNOFF PASS bilimbi_gtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own-checks: failed: check-clocks

.. list-table::
   :header-rows: 1

   * - figure
     - downstream-rate
     - rate-mended
   * - setup slack, slow, func and shift (ns)
     - 0.514, 4.706
     - 0.513, 4.677
   * - hold slack, worst corner (ns)
     - 0.070
     - 0.071
   * - synthesized and placed cells
     - 47,353 and 65,474
     - 47,327 and 65,295
   * - utilization, routed
     - 52.02%
     - 51.96%
   * - SRAM leads, slow, typical, fast (ns)
     - 0.334-0.402, 0.20-0.25, 0.12-0.17
     - 0.353-0.450, 0.22-0.28, 0.14-0.20
   * - hold buffers, func and shift
     - 0.79%, 1.39%
     - 0.95%, 1.59%
   * - IR drop, worse rail
     - 0.100%
     - 0.085%
   * - testbench runs summed (s)
     - 33.0
     - 32.6
   * - coverage; mutants
     - 95.6%, 91.5%; 28 of 30, 20 of 20
     - 95.6%, 91.5%; 28 of 30, 20 of 20

The own checks missed only the SRAM leads at typical and fast, as before. The
registers rose from 14,202 in the flow of commit abaf07f to 14,475, mainly the
reader's four added slots of 64 bits. Global routing ended without overflow and
detailed routing without violations. The layout picture comes from this run.

Not checked
-----------

The mutants that the sign-off command draws changed with the RTL, so the
figures before and after compare different mutants. The two survivors are the
frame reference and divider registers without reset that runs/function_checks.rst
already answers. The kit's extra DRC rules were not run on the layouts of runs
``outline-held`` and ``rate-mended``, and the density rules on none, since the
block carries no metal fill.
