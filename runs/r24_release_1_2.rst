Run r24: release 1.2 candidate, signed off
==========================================

Commit ea8109c, ``make -j3 signoff`` in a clean clone beside the locked
files, with an empty build folder and an empty home folder, at the
Makefile's defaults (``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``,
``SWAP=1``). No stage was started by hand. The run took 166 minutes from
14:40 UTC. Run r21 (commit 707948c, release 1.1) is the reference
throughout, and run r23 (commit 2c34302, the first candidate) is given
where it explains a change; its record (``r23_release_1_2.rst``) describes
the chains stitched on the tree, the hold margins from measurement and the
macros' lead, which this run keeps unchanged.

Sign-off gave ``SIGNOFF PASS algoma_rip: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, the lock check
included (48 locked files unchanged, no pending row off the locked list).
Of the project's checks, every one passed but the clock report, which
failed on the insertion delay alone: the latest ``core_clk`` register is
reached 352.0 ps after the pin at SS on the routed database, against the
target of 350 ps. The release criterion asks for every project check, so
commit ea8109c is not named release 1.2; release 1.1 stays the signed-off
release.

What changed against run r23
----------------------------

Commit ea8109c changes the tree stage and the clock report; commit
e054923, also first run here, restores the loop's global-routing margin
of 35 ps at its registers and 60 ps at their captures.

Run r23 failed sign-off's port skew on seven registers of the kNN output
buffer (``spare_data``), 62.0 ps after the mean arrival at SS against
46.9 ps. On run r23's tree-stage database (placement estimate, SS) the
port registers were all late, from +3.9 to +42.5 ps, and the latest sat
on leaves hung from ``clkbuf_4_13__f_core_clk_regs`` at x = 184 um and
``clkbuf_4_2__f_core_clk_regs`` at x = 41 um, 55 to 83 um from those
leaves. The tree builder assigns sinks to its branches by count and puts
the branch buffers at the points of its H-tree, so a branch buffer can
stand far from the leaves it drives; the stage from such a buffer to its
leaves took up to 86 ps.

- ``recentre_tree_buffers`` (``flow/clock_edits.tcl``, FLW-0085) moves
  each branch buffer above the leaves to the median of its pins (its
  loads and its driver) where the builder left it more than 10 um away,
  and out of the macros with a 2 um halo. In this run it moved 18
  buffers, by up to 75.1 um.
- ``rehome_far_registers`` (FLW-0086) moves registers still over 20 um
  from their leaf, once the leaves of the same parent net have taken what
  they could, to the nearest leaf below the same clock gate (or on the
  same clock's ungated tree) that stands at least 10 um nearer and holds
  at most 28 pins, its driver's included. In this run it moved 60 of 124 such registers.
- ``scripts/clock_report.tcl`` finds port registers across any logic, and
  behind ``scan_in`` and ``scan_out``, as sign-off's port budgets count
  them. The old search crossed buffers and inverters alone and did not
  find the ``spare_data`` registers behind ``px_tready``: on run r23's
  final database it gave 35.4 ps where the new one gives +67.8 ps
  (sign-off: 62.0 ps).

The probes on run r23's placement that chose these steps (r23b to r23e
in the runs table): with the branch buffers moved alone, the port
registers' latest fell to +27.0 ps, and six output-buffer registers 46 um
from their leaf beside the ``px_`` pins were left; a leaf buffer of their
own on the old leaf's parent net put them at +40.2 ps and the tree stage
at 843 hold cells, and was not taken; a first form of the rehoming took
two ``fab_clk`` registers onto ``core_clk`` leaves (WNS -1,407 ps), since
it did not tell the two ungated trees apart, and now keys each tree by its
clock port's net.

Tree stage
----------

