Outline, queue block routing and SRAM clock leads
================================================

The layout of commit 336686d met sign-off but missed three of the plan's
targets in the project's own checks: routed utilization (55.85% against 52%),
core_clk skew (0.625 ns against 0.6 ns) and the SRAM clock lead (6 of 16 pins
under 0.3 ns at the slow corner). Its global route also left 56 tracks of
overflow. These trial runs, each from its own build folder at the flow's own
thread counts, decided the changes. The clock figures marked SPEF come from
``make check-clocks`` on the routed DEF with the flow's extracted parasitics;
the others are the tree stage's own placement estimates.

Cause
-----

*Utilization.* The floorplan sized the core for 52% from the synthesized
area with scan twins (1,231,678 um2). The trees, timing and hold repair and
the tie cells of the macro pins then added 14%, and the routed layout held
1,401,500 um2 of standard cells.

*Overflow.* Every overflowed gcell edge lay in the 40 um gap between the two
queue columns, on Metal2::

  violation type: Vertical congestion
    srcs: ... net:u_us_queue.g_dout\[2\].dout_q\[54\] ... net:u_us_queue.w2_data\[27\]
    comment: capacity:18 usage:21 congestion:3
    bbox = (1857.6000, 496.8000) - (1864.8000, 504.0000) on Layer -

The nets between the queue logic and the north half cross the queue block
there, and the router's Metal2 cut of 0.55, meant for pin escapes, applied in a
gap that holds no cells.

