Layout of the frozen RTL
========================

The flow ran again from synthesis on the RTL of the freeze, in about 26
minutes at 6 threads, and reached GDS with no router marker. A whole sign-off
of that layout was started and stopped after 16 minutes, for two reasons. The
DRC of the earlier layout (runs/signoff_full.rst) had shown 609 markers where
the two macros of each row abut, and this layout had the same macro plan. The
constraints file was also edited while the run read it, and the exceptions
check then reported six exceptions against line numbers that no longer held
them, so that item of the run is void.

Cause and fix
-------------

The floorplan placed the two macros of each row side by side, and the
floorplan check took a gap of zero as no channel at all::

  if 0.5 < distance < channel_min:

The edge shapes of two abutted macros break Metal1 and N-well spacing, and
the rows form a wall of 1,609 um that no vertical layer crosses. The plan asks
for halos of at least 20 um and no channel under 40 um between macros. The
floorplan now leaves a 40 um channel between the macros of each row, and the
check counts abutted macros as a channel of zero. On the earlier layout it
now fails::

  FAIL  macro channels  u_queue0-u_queue1 0.0, u_queue2-u_queue3 0.0, u_reasm0-u_reasm1 0.0

Both tx_phase output delays now carry -add_delay, so that the flow's second
reading of the constraints after the clock tree keeps the rx_pclk budget.

Figures
-------

Both layouts are of the same RTL (synthesis: 47,737 cells, 14,198 registers).
Slack and hold are the flow's own timer at the slow and fast corners after
the ECO round; overflow is the global router's, against the capacity after
its layer cuts, with no gcell edge short of real tracks in either run.

.. list-table::
   :header-rows: 1

   * - figure
     - rows abutted
     - 40 um between row macros
   * - setup WNS (ns), rx_pclk / ln_clk / core_clk
     - 0.231 / 1.997 / 0.459
     - 0.034 / 2.629 / 0.854
   * - hold WNS (ns)
     - 0.066
     - 0.065
   * - global-route overflow (tracks)
     - 4
     - 56
   * - router markers after detailed route
     - 0
     - 0
   * - design area (um2)
     - 2,458,510
     - 2,455,325

The overflow left after the layer cuts is a miss of the plan, which asks for
none before detailed routing, and stays listed. The layout with separated rows
is the one that the whole sign-off of this commit judges.