Figures on the placement estimate at SS, by ``scripts/clock_report.tcl``
and the stage logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r23
     - Run r24
   * - sinks after the delay-buffer trim (FLW-0056)
     - 292.2 to 359.2 ps
     - 285.2 to 338.9 ps
   * - delay buffers taken off
     - 2
     - 6
   * - latest register after repair
     - 354.7 ps
     - 339.5 ps
   * - port registers against the mean
     - +3.9 to +42.5 ps
     - -4.2 to +23.0 ps
   * - setup, hold (flow)
     - +0.4, +8.0 ps
     - +10.0, +7.8 ps
   * - hold cells added by the stage's repair
     - 186
     - 54

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, run r21
     - Setup, run r24
     - Hold (flow), run r21
     - Hold (flow), run r24
     - Loop, run r21
     - Loop, run r24
   * - placement
     - +7.5 ps
     - +6.1 ps
     - not repaired
     - not repaired
     - +131.4 ps
     - +134.2 ps
   * - tree stage
     - +8.3 ps
     - +10.0 ps
     - +14.7 ps
     - +7.8 ps
     - +30.8 ps
     - +54.4 ps
   * - global routing
     - +4.9 ps
     - +5.3 ps
     - +10.1 ps
     - +8.4 ps
     - +67.9 ps
     - +71.8 ps
   * - detailed routing, before the ECO stage
     - -13.1 ps
     - -7.3 ps (TNS -45.0 ps)
     - +1.5 ps
     - +5.7 ps
     - +62.5 ps
     - +62.9 ps
   * - final (flow)
     - +26.3 ps
     - +23.3 ps
     - +6.7 ps
     - +6.5 ps
     - +62.6 ps
     - +64.5 ps
   * - sign-off, SS setup and FF hold
     - +26.3 ps
     - +29.7 ps
     - +6.7 ps
     - +10.4 ps
     -
     -

