Clock trees and the rx_pclk to ln_clk balance
=============================================

These runs built the trees on the stitched database and repaired setup and hold
at the slow and fast corners in both modes. Each stage run took under two
minutes at 6 threads, and a repeated run gave the same figures. Slack is on
placement estimates with propagated clocks.

Cause
-----

The first tree was built per clock, as the tree builder does. ln_clk starts at
the divider, which sat at the leaves of the rx_pclk tree, so every ln_clk
register saw the rx_pclk insertion, the divider and the line mux before its own
tree. At the slow corner the means were 1.10 ns (rx_pclk) and 3.40 ns (ln_clk),
and the ln_clk insertion reached 3.67 ns against the 3.0 ns limit. The framer's
gearbox then missed hold by 2.07 ns, which cost 864 hold buffers, and
``tx_phase`` missed setup against the next rx_pclk edge::

  u_us_burst.tx_phase$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)   3.157
  tx_phase (out)                                          3.600
                                                          -1.403   slack (VIOLATED)

Fix
---

The tree stage now makes three changes after the builder runs:

* The divider is clocked from the rx_pclk mux output, ahead of the tree.
* A chain of ``sg13g2_buf_4`` (13 cells, about 0.12 ns each at the slow corner)
  after the divider's tap delays the other rx_pclk registers to the ln_clk
  mean. The builder must not copy the root muxes, because a copy of the rx_pclk
  mux fed part of the tree around the chain in one run (``-no_gate_clones``).
* The divider's data loads (the framer and the scan chain) get a buffer of
  their own, since repairs leave the ln_clk root net alone. Before this split
  rx_pclk hold stayed at -1.985 ns after repair.

In shift mode scan_clk reaches each tree through its root mux, without the
divider's share, so the ln_clk tree was 0.7 ns early against core_clk and
``tx_phase`` missed output hold by 0.414 ns. Buffers on the scan_clk input of
the ln_clk mux (9 cells) now take that tree 0.3 ns past core_clk, which the
functional mode does not see.

The first whole sign-off then failed the port skew of scan_clk, because in shift
mode the divider is an ordinary chain register clocked at the root::

  fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.2142 ns (at most 1.2),
    u_clk_rst.ln_div$_DFF_PP0_/CLK at 1.191, mean 3.405

The divider now has a copy of the rx_pclk mux (``divider_clock_mux``) of its
own, with 18 buffers on its scan_clk input, which bring it to the core_clk mean
in shift mode and leave it at the root in the functional mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - first tree
     - final tree stage
   * - mean arrival rx_pclk / ln_clk / core_clk (ns)
     - 1.10 / 3.40 / 2.38
     - 2.78 / 2.69 / 2.35
   * - same at the fast corner (ns)
     - 0.47 / 1.50 / 1.11
     - 1.18 / 1.20 / 1.09
   * - latest arrival rx_pclk / ln_clk / core_clk (ns)
     - 1.17 / 3.67 / 2.62
     - 2.91 / 2.93 / 2.58
   * - worst setup slack, functional (ns)
     - -1.859 (``tx_phase``)
     - 0.060 (``tx_phase``)
   * - worst hold slack, functional / shift (ns)
     - 0.041 / not timed
     - 0.050 / 0.006
   * - hold buffer area, functional / shift
     - 0.5% (864 buffers)
     - 0.45% / 0.71% of 1,388,974 um2

The latest arrivals include the 5% derates. The spread between the earliest
and latest register is 0.71 ns on core_clk and 0.67 ns on ln_clk with derates,
and 0.30 ns and 0.27 ns in the builder's own report, which has none. The SRAM
clock pins arrive 0.26 to 0.35 ns ahead of their clock's mean at the slow
corner, after the pins that were under 0.25 ns were moved one level up the
tree. Five pins stay just under 0.3 ns: both of ``u_pid_map``, ``u_queue2``,
``u_queue3`` and the ln_clk pin of ``u_stage``.

Not checked
-----------

Hold buffer area is counted per mode, over both corners together, because one
repair serves both corners. The spreads above are read on placement estimates,
not on extracted wires.
