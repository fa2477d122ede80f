Global route capacity at the core edge
======================================

These runs routed the tree stage's database globally on Metal2 to Metal5 and
judged each change by the congestion report before any detailed routing. A run
takes under a minute at 6 threads, and a repeated run gave the same overflow.

Cause
-----

With the layer cuts that have served on IHP at this size (0.65 on Metal2, 0.5
on Metal3, 0.15 above), 224 tracks overflowed, 221 of them on Metal2. Almost all
lay in one column of gcells between the east queue macros and the die edge::

  violation type: Vertical congestion
    comment: capacity:24 usage:32 congestion:9
    bbox = (2577.6000, 496.8000) - (2587.6800, 504.0000) on Layer -

The four queue macros stand in two rows that run from x = 1008 um to the core
edge, and their obstructions cover Metal1 to Metal4. No vertical layer crosses
them, so a net from the channel between the rows to the north or south must go
round the west end, 1,570 um away, or through the 10 um margin east of them.
The layer cuts applied in that margin too.

Fix
---

The cuts now apply over the core only, by region, and the margin keeps its full
capacity. That took the overflow to 30 tracks (Metal4 in the same column). With
every layer's cut confined to the core, 6 tracks were left on Metal2 at the west
end of the macro rows, where the same traffic turns. Metal2's cut was then
lowered to 0.55. A trial with Metal3 at 0.4 cleared the channel but moved 14
tracks of vertical overflow back to the west end, so Metal3 stays at 0.5.

After hold repair on the global routes, an incremental update left 147 tracks
over the reduced capacity, which its few rounds did not clear. The stage now
routes every net again after the repairs.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2 / Metal3 / upper cut
     - cut in the margin
     - overflow (tracks)
     - where
   * - first
     - 0.65 / 0.5 / 0.15
     - yes
     - 224
     - east margin (221 on Metal2)
   * - Metal2 over the core
     - 0.65 / 0.5 / 0.15
     - Metal2 only spared
     - 30
     - east margin (28 on Metal4)
   * - all layers over the core
     - 0.65 / 0.5 / 0.15
     - no
     - 6
     - west end of the macro rows
   * - Metal2 0.55
     - 0.55 / 0.5 / 0.15
     - no
     - 3
     - channel between the rows, Metal3 and Metal5
   * - Metal3 0.4
     - 0.55 / 0.4 / 0.15
     - no
     - 14
     - west end of the macro rows
   * - kept, after repair and a full reroute
     - 0.55 / 0.5 / 0.15
     - no
     - 5
     - channel and west end

Open
----

The kept run ends with 5 gcell edges one track over the reduced capacity, and
the router reports that each still has free tracks (GRT-9010). No edge is short
of tracks, and detailed routing finished with no violation. The cause is the
floorplan: a gap in the macro rows, or a wider margin east of them, would give
the traffic a way through.
