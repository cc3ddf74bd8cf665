Run r14: release 1.0, one make signoff to SIGNOFF PASS
======================================================

Run r14 is ``make signoff`` at commit 8670937 in a fresh clone with an
empty build folder, at the Makefile's 8 threads, with no stage started by
hand. It took 2 h 28 min (8,897 s) to the end of sign-off's own run and the
project's checks, and exited with an error only because the clock report
failed. Commit 8670937 is release 1.0.

Against run r12 the flow changes in two places, both in commit 146f89f:
the clock tree set-up of the tree stage and a slew rule in the threshold
swaps. Commit 8670937 adds the ``make workload`` target and its cases,
which no stage reads, so run r13 (``make signoff`` at 146f89f in its own
clone) was stopped during placement once run r14 had started. Both gave
the same figures as far as r13 went (global placement -1,132.7 ps, as in
run r12).

Clock-pin slew
--------------

Run r12 had five clock pins over sign-off's 60 ps at TT, the worst 71.1 ps
at ``u_control.u_registers.access_rdata[1]``. They sat on one leaf
(``clknet_leaf_95_core_clk_regs``, a BUFx16f with 24 registers) whose
registers lay between x = 126 and 208 um. The tree builder fills a cluster
to its size before it keeps it within its diameter, so a few registers far
from the rest join it. The tree stage now keeps clusters to 20 um, moves
each register left more than 20 um from its leaf to the nearest sibling
leaf within reach (123 registers moved, 88 with none in reach), puts the
41 clock gates in ICGx2 SLVT, and feeds each macro's clock from a buffer
of its own beside the nearest registers' leaf.

Tried first on run r12's placed database, tree and global route only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r12 set-up
     - New set-up
   * - worst clock-pin slew at SS, global-route estimate
     - 80.7 ps
     - 43.0 ps
   * - insertion at SS, placement estimate (latest register)
     - 370.7 ps
     - 368.6 ps
   * - spread of arrivals at SS, placement estimate
     - 121.3 ps
     - 71.5 ps
   * - setup, hold, loop after the tree
     - -5.5, +14.8, -4.1 ps
     - -6.4, +14.1, -6.4 ps
   * - setup, hold, loop after global routing
     - +5.1, +10.2, +5.8 ps
     - +5.1, +10.1, +8.1 ps

Sign-off's ``equiv`` passed on that global-routed database with the ICGx2
gates. It had first refused the netlist, since a new buffer and its net
shared the name ``macro_clock_branch_0``; the net names now differ.

Signal slew
-----------