*Skew and SRAM leads.* The tree builder balanced the SRAM clock pins with the
registers, and the stage then moved the pins that led by under 0.25 ns one
level up the tree, a step of 0.1 to 0.15 ns with the pin's load on a shared
leaf. The SRAM pins were therefore the earliest sinks, and the latest
registers, 0.37 ns of builder skew above the mean, set the skew.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - run
     - change
     - global-route overflow (tracks)
     - clocks
   * - baseline
     - layout of commit 336686d rebuilt from empty folders
     - 56
     - SPEF: core_clk skew 0.625 ns, 6 SRAM leads under 0.3 ns
   * - trial1
     - outline grown by 14%: 2,663.04 x 1,776.60 um
     - 262
     - placed core_clk slack -0.909 ns (long nets from us_payload to u_grant_fifo)
   * - trial2
     - setup repair at placement; SRAM pins on buffers of their own; Metal2 cut 0.15 in the row gaps; builder skew bound 0.2 ns
     - 38
     - placed core_clk slack 0.966 ns; 10 of 10 leads in 0.3 to 0.5 ns
   * - trial3
     - 60 um row gaps with placement blockages, the cut reaching through the halos
     - 7
     - Metal3 and Metal5, west edge of u_queue3
   * - trial4
     - routability-driven global placement
     - not reached
     - placement identical to trial3 byte for byte, so the option was dropped
   * - trial5
     - queue channel density capped at 40% during global placement
     - 0
     - leaves pulled after the SRAM pins were hung, which then lowered one lead
   * - trial6
     - late leaves pulled before the SRAM pins are hung; routed to GDS
     - 1
     - SPEF: core_clk skew 0.610, rx_pclk with ln_clk 0.626, u_pid_map B lead 0.272 ns
   * - trial7
     - queue channel 129.96 um (setting 130, the top of the plan's range)
     - 3
     - overflow just west of the gap's mouth, Metal3 and Metal5
   * - trial8
     - soft blockage over the gap's mouth; SRAM lead window 0.345 to 0.40 ns; rx_pclk chain 0.1 ns under the ln_clk mean
     - 1
     - Metal5, moved 36 um further west

Placement with the 40% cap on the queue channel gave these densities in 50 um
bins along the channel's upper half (trial3, before the cap), which show the
logic packed into the west half while the east half stood nearly empty::

  x  1500 1550 1600 1650 1700 1750 1800 1850 1900 1950 2000 ...  2350 2400
  %    61   55   36   46   16   13   32   54   56   45   60 ...    10   10

Each SRAM clock pin now has a buffer (``u_queue0_a_clk`` and so on) beside
the macro. The tree stage tries tree nets for its input, best predicted lead
first, with sg13g2_buf_8, _4 and _16, and keeps the first lead inside the
window::

  tree hang u_queue2.u_macro/A_CLK through u_queue2_a_clk (sg13g2_buf_8) on
    clknet_5_3_0__001113_, lead 0.346 ns over 140 registers, try 0
  tree hang u_stage.u_macro/A_CLK through u_stage_a_clk (sg13g2_buf_8) on
    clknet_3_6__f__001113_, lead 0.360 ns over 42 registers, try 25

In trial6 the extracted wires moved the leads by -0.044 to +0.042 ns against
the stage's estimate, which is why the window was then narrowed to 0.345 to
0.40 ns. The same run read the rx_pclk registers 0.2 ns above the ln_clk mean
with extracted wires, although the stage had balanced the two, so the rx_pclk
chain now aims 0.1 ns under the estimated ln_clk mean.

Leads on the extracted wires
----------------------------

``make signoff`` of commit 52aad6a rebuilt trial8's layout from empty folders
(``runs/signoff_outline.rst``). On its extracted wires the own clock check
read::

  clocks: slow core_clk 6882 sinks, insertion 1.700 to 2.333 ns, skew 0.633 ns
  MISS clock_skew_core 0.633 ns at the slow corner, limit 0.6 ns
  MISS clock_sram_ahead 0.506 ns for u_queue1.u_macro/A_CLK at the slow corner,
    range 0.3 to 0.5 ns

The extracted wires had moved the ten leads by -0.02 to +0.12 ns against the
tree stage's estimate, and u_queue1's clock pin, 0.506 ns ahead, was the
earliest core_clk sink. The ECO round now measures the leads on the finish
stage's parasitics and trims those outside a window of 0.32 to 0.45 ns, which
it narrows for a pin that would lead the latest register of its clock by more
than 0.57 ns. These runs repeated only the ECO stage on trial8's finished
database:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - ECO change
     - result on the extracted wires
   * - trial9
     - resize the pin's buffer (sg13g2_buf_1 to _16)
     - sizes move a lead by 30 ps at most; u_queue1 0.495 to 0.468 ns
   * - trial10
     - a second buffer beside a pin that still leads too far
     - u_queue1 0.393 ns; 15 port buffers taken out again by repair
   * - trial12
     - port buffers held through the repairs; output ports judged by their driver
     - every lead in 0.330 to 0.451 ns, but u_pid_map's A pin became the earliest sink: core_clk skew 0.639 ns
   * - trial13
     - window narrowed per pin for the 0.6 ns skew
     - u_pid_map A 0.305 ns after routing against 0.322 predicted
   * - trial14
     - sizes of both buffers chosen together
     - own clock check, then judging the lead at the slow corner only, passes: core_clk skew 0.567 ns, leads 0.310 to 0.451 ns

The ECO round of trial14 still counts one violation of its own, because
u_pid_map's A pin reads 0.305 ns after routing against the round's window of
0.32 ns. The new net beside the pin has no parasitics until it is routed, and a
second buffer is worth 60 to 110 ps, which is coarser than that window.

Overflow attempts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - change from trial8
     - global-route overflow
   * - trial11
     - 300 congestion iterations in place of 100, global route only
     - 1 track, same edge
   * - trialA
     - queue channel capped at 35% density
     - 2 tracks, Metal5, west of the mouth
   * - trialB
     - the mouth's soft blockage 80 um wide
     - 0 after the first global route, 1 track after repair (Metal5, 36 um further west)

Every run since trial3 has ended with none to three tracks over the adjusted
capacity on Metal3 or Metal5 at the same turn of the crossing nets into the
queue channel, and the spot moved with the placement there. The cut of 0.15 on
Metal5 is the one the kit's notes give for the upper layers, and the overflow
stays listed at one track. Routability-driven placement changed nothing on
this design.
