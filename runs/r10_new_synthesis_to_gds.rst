Run r10: the renamed netlist to GDS, with the ECO and the threshold swaps
=========================================================================

Run r10 is the whole flow from synthesis on the frozen RTL (7c29055) with
the synthesis script of commit d0371fd, which keeps every flop's RTL name,
and the flow of run r9 (commits 28a637a to 706ff5f), at 7 threads beside
run r9 up to detailed routing and at 14 threads after it.

Synthesis kept the cell count (85,121 against 85,140) and the state
machines in their RTL encoding. Sign-off's rtl check, run on this
synthesis through the floorplan stage, proved 11,681 of 11,745 registers,
the other 64 (array accumulators) resting on its random runs, where the
netlist of run r8 had 2,051 unproved.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
   * - 4_gplace
     - -1,340.3
     - -1,706,239
     - -17.3
     - -60.6
   * - 5_place
     - 5.9
     - 0
     - -17.0
     - 32.1
   * - 6_cts
     - -1.9
     - -1.9
     - 14.3
     - -1.9
   * - 7_1_groute
     - -17.2
     - -17.2
     - 10.0
     - 5.3
   * - 7_route
     - -78.6
     - -12,337.3
     - -0.5
     - -78.6

Global routing had no overflow. Detailed routing took 63 minutes at
7 threads and left no violations::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:09:02, elapsed time = 01:03:02, memory = 14492.88 (MB), peak = 15742.25 (MB)
   [INFO FLW-0001] 7_route: wns -78.6 ps, tns -12337.3 ps, hold -0.5 ps

Every unit but the z-buffer kept positive setup slack after routing. The
compare-select loop lost 84 ps between global and detailed routing, as it
lost 87 ps in run r8: its worst path now runs from ``c_select_low`` through
15 gates, several of them x1 cells sized on the global-route estimate, to a
bank's write data, with 184 ps of slew at an OA22x2 that drives 28.6 fF.

ECO, stopped
------------

The ECO stage (``ECO=1``) repaired setup in its own timing to a 30 ps
margin, inserted 138 hold buffers and rerouted 486 nets::

   final |       0 |     218 |        1 |      0 |    29 |    +0.0% |    7.367 |    -8820.4 |        0.0 |      1 | u_backend.u_weights.u_input_gate.u_icg/ENA
   [INFO FLW-0060] eco: 486 nets rerouted
   [INFO DRT-0199]   Number of violations = 4179.
   [INFO DRT-0199]   Number of violations = 795.

Detailed routing of the changes had run 40 minutes at 14 threads and was in
its third pass when it was stopped, because the threshold swaps alone had
by then met setup on the routed database (below). As on run r8, the router
needs many passes to settle a few hundred changed nets in a full die. The
ECO stays in the flow behind ``ECO=1``; the default now sends the routed
database straight to the swaps.

Threshold swaps on the routed database
--------------------------------------

With ``ECO=0`` the routed database went to the swap stage, which extracts
it in a session of its own and changes threshold flavours only::

   [INFO FLW-0001] 8_2_swap_before: wns -78.6 ps, tns -12337.3 ps, hold -0.5 ps
   [INFO FLW-0066] swap: 66 cells changed threshold flavour, 0 of them back for hold
   [INFO FLW-0001] 8_2_swap: wns -10.2 ps, tns -10.2 ps, hold -0.5 ps

Sign-off read that first final database as broken::

   FAIL  lvs          6 of 7 items passed, 565 s
           fail opens: 209 of 94555 nets open: rd_data[37] (u_ingest.u_zbuf.u_cstage._631_/A2 on M1 at 81.665 43.938 um does not reach u_backend.u_feature_window._640_/A), ...
   FAIL  parasitics   0 of 3 items passed, 714 s

The 209 nets were those of the 66 swapped cells. The swap session must run
the incremental router, since the resizer reports every swap to it (without
it the resizer stopped with a segmentation fault in
``GlobalRouter::addDirtyNet``), and the router drops the wires of each net
that it sees change. The final stage's fresh extraction (+1.3 ps) had timed
those nets with what was left of their wires. The swap stage now only
chooses the swaps and writes them to ``8_2_swaps.txt``, and a second session
applies them with ``swapMaster`` to the database alone, with no router
loaded. A plain swap keeps every wire (checked on ``_619_``, whose five nets
kept their lengths)::

   [INFO FLW-0068] swap: 66 threshold swaps applied
   [INFO FLW-0001] 9_final: wns -10.9 ps, tns -10.9 ps, hold -0.5 ps
   [INFO FLW-0040] loop: 276 registers, worst slack 1.1 ps

The swap session's own timing (-10.2 ps) and the final stage's now agree
within a picosecond.

Sign-off
--------

