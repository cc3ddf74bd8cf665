Run r9: new power grid, port buffers and the ECO on a routed database
=====================================================================

Run r9 took the synthesised netlist of run r8 (RTL 7c29055) through the
flow again with the changes that the sign-off run of r8 asked for: the
dense M8 and M9 mesh with macro M5 pairs, a buffer behind every data port,
leaf clusters of 24 sinks within 35 um, resizable scan flops, and the
constraint changes for the reset ports. It ran at 8 threads beside run r10,
so its times are longer than those of r8. The ECO stage was tried first on
the routed database of r8, in a copy of its folder.

Power grid
----------

The flow's own PSM analysis (OpenROAD ``analyze_power_grid`` at the slow
corner with 20% activity, the layer resistances that sign-off uses, and
the feed points as the supply pins) was run on two databases. On the
clock-tree database of r8 with the old grid and one point a bump it read
43.0 mV (6.1%), the same as sign-off's 43 mV on the routed r8. On the
placed database of r9 with the new grid and the points under each pad::

   Total power      : 6.79e-02 W
   Average IR drop  : 1.31e-03 V
   Worstcase IR drop: 1.65e-02 V

The worst point (2.4%) is the clock gate of tile window B, whose 576
registers hang on it directly before the tree is built. Most of the block
reads 0.2%. This is an estimate on placement, not the sign-off figure.

ECO on the routed database of r8
--------------------------------

The ECO stage had not run before. Its first run stopped in the resizer's
buffer removal::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental router, once started, cannot join a routed net to a pin
that a removed buffer moved. The late hold buffers now go, with their
nets' wires, before the router starts. The second run repaired setup from
-75.9 ps to -11.5 ps in its own timing, inserted 110 hold buffers and
rerouted 535 nets. Detailed routing converged to no violations, slowly,
since it ran at low priority beside two other runs::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:33:57, elapsed time = 01:05:48, memory = 16652.83 (MB), peak = 17768.00 (MB)
   [INFO FLW-0001] 8_eco: wns -11.5 ps, tns -11.5 ps, hold 10.1 ps

A fresh session on the saved database read it differently::

   [INFO FLW-0001] 9_final: wns -54.4 ps, tns -5573.5 ps, hold -6.2 ps

The ECO's session timed the changed nets with wire loads (EST-0027) and
kept stale parasitics for the nets it had merged, so its own figures were
40 ps optimistic. The ECO now estimates changed nets by placement, and the
final stage reports the result in a session of its own. A new stage
extracts the ECO's result in its own session and then swaps threshold
flavours alone, which changes no pin or wire, undoing a swap that leaves a
hold miss::

   [INFO FLW-0066] swap: 109 cells changed threshold flavour, 1 of them back for hold
   [INFO FLW-0001] 8_2_swap: wns -40.5 ps, tns -1371.5 ps, hold -6.2 ps

The remaining hold miss is a scan link (``read_data[61]`` to
``write_data_reg[61]/SI``). Hold repair leaves such links (RSZ-0064),
because the resizer will not buffer a flop output that also drives a long
functional path, so short scan links now get a delay cell each.

Run r9 itself
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
   * - 5_place
     - 7.3
     - 0
     - -15.0
     - 7.6
   * - 6_cts
     - -53.2
     - -5,590.4
     - 9.7
     - -42.5
   * - 7_1_groute
     - -81.3
     - -543.9
     - -13.6
     - -21.7
   * - 7_route
     - -102.4
     - -8,942.8
     - -13.9
     - -102.4

Global routing had no overflow and detailed routing no violations
(90 minutes). The finer leaf clusters left 37 clock pins over 45 ps on the
tree estimate, where r8 had 53, but they moved the loop's capture further
ahead of its launch (-42.5 ps at the tree against -0.8 ps in r8). The
worst paths at the tree start at a bank's read data and end at another
bank's write data, whose gated clock arrives 62 ps before the read clock.
Hold at global route failed at two scan links that repair left.

Run r9 was not taken further: run r10, with the new synthesis, reached the
same stage an hour later with better figures. Not run on r9: the ECO, sign-off
and the project's own checks.
