Run r15: the ECO stage with new wires on release 1.0's routed design
===================================================================

Run r15 is ``make signoff ECO=1`` at commit 27689ab (8 threads) in a copy
of run r14's clone and build folder. The stages up to detailed routing
kept run r14's databases, since their inputs had not changed; the ECO
stage (``flow/eco.tcl`` with the split-pin reroute of commit 52b560b) and
every stage after it ran again. It shows whether the ECO stage converges
on the release's routed design and what it leaves to the threshold swaps.
It is not a run from a clean checkout, and ``ECO=0`` stays the default.

ECO stage
---------

From run r14's routed database and its routing-stage SPEF (setup -60.8 ps,
hold +1.2 ps at the flow's corners), the stage removed no hold buffers (none
sat on a failing setup path), repaired five slew misses with 8 buffers,
repaired setup by resizing 163 cells (34 up, 129 in threshold), one
load-splitting buffer and 14 pin swaps, and hold with 51 delay cells. It
found 59 pins with a wire split on them at a gcell edge and gave 269 nets
new wires. The incremental detailed route left 1,900, 108, 9, 8, 6, 6 and 0
violations after its passes. The stage took about 30 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Loop (ps)
   * - 7_route, run r14
     - -60.8
     - +1.2
     - -60.8
   * - 8_eco
     - +16.5
     - +9.9
     - +16.5
   * - 8_2_swap, 9_final
     - +16.5
     - +9.9
     - +16.5

The swap stage then had nothing to do: no setup or hold miss and no pin
over 300 ps of slew at SS (0 drivers changed).

Sign-off
--------

``signoff run --record`` inside the same ``make`` gave
``SIGNOFF PASS algoma_rip: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14 (ECO=0)
     - Run r15 (ECO=1)
   * - setup at SS, func
     - +6.3 ps
     - +16.5 ps
   * - hold at FF, func and shift
     - +2.0 ps
     - +7.9 ps
   * - hold at SS and TT, func
     - +7.7 and +8.8 ps
     - +22.9 and +16.1 ps
   * - clock-pin slew at TT
     - 34.9 ps
     - 34.9 ps
   * - port registers against the mean arrival, SS
     - 38.9 ps
     - 38.9 ps (limit 46.9)
   * - worst slew at SS (limit 320 ps)
     - 299.6 ps
     - 279.5 ps
   * - static IR drop, VDD
     - 1.30%
     - 1.30%
   * - power at TT
     - 61.8 mW
     - 61.8 mW
   * - placed cells, cell area
     - 84,815, 11,525 um2
     - 84,875, 11,531 um2

Worst paths at sign-off::

   func, SS, setup +16.5 ps: u_ingest.u_zbuf.u_bank0.read_data[12] to u_ingest.u_zbuf.u_bank1.write_data_reg[50]
   func, FF, hold +7.9 ps: u_backend.u_knn.u_select.candidate_row[2] to u_backend.u_knn.u_select.distance_row[2]
   shift, FF, hold +7.9 ps: as in func
   func, SS, slew: u_backend.u_knn.u_depth._1074_/C at 279.5 ps against 320

The project's own checks
------------------------

The same ``make`` ran them on run r15's final database. All pass but the
clock report, whose tree is run r14's:

- floorplan and scan targets: pass;
- scan shift through every chain: pass, 8 chains (1,610 x 6, 1,609, 101),
  691 s; fails on swapped links;
- four-state reset simulation: pass;
- clock report: fail, insertion 398.5 ps against 350 (run r14: 398.6);
- cell report: pass, SLVT 3.00% of 84,875 cells;
- loop report: pass, 276 registers, 1,395 paths, worst +16.5 ps (paths out
  of the registers; paths into them +67.8 ps), no exception of either mode;
- views: pass; the bad cases fail.

Not run
-------

``runs/signoff.csv`` keeps run r14's figures, and ``ECO=1`` is not the
default: a ``make signoff`` from a clean checkout with ``ECO=1`` is still
to be run.
