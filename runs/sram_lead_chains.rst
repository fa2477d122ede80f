SRAM clock leads from chains of different corner ratios
=======================================================

The leads of the ten SRAM clock pins meet 0.3 to 0.5 ns at the slow corner
but shrink to 0.21 to 0.28 ns at typical and 0.14 to 0.18 ns at fast (run
``reviewed``), because both ends of a lead hang on the same kind of tree buffer.
A lead is the difference of two clock paths from their last common net, so it
keeps its size across corners only if the register side is made of cells that
speed up less than those on the SRAM side. This run tried that with the
widest spread of ratios in the kit's Liberty tables, worked out for a chain of
each cell driving its own twin with the transition it makes itself:

.. list-table::
   :header-rows: 1

   * - chain cell
     - slow delay per cell (ns)
     - slow / typical
     - slow / fast
   * - sg13g2_inv_16
     - 0.043
     - 1.52
     - 2.08
   * - sg13g2_buf_16
     - 0.100
     - 1.60
     - 2.25
   * - sg13g2_buf_8, the tree's cells
     - 0.102
     - 1.62
     - 2.30
   * - sg13g2_inv_1
     - 0.065
     - 1.71
     - 2.71
   * - sg13g2_nor2_1, one input
     - 0.111
     - 1.69
     - 2.76

Change tried
------------

The runs were made on a branch from commit 6d9c522 with ``make flow-cts`` at
6 threads (about 2.5 minutes each), reading the typical corner beside slow and
fast, and were judged on placement estimates at the end of the tree stage.

* Each port's clock gates, and new leaf buffers for its ungated registers,
  moved onto a chain of sg13g2_inv_16 behind an sg13g2_buf_4 at an early tree
  net, sized so that the registers kept their slow-corner arrival.
* Each SRAM clock pin's buffer took its input from a chain of sg13g2_inv_1
  from an early tree net, sized for a slow lead of 0.46 ns.
* The three tries differed in the choice of tap: the earliest net weighed
  against distance, the earliest net within 250 um of the pin, and the earliest
  within 700 um with one inverter at least every 100 um of the way (commit
  b8c4f97 on that branch, which did not land on main).

Result
------

A lead that stays inside 0.3 to 0.5 ns at every corner must keep at least 0.6
of its slow size at fast. The pins whose chains reached their targets kept 0.49
to 0.68 of it in the second try, against 0.39 to 0.44 in run ``reviewed`` (own
check, extracted wires). Lines from the second try::

  tree hang u_queue0.u_macro/A_CLK through u_queue0_a_clk (sg13g2_buf_8), lead 0.467 / 0.319 / 0.230 ns at slow, typical and fast over 140 registers
  tree hang u_reasm0.u_macro/A_CLK through u_reasm0_a_clk (sg13g2_buf_4), lead 0.421 / 0.310 / 0.249 ns at slow, typical and fast over 140 registers
  tree hang u_stage.u_macro/B_CLK through u_stage_b_clk (sg13g2_buf_4), lead 0.424 / 0.339 / 0.287 ns at slow, typical and fast over 40 registers
  tree chain u_queue1_a_clk_chain 2 x sg13g2_inv_1 from clknet_2_2_0__001113_ (1.255 ns) to 1.739 ns, off by 0.408

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement estimates)
     - first try
     - second try
     - third try
   * - pins with a slow lead of 0.3 to 0.5 ns
     - 5 of 10
     - 5 of 10
     - 4 of 10
   * - their leads at typical (ns)
     - 0.285 to 0.351
     - 0.297 to 0.339
     - 0.296 to 0.339
   * - their leads at fast (ns)
     - 0.224 to 0.333
     - 0.219 to 0.287
     - 0.216 to 0.287
   * - pins at 0.3 ns or more at fast
     - 2 of 10, both on ln_clk
     - 0 of 10
     - 0 of 10

Diagnosis
---------

With the tree's cells at a ratio of about 2.4 from slow to fast, each
nanosecond of sg13g2_inv_16 on the register side adds about 0.064 ns of lead at
fast, and each nanosecond of sg13g2_inv_1 on the SRAM side about 0.048 ns. A
slow lead of 0.46 ns is 0.19 ns at fast, so the chains must add 0.11 ns, which
takes about a nanosecond of chain on each side. The core_clk root net arrives
at 0.76 ns, and the clock gates that take 128 of the 140 registers of a queue
port are clocked at about 1.55 ns, which leaves their chains 0.8 ns at most. On
the SRAM side the earliest tree nets near the pins arrive at 1.02 to 1.61 ns,
which leaves chains of 0.3 to 0.7 ns. Earlier nets lie farther away, and in the
third try the shortest chain to them, one inverter every 100 um, arrived 0.53
to 1.18 ns after its target at six pins. Even with every clock path after the
core_clk root made of such chains but for the leaf buffers, about 1.3 ns on the
register side and 0.9 ns on the SRAM side, the chains would add about 0.13 ns,
and a slow lead of 0.5 ns would be about 0.33 ns at fast. The SRAM chains would
then start at the root, at the core's east edge. The two ln_clk pins of the
first try reached 0.333 and 0.313 ns at fast through chains of four and six
small inverters that took 0.17 to 0.25 ns a cell, against 0.065 ns for one
driving its twin, so each of them drove a long wire. Their fast figures also
come from a session with all three corners, in which a divided clock's latency
is not reliable.

Outcome
-------

The change was not kept, and the flow stays as in run ``reviewed``. This is the
fifth attempt on the lead, after those listed in runs/sram_lead_typical.rst,
and the miss at the typical and fast corners stays in signoff/pending.

Not checked
-----------

These layouts were not routed or signed off and went through no own check.
The third try ended the tree stage with a setup slack of -2.04 ns on rx_pclk,
which was not looked into.
