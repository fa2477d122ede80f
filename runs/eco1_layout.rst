ECO layout of release 1.1
=========================

Release 1.1 is made on release 1.0's routed database. ``make eco-start``
rebuilds it from the unchanged sources and compares ``build/flow/11_eco.def``
with the SHA-256 that release 1.0's records name (c5d41c946a275e55), and the
ECO's first stage checks the same sum again before it reads the database::

  eco: build/flow/11_eco.def is release 1.0's routed layout (SHA-256 c5d41c946a275e55)

From a clean build folder the rebuild took 7 minutes, and the three ECO
stages (patch, two rounds) about 3.5 minutes at 8 threads.

Patch
-----

``eco/cones.py`` pairs the registers of release 1.0's and the patched
synthesis by RTL name, finds the 24 added registers of u_us_grant and the
endpoints whose fan-in changed, and writes their cones as an edit list. The
patch stage puts the cones into the routed database, sweeps the gates that
drove only the rewired endpoints, adds the spares, legalizes the new cells
with every start cell locked, repairs limits and setup on the new nets only
and reroutes the nets whose pins changed. No register was removed, so the
step that bridges a removed register's chain had nothing to do.

::

  eco cone cells 437, endpoints 106
  eco dead gates removed 118
  eco spare groups 111 of 136.1 um2 in 526 bins of 75 um
  eco nets rerouted 1073
  eco antenna nets 0 after route 1
  eco route markers 0
  eco start cells moved 0

The two rounds time the layout on the parasitics extracted after the patch
route, in both modes at the slow and fast corners, and check the SRAM leads
and each domain's skew. Neither found anything to mend, so neither changed
the layout::

  eco func slow setup slack 0.205
  eco func fast hold slack 0.059
  eco SRAM lead u_queue0.u_macro/A_CLK 0.302 inside
  eco skew ln_clk 0.441
  eco found 0 kinds of violation

The router's own estimates differ from the sign-off's. Sign-off's figures
are in ``runs/release_1_1.rst``.

Against the start
-----------------

``make eco-figures`` compares the final DEF with release 1.0's
(``build/eco1/flow/figures.txt``):

.. list-table::
   :header-rows: 1

   * - kind
     - added
     - area (um2)
     - removed
   * - registers (sg13g2_sdfrbpq_1 and _2)
     - 24
     - 1,542.2
     - 0
   * - logic and buffers
     - 533
     - 5,114.8
     - 118
   * - spare cells
     - 1,332
     - 15,104.9
     - 0
   * - fill
     - 1,882
     - 17,358.4
     - 3,175

No start cell moved or changed its master. 194 nets changed their pins, 890
are new and 118 were removed. Eleven ln_clk leaf nets gained the added
registers' clock pins and were rerouted, and no other clock net changed.

Two layouts before the final
----------------------------

In run ``eco1-spares-150`` the spare groups took bins of 150 um. There were
fewer such bins clear of the macros than twice the group count, so every
bin with any cell got a group, and the layout picture showed groups in the
empty channels along the macros and the core's west edge. Bins of 75 um
leave the sparse bins out, and all 111 groups now stand within the logic.

In run ``eco1-slew`` the added registers stayed beside their new logic, and
each went on the nearest ln_clk leaf with a load to spare. The leaves next to
u_us_grant were full, so the registers went to leaves up to 300 um away.
Leaf 214, an sg13g2_buf_2 with one register in release 1.0, took seven of
them, and its wire's half perimeter grew from 72 um to 378 um. The whole
sign-off failed on clock slew at typical::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 197.37 ps (at most 150), u_us_grant.end_frame[2]$_DFFE_PP0P_/CLK; 8 of 15684 pins over

The ECO's rounds time the slow and fast corners against the Liberty limits
and do not see a clock slew limit at typical. The patch now moves each added
register among the registers of the leaf that it is hung on, and its new
logic follows it in legalization. ln_clk has 1.4 ns of setup slack at slow,
so the longer data wires cost nothing that matters.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``eco1-slew``
     - final (run ``eco1-dev``)
   * - half perimeter of the 11 changed leaf wires
     - 280 to 378 um
     - 49 to 169 um (release 1.0: 18 to 77 um)
   * - worst clock pin slew, typical (sign-off)
     - 197.4 ps (8 pins over 150)
     - 104.9 ps
   * - ln_clk skew, slow (clock table of the views)
     - 0.471 ns
     - 0.452 ns

Frozen check
------------

The whole sign-off of run ``eco1-dev`` compared the final layout with
release 1.0's under ``[frozen]``: ports, pins, pin order, outline and
placement kept, with the 118 swept gates listed under except. The ECO's own
goals bound the size from the trace's estimate (``runs/eco1_trace.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells_added (registers, logic and spares)
     - 1,889
     - 2,100 at most
   * - nets_rerouted
     - 1,669
     - 2,000 at most
   * - cells_removed
     - 118
     - listed under except
   * - cells_moved, cells_resized
     - 0, 0
     -

Run ``eco1-dev`` failed two items that the release run settles. The planted
fault ``unstitched_flop`` could not run, because the fault's copy leaves out
built files over 1 MB and so lacked the ECO netlist; the fault now names it
under ``needs``, and alone it was caught (``--only faults``, 2 of 2). The
record item wants a row of ``bilimbi_gtc_eco1`` in ``runs/signoff.csv``,
which only a run with ``--record`` writes.