The loop figures are the worst of its 276 registers (``make check-loop``
on the route stage's and the final database for the last two rows). The
ECO stage resized 184 cells (36 up, 148 in threshold voltage), swapped
pins on 3, added 93 hold cells and no setup, slew or load buffer, upsized
one clock buffer with slow leaves, split wires at 61 pins and rerouted
325 nets, ending with no router violation. Run r21's ECO stage resized 67
cells, added 49 hold cells and rerouted 190 nets.

Sign-off
--------

Worst paths:

::

    func, SS, setup +29.7 ps: u_backend.u_requantizer.acc_1[2] to u_backend.u_requantizer.nibble_2[0][34]
    func, FF, hold +10.4 ps: u_backend.u_requantizer.g_entry[8].held_sums[45] to u_backend.u_requantizer.acc_1[13]
    func, SS, hold +30.1 ps: u_backend.multiply_part[0] to u_backend.u_array.g_column[1].u_column.activation_q[63] (SI)
    shift, SS, setup +588.4 ps: u_control.u_bridge_core.ack_rdata[29] to u_control.u_ahb.ahb_hrdata[29]
    shift, FF, hold +10.4 ps: as in func
    clocks, func, SS: port registers within 26.7 ps of the mean arrival (297.0 ps), spare_data[36] the latest, 0 of 232 over 46.9 ps
    clocks, TT: clock-pin slew 35.0 ps at most

The ``rtl`` check passed in 1,532 s with every register of the depth
window paired; its ``points.txt`` lists the 32 array accumulators that rest
on random cycles and ``p2_sum[4:0]``, which only the RTL has. Its ABC ran
at a conflict limit of 3,000, as in run r23, so a pass at the lower limit
is still not shown. ``gatesim``, ``mutants`` (29 of 30 and 18 of 20
control mutants caught), ``power``, ``ir`` (1.29% on VDD, 1.13% on VSS),
``drc`` and ``lvs`` passed.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report (``scripts/clock_report.tcl``, routed, SS)
     - FAIL on insertion: 352.0 ps against 350 ps; skew 44.4 ps (limit 50), port registers +28.3 ps at ``spare_data[36]`` (limit 30); fails on a late port register
   * - scan shift through every chain of the final netlist
     - pass: 11,362 flops on 8 chains (1,609 x 5, 1,608 x 2, 101), 455 s; fails on swapped links
   * - loop (``scripts/check_loop.tcl``)
     - pass: +62.9 ps on the route stage's database, +64.5 ps final, against 20 ps; fails on a bar of one period and on a multicycle path
   * - cells (``scripts/cell_report.tcl``)
     - pass: SLVT 2.78% of 79,404 cells, starting utilisation 52.93%
   * - floorplan, four-state reset simulation, views, view pins
     - pass

The insertion delay grew from 339.5 ps on the tree stage's estimate to
352.0 ps routed. The latest registers are in ``u_control.u_bridge_core``
(352.0 ps), ``u_ingest.u_zbuf`` (350.3 ps), ``u_backend.u_knn`` (349.9 ps)
and ``u_ingest.u_projection`` (348.1 ps). On the placement estimate of
probe r23c the register tree's root ``clkbuf_0_core_clk_regs``, at the
die's centre (x = 162 um), put out its edge 190 ps after the clock pin at
the left edge (x = 2 um), through three BUFx24 repeaters on the trunk. No
change for the insertion delay was made or tried in this run. After it,
probe r24a gave the 173 clock nets above the leaves twice the width and
spacing on M6 and M7 ahead of global routing, on this run's tree-stage
database; global routing was still removing overflow at its 45th of 50
extra iterations after 15 minutes and was stopped, so the rule's effect
on the insertion delay is not known.

Against run r21
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r23
     - Run r24
   * - hold cells in the final design (``scripts/hold_cells.py``)
     - 5,843, 595.8 um2
     - 1,331, 135.8 um2
     - 914, 93.3 um2
   * - of them on scan inputs, macro inputs, other inputs
     - 4,059, 642, 1,142
     - 7, 271, 1,053
     - 5, 221, 688
   * - hold cells at the tree stage, global routing, final
     - 5,775, 5,794, 5,843
     - 953, 1,046, 1,331
     - 814, 821, 914
   * - hold cells' own power at TT, workload
     - 0.208 mW
     - 0.165 mW
     - 0.141 mW
   * - cells, standard-cell area
     - 84,134, 11,466 um2
     - 79,817, 11,032 um2
     - 79,404, 10,989 um2
   * - routed wire length (sign-off)
     - 567,023 um
     - 561,848 um
     - 560,288 um
   * - power at TT, workload
     - 61.25 mW
     - 61.44 mW
     - 61.14 mW
   * - clock, sequential, combinational, macros
     - 6.21, 6.13, 4.30, 44.60 mW
     - 6.44, 6.13, 4.27, 44.60 mW
     - 6.16, 6.12, 4.25, 44.60 mW
   * - sign-off setup at SS, hold at FF (func and shift)
     - +26.3, +6.7 ps
     - +12.1, +0.9 ps
     - +29.7, +10.4 ps
   * - routed WNS before the ECO stage
     - -13.1 ps
     - -23.3 ps
     - -7.3 ps
   * - sign-off port skew at SS, mean arrival
     - 17.1 ps, 273.1 ps
     - 62.0 ps, 283.5 ps
     - 26.7 ps, 297.0 ps
   * - clock report: insertion, skew, port registers
     - 320.0, 30.7, 11.6 ps (old search)
     - 383.2, 66.1, 35.4 ps (old search)
     - 352.0, 44.4, 28.3 ps
   * - static IR drop on VDD
     - 1.31%
     - 1.44%
     - 1.29%
   * - SLVT share of cells
     - 2.36%
     - 2.88%
     - 2.78%

The logic without macros draws 16.53 mW against run r21's 16.65 mW. The
figures of run r21 and r23 for the port registers come from the clock
report's old search; the new one was run on run r23's final database only.
Run r24's hold cells, area and power were not split between the tree
changes and the loop margin.