``signoff run signoff/algoma_rip.toml --record`` ran on this database in
one process (``-j 13``). The main lines::

   PASS  lvs          7 of 7 items passed, 589 s
   OPEN  electrical   7 of 13 items passed, 635 s
   PASS  parasitics   3 of 3 items passed, 638 s
   OPEN  slack        35 of 36 items passed, 642 s
   OPEN  clocks       14 of 16 items passed, 1342 s
   PASS  power        4 of 4 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  gatesim      24 of 24 items passed, 1758 s
   FAIL  ir           2 of 3 items passed, 1872 s
           fail pending/*: nothing fails under the pending row algoma_rip:ir: remove the row
   PASS  routing      6 of 6 items passed, 1942 s
   FAIL  rtl          7 of 8 items passed, 1995 s
           fail pending/*: nothing fails under the pending row algoma_rip:rtl: remove the row
   SIGNOFF FAIL algoma_rip (not signed off): 23 passed; failed: rtl, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The ir and rtl checks failed only because the
pending rows for them, written for run r8, no longer had anything under
them; the rows were removed. Static drop is 11.1 mV (1.59%) on VDD and
10.3 mV (1.47%) on VSS at 65.3 mW, fed at 384 and 256 points. The rtl check
proved every register, with 64 array accumulators resting on its random
runs. A second run of ``--only rtl,ir,slack,clocks,electrical`` with the
current pending list gave::

   PASS  rtl          7 of 7 items passed, 513 s
   OPEN  electrical   7 of 13 items passed, 584 s
   OPEN  slack        35 of 36 items passed, 586 s
   PASS  ir           2 of 2 items passed, 1035 s
   OPEN  clocks       14 of 16 items passed, 1092 s

Clock-pin slew at TT is 92.2 ps at three pins by ring bank 1's
``read_done``; the ECO's leaf-buffer upsizing was not run on this database.

The one setup miss is the enable of the weight memory's input clock gate::

   fail setup/func/SS: -0.010854 ns (at least 0), u_backend.u_sequencer.l1_column[0]$_SDFFE_PP0P_/QN to u_backend.u_weights.u_input_gate.u_icg/ENA; 1 of 24472 endpoints miss

Every cell of that path is SLVT already. It is the step start (the column
counter compare, the window and kNN ready terms), which launches at 342 ps
and must reach a clock gate whose clock arrives at 190 ps, before the
gate's 48 ps setup. It needs the step start registered, an RTL change after
the freeze, or the gate's clock taken later in the tree.

The slew misses at SS are 43 pins, 28 of them (the only ones at TT and FF)
the inputs on the single ``TIELOx1`` net that synthesis shares among all
constant bits (``hilomap -singleton``), 450 ps at the farthest of 29 loads.
The floorplan stage needs ``repair_tie_fanout``; the other 15 are signal
nets that only an ECO with new wires would buffer.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_loop.tcl``
     - PASS, 276 registers, 1,400 endpoint paths, worst +1.1 ps (bank 3's
       ``write_data_reg[58]``), every path into the compare-select
       registers +8.7 ps or more
   * - ``scripts/clock_report.tcl``
     - FAIL on insertion, 371.2 ps against 350; skew 34.7 ps over 1,305
       pairs, port registers within 5.3 ps, fab_clk insertion 95.6 ps
   * - ``scripts/cell_report.tcl``
     - PASS, SLVT 2.12% of 94,143 cells, starting utilisation 52.85%
   * - ``scripts/check_floorplan.tcl``
     - PASS
   * - ``scripts/scan_shift.sh --full``
     - PASS, 11,720 flops in chains of 1,660 (six), 1,659 and 101, whole
       netlist without fill cells, 776 s
   * - ``scripts/xcheck.sh``
     - PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r8 (sign-off)
     - Run r10 (sign-off)
   * - setup at SS, worst
     - -75.9 ps, 227 endpoints
     - -10.9 ps, 1 endpoint
   * - hold, worst
     - -1.4 ps (FF), -84 ps (shift)
     - met
   * - loop, worst path
     - -75.9 ps
     - +1.1 ps
   * - static IR drop, VDD and VSS
     - 6.14%, 5.11%
     - 1.59%, 1.47%
   * - rtl check, registers not proved
     - 2,051
     - 0 (64 accumulators on random runs)
   * - unbuffered input ports
     - 23
     - 0
   * - slew misses at SS
     - 58
     - 43
   * - clock insertion, skew
     - 445.3 ps, 91.5 ps
     - 371.2 ps, 34.7 ps

Not run: the ECO with new wires to its end on this database (stopped), and
a rebuild of the whole flow from a clean checkout in one ``make signoff``.
The stages of this run were started by hand from working trees, at
7 threads through detailed routing and 14 after it, with the flow files of
commit 706ff5f except that the early stages ran before ``setup.tcl`` gained
the scan-hold procedure, which they do not call. The eco stage was not run,
since with ``ECO=0`` it only passes the routed database on.