Run r12's one slew miss was ``u_control.u_bridge_core._98_/B`` at 327.2 ps
against 320, an INVx1 driving 100 um of wire (24.4 fF). Global routing
estimated it under the repair's 10% margin. The swap stage now gives the
driver of any pin over 300 ps at SS an SLVT cell of the same footprint,
which keeps every wire, and undoes it if hold then fails. On run r12's
routed database it changed three inverters and took that pin to 284.9 ps,
with setup and hold unchanged after a fresh extraction (+6.7 and +1.0 ps).
In run r14 one driver changed (311.6 to 269.9 ps at
``u_backend.u_feature_window._819_/A``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
   * - 4_gplace
     - -1,132.7
     - -1,374,272
     - -15.1
     - -0.8
   * - 5_place
     - 6.6
     - 0
     - -14.9
     - 55.6
   * - 6_cts
     - -6.4
     - -17.1
     - 14.1
     - -6.4
   * - 7_1_groute
     - 5.1
     - 0
     - 10.1
     - 8.1
   * - 7_route
     - -60.8
     - -3,506
     - 1.2
     - -60.8
   * - 8_2_swap, 9_final
     - 6.3
     - 0
     - 1.2
     - 8.0

Detailed routing took 39 minutes and ended with no violations (21,628,
3,076, 2,023, 96, 1, 1 and 0 after its passes). The compare-select loop
again lost about 69 ps from global to detailed routing, and the threshold
swaps (74 cells to SLVT) closed it, as in run r12.

Sign-off
--------

``signoff run --record`` inside ``make signoff`` gave ``SIGNOFF PASS``: 27
checks passed, and lock, frozen, antenna, rebuilt, levels, faults and
record were not applicable (the clone has no lock to compare, and record
wrote ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r12
     - Run r14
   * - setup at SS, func
     - +6.6 ps
     - +6.3 ps
   * - hold at FF, func and shift
     - +5.4 ps
     - +2.0 ps
   * - clock-pin slew at TT
     - 71.1 ps at 5 pins
     - 34.9 ps, none over 60
   * - worst slew at SS (limit 320 ps)
     - 327.2 ps
     - 299.6 ps
   * - port registers against the mean arrival, SS
     - 30.4 ps
     - 38.9 ps (limit 46.9)
   * - mean clock arrival at SS, TT, FF
     - 321.8, 255.2, 221.2 ps
     - 331.8, 266.5, 233.9 ps
   * - static IR drop, VDD and VSS
     - 1.30%, 1.13%
     - 1.30%, 1.13%
   * - power at TT, workload run
     - 61.4 mW
     - 61.8 mW
   * - placed cells, cell area
     - 84,409, 11,455 um2
     - 84,815, 11,525 um2

Worst paths at sign-off::

   func, SS, setup +6.3 ps: u_control.u_bridge_core.access_address[0] to u_control.u_registers.u_gate_quant.u_icg/ENA
   func, FF, hold +2.0 ps: u_backend.u_knn.u_labels.g_column[4].labels[11][0] to u_backend.u_knn.u_output.u_buffer.spare_data[8]/SI
   shift, SS, setup +669.1 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
   shift, FF, hold +2.0 ps: as in func
   func, SS, slew 299.6 ps: u_backend.u_knn.u_select._125_/A

Clock insertion
---------------

The project's clock report fails on insertion, the only check of the run
that fails. Skew and the port registers pass::

   core_clk   11282     11    312.8    354.9    398.6     85.8   7-10
   FAIL core_clk_insertion: insertion delay 398.6 ps, limit 350.0 ps
   PASS skew: largest 49.4 ps over 1326 pairs, limit 50.0 ps
   PASS port_registers: 80 registers, worst +16.1 ps at u_backend.u_knn.u_output.u_buffer.out_data[36]$_DFFE_PP_/CLK, limit 30.0 ps

The new set-up took 2 ps off the insertion at the tree, and routing
added more than that back. The latest register (``u_ingest.u_zbuf.u_cstage.result_data[16]``)
is on the ungated tree, which the builder delays by three delay buffers
(67 ps) behind the port's first buffer so that it matches the gated
branches. On the placement estimate that tree ended at 368.6 ps, while the
latest gated register (kNN label columns) ended at 347.4 ps and the gated
branches with no delay buffer at about 326 ps, so the balance overshoots
by one buffer or more. The port itself costs 52 ps, since the SDC's BUFx4
driver sees 85 um of wire to the first buffer. Routing then added 30 ps to
the latest register against 13 ps in run r12.

A trim of the delay buffers was tried on run r12's placement: a delay
buffer was removed while every register below it still arrived later than
the mean less 25 ps. It removed four buffers ahead of 40 to 138 registers
each, moved the mean by 0.4 ps, left the latest register where it was and
took the loop to -20.9 ps after the tree, so it was not kept.

After run r14, a second trim was tried on its placement: the delay buffers
ahead of the ungated tree were removed one at a time while its latest
register stayed within 10 ps of the latest gated one. One buffer (22.8 ps)
went. The tree was taken through detailed routing (6 threads) and read with
the routing stage's SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - Ungated tree trimmed
   * - insertion at SS, placement estimate
     - 368.6 ps
     - 348.6 ps
   * - insertion at SS, routed
     - 398.6 ps
     - 378.0 ps
   * - skew, routed
     - 49.4 ps
     - 36.1 ps
   * - setup and loop after detailed routing
     - -60.8 ps
     - -91.4 ps
   * - hold after detailed routing
     - +1.2 ps
     - -1.3 ps

The compare-select registers are on the ungated tree, and their later
clock had been giving the loop about 30 ps, so the trim moves the miss from
insertion to the loop. It was not followed by the swaps or sign-off and is
not in the flow. None of the four attempts on insertion (the SLVT set-up
of run r6, this set-up and the two trims) brought it under 350 ps.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - pass
   * - scan shift through every chain
     - pass, 8 chains (1,610 x 6, 1,609, 101), 659 s; fails on swapped links
   * - four-state reset simulation
     - pass
   * - clock report
     - fail: insertion 398.6 ps against 350; skew 49.4 ps and port registers 16.1 ps pass
   * - cell report
     - pass: SLVT 2.96% of 84,815 cells, starting utilisation 52.85%; fails on an SLVT back end
   * - loop report
     - pass: 276 registers, 1,395 paths, worst +8.0 ps, no exception of either mode; fails on a bar of one period and on a multicycle path
   * - views against STA and the GDS
     - pass: slow and fast Liberty within 0.9 ps of STA, 244 LEF pins match the GDS and the floorplan; fails on a changed setup value and moved pins

Not run or unchecked
--------------------

The ECO stage with new wires stayed off (``ECO=0``). Hold at FF is met by
2.0 ps, and the skew between registers that share a path is 49.4 ps
against the plan's 50. The TT Liberty view is not compared with STA. The
loop still depends on the threshold swaps after routing.
