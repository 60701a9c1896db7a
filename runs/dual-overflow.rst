Global-route overflow of the two-lane base
==========================================

The last global route of ``dual-pass-c``'s base revision ended with 8 gcell
edges one track over the adjusted capacity, all vertical, on Metal2 and
Metal4, and all with free tracks left (the router's own note). The nets over
each edge were listed from the congestion report and the routed database.

- Three edges lie in the 20 um slot between bank 3 and the window memory, just
  above the slot's south end (x 705 um, y 598 to 619 um). The slot is the only
  way north past bank 3, and it carries nets from channel S west to channel N
  west: the crossbar's write multiplexers, which the placer put in the row
  under bank 3 beside the ingest, driving the pin logic of banks 0 and 3, and
  lane 1 pipeline registers placed on both sides.
- Three edges lie under the window memory's south-east corner (x 828 to 857
  um, y 562 to 569 um). The window memory is 31 um taller than bank 3, and
  was centred on it, down to the next row, so it stood 18.9 um into channel S,
  with its halo 38.9 um.
  Channel S west, the bridge's registers in the bus-pin gap below and the
  window memory's own pins all turn north into the logic core at that corner.
- Two edges lie beside the parameter memory's west end (x 1,490 to 1,512 um,
  y 1,030 to 1,037 um). The parameter memory's pins face north, so its nets
  reach the logic core round its west end, and the mouth of the north-east gap
  between banks 1 and 2 stands right above that end. The gap held lane 0
  registers and buffers at the dead-end cap of 50% density, whose wires to the
  core take the same corner.

Two changes were made at these causes, first each alone and then together,
each a full flow to the routed layout at six threads from the head of the
time (``af1c797``).

- In the two-lane levels the window memory's south end is level with bank 3's
  south face, so it no longer stands into channel S. It stands 31.3 um into
  channel N instead, where the west banks' pins are on the other side of bank
  3's strip. The floorplan check still finds it beside bank 3.
- Global placement holds the north-east gap to 30% density in the two-lane
  levels, the north-west gap stays at 50%.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, dual base (edges)
     - setup at global route, func slow (ns)
     - utilization
     - picture
   * - ``dual-pass-c``
     -
     - 8
     - +1.105
     - 51.3%
     - ``dual-overflow-before.png``
   * - ``overflow-window``
     - window memory level with bank 3's south face
     - 1 (the window memory's new south-east corner)
     - +1.355
     - 51.0%
     - ``dual-overflow-window.png``
   * - ``overflow-gap``
     - north-east gap at 30%
     - 4 (the window memory's corners)
     - +1.646
     - 51.4%
     - ``dual-overflow-gap.png``
   * - ``overflow-both``
     - both
     - 0
     - +1.470
     - 51.5%
     - ``dual-overflow-after.png``

In ``overflow-both`` the dual mitigation revision also ends with no overflow
(+0.127 ns at global route, 54.7%). Its setup slack after the ECO round was
+0.344 ns, on the issue path from the scoreboard compare to the loop counters,
which the placer had spread from the logic core into channel S east, with
0.175 ns of clock skew against it. Both figures changed again with the clock
tree (runs/dual-clock-tree.rst). A trial region for the issue unit in the
middle of the logic core brought that path to +0.642 ns, but the global route
overflowed again (3 and 4 edges), so it was dropped.

The pictures are drawn by ``make congestion-picture`` over the same window
(x 560 to 1,800 um, y 420 to 1,300 um) from each run's routed DEF and
congestion report.

.. image:: dual-overflow-before.png
   :width: 600

.. image:: dual-overflow-after.png
   :width: 600

Not checked: the overflow of each trial was taken at one thread count (six)
and one placement. The figures of the release layouts are in the release
record.
