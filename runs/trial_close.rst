Trial layout of the close-burst RTL
===================================

Run ``trial-close`` laid out the RTL of commit 096b253 with ``make flow-gds``
in a fresh clone, at eight threads, to see what the mends since release 1.2
cost the layout before the next release. It is not a release and ran no
sign-off. The RTL of that commit still raised a single hurry flag, which the
next commit replaced with a count of eight bits, so the line side has a few
registers more than this layout carries.

The flow ran from synthesis to GDS in 5 minutes 15 seconds and every stage
passed. The stage reports give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run ``release-1.2``)
     - trial-close
   * - scan flops (flow's early checks)
     - 18,317 registers
     - 18,884
   * - utilization at placement
     - 57.08% routed
     - 58 to 59% from placement on
   * - setup slack at the last stage, rx_pclk / ln_clk / core_clk
     - 0.480 ns worst (sign-off, slow)
     - 0.259 / 2.518 / 0.878 ns (flow's own timer)
   * - hold slack at the last stage
     - 0.071 ns worst (sign-off, fast)
     - 0.049 ns (rx_pclk)

The ECO stages left the SRAM clock leads outside their windows. For the
core_clk macros the upper end of each window, set by the domain's 0.6 ns
skew limit, fell to 0.15 to 0.23 ns, under the 0.32 ns aim for the lead::

  eco SRAM lead u_queue0.u_macro/A_CLK 0.328 outside 0.320 to 0.178
  eco SRAM lead u_stage.u_macro/A_CLK 0.305 outside 0.320 to 0.185
  eco left 8 kinds of violation

The grown core_clk tree therefore spreads its registers further than release
1.2's, and the next layout has to narrow the core_clk skew before the SRAM
leads can be placed, as release 1.2 did with the tree's skew bound.

Not run: the sign-off, the own clock, hold and utilization checks, and the
layout of the RTL with the hurry count.
