Run r25: release 1.2
====================

Commit a587a75, ``make -j3 signoff`` in a clean clone beside the locked
files, with an empty build folder and an empty home folder, at the
Makefile's defaults (``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``,
``SWAP=1``). No stage was started by hand. The run took 148 minutes from
18:52 UTC; probe r24b ran beside it for its first 60 minutes. Run r21
(commit 707948c, release 1.1) is the reference throughout, and run r24
(commit ea8109c, the second candidate, record ``r24_release_1_2.rst``) is
given where it explains a change.

Sign-off gave ``SIGNOFF PASS algoma_rip: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, the lock check
included. Every project check passed, the clock report with them: the
latest ``core_clk`` register is reached 332.1 ps after the pin at SS on
the routed database, against the plan's 350 ps. ``make signoff`` ended
with status 0. Commit a587a75 is therefore release 1.2.

What changed against run r24
----------------------------

Commit a587a75 changes the tree stage alone (``flow/clock_edits.tcl``,
``flow/cts.tcl``); every other stage's inputs are those of run r24, and
the placement came out identical (placement WNS +6.1 ps, the same scan
links as stitched at placement).

Run r24 failed the clock report on the insertion delay, 352.0 ps routed
against 350 ps (339.5 ps on the tree stage's estimate). On run r24's
tree-stage database its 25 latest leaves all hung from the two west
branches of the ungated register tree. The tree builder had put that
tree's root, ``clkbuf_0_core_clk_regs``, at the centre of its registers
(x = 162 um), 39 um east of the trunk's last delay buffer (x = 123 um),
while the trunk comes from the clock pin at the die's left edge and most
of the ungated registers lie west of the centre. The stage from the root
to the west branch buffer (x = 35 um) took 68 ps, and the west half
ended at 335 to 340 ps against 323 to 325 ps for the east half.

- ``place_register_root`` (``flow/clock_edits.tcl``, FLW-0087) moves the
  root and the buffer that feeds it alone along the line to the trunk's
  buffer above them, in 10 um steps, and keeps the place where the
  tree's latest register arrives earliest on the placement estimate. It
  runs after the port's buffer is placed and before the delay-buffer
  trim. In this run it tried 0, 10, 20, 30 and 38 um (338.9, 331.0,
  330.1, 333.4 and 336.7 ps) and kept 20 um.

Before the change, a probe script moved the root on run r24's tree-stage
database and timed each place on the placement estimate: 0, 20, 30, 40, 50, 60 and 80 um west gave the ungated
tree's latest register 339.5, 328.6, 332.0, 335.9, 345.9, 353.2 and
370.0 ps, the east half ending latest from 30 um on. The gated tree's
root, moved the same way, brought its latest register from 329.3 to
321.2 ps at 45 um but its earliest from 288.8 to 258.7 ps, and was not
taken. Probe r24b (runs table) ran commit a587a75's tree stage on run
r24's placement and routed it: 332.2 ps of insertion on the routed
database, against 352.0 ps in run r24.

Tree stage
----------

Figures on the placement estimate at SS, by ``scripts/clock_report.tcl``
and the stage logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
     - Run r25
   * - sinks after the delay-buffer trim (FLW-0056)
     - 285.2 to 338.9 ps
     - 288.8 to 330.1 ps
   * - delay buffers taken off
     - 6
     - 5
   * - latest register after repair
     - 339.5 ps
     - 333.3 ps
   * - ``pt_`` and ``px_`` registers against the mean
     - -4.2 to +23.0 ps
     - -4.1 to +16.7 ps
   * - setup, hold (flow)
     - +10.0, +7.8 ps
     - +9.8, +7.8 ps
   * - hold cells in the design after the stage (``scripts/hold_cells.py``)
     - 814
     - 781

The delay-buffer trim took ``delaybuf_10`` off where run r24 took
``delaybuf_11`` and ``delaybuf_8``: the two branches below them end at
the same latest register, and the trim takes the highest buffer with the
most sinks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, run r21
     - Setup, run r25
     - Hold (flow), run r21
     - Hold (flow), run r25
     - Loop, run r21
     - Loop, run r25
   * - placement
     - +7.5 ps
     - +6.1 ps
     - not repaired
     - not repaired
     - +131.4 ps
     - +134.2 ps
   * - tree stage
     - +8.3 ps
     - +9.8 ps
     - +14.7 ps
     - +7.8 ps
     - +30.8 ps
     - +63.3 ps
   * - global routing
     - +4.9 ps
     - +4.9 ps
     - +10.1 ps
     - +8.2 ps
     - +67.9 ps
     - +70.1 ps
   * - detailed routing, before the ECO stage
     - -13.1 ps
     - +10.6 ps (TNS 0)
     - +1.5 ps
     - +4.5 ps
     - +62.5 ps
     - +63.3 ps
   * - final (flow)
     - +26.3 ps
     - +29.1 ps
     - +6.7 ps
     - +5.3 ps
     - +62.6 ps
     - +63.4 ps
   * - sign-off, SS setup and FF hold
     - +26.3 ps
     - +29.1 ps
     - +6.7 ps
     - +5.9 ps
     -
     -

The loop figures are the worst of its 276 registers (``make check-loop``
on the route stage's and the final database for the last two rows). The
ECO stage resized 56 cells (18 up, 38 in threshold voltage), added one
setup buffer that splits a net's loads and 149 hold cells, and no slew or
load buffer; its hold repair stopped with RSZ-0064 short of its 10 ps
margin on some endpoints. It split wires at 64 pins and rerouted 409
nets, ending with no router violation. Run r24's ECO stage resized 184
cells and added 93 hold cells; run r21's resized 67 and added 49.

Hold margins
------------

The recipe of ``make hold-correlation``, run on this run's databases after
the run (FF, endpoints under 30 ps, or 40 ps for global routing; reference
minus estimate):

- the placement estimate on the route stage's database against its
  extraction: mean
  -0.1 ps, 5th percentile -1.6 ps (shift links -1.4 ps, macro inputs
  -0.3 ps, others -3.2 ps);
- global routing's estimate against the routed extraction: mean -0.7 ps,
  5th percentile -2.4 ps (shift -1.8, macro -5.2, others -3.4 ps);
- the route stage's extraction against the final one: 5th percentile 0.0
  ps, worst -5.7 ps.

The margins of 8 ps at the tree stage and global routing and 10 ps at the
ECO stage are unchanged from run r24. Sign-off's hold at FF is +5.9 ps in
both modes, against the target of +5 ps and run r24's +10.4 ps. The worst
path is one inverter from ``u_backend.operand_first`` to
``u_backend.multiply_first``: the launch register hangs from
``clkbuf_2_2_0_core_clk_regs`` and the capture register from
``clkbuf_2_3_0_core_clk_regs``, and at FF the capture clock arrives
207.9 ps after the pin against the launch clock's 178.1 ps (OpenSTA on
the final database and SPEF, fast corner alone, +5.3 ps). Why the ECO
stage's hold repair left this endpoint under its margin was not traced.

Sign-off
--------

Worst paths:

::

    func, SS, setup +29.1 ps: u_control.u_bridge_core.access_address[0] to u_control.u_registers.cfg_quant[598]
    func, FF, hold +5.9 ps: u_backend.operand_first to u_backend.multiply_first
    func, SS, hold +29.7 ps: as at FF
    shift, SS, setup +565.1 ps: u_control.u_bridge_core.ack_rdata[29] to u_control.u_ahb.ahb_hrdata[29]
    shift, FF, hold +5.9 ps: as in func
    clocks, func, SS: port registers within 23.3 ps of the mean arrival (283.9 ps), spare_data[36] the latest, 0 of 232 over 46.9 ps
    clocks, TT: clock-pin slew 32.5 ps at most
    electrical, SS: slew 261.2 ps at most (u_control.u_ahb._156_/A1), against 320 ps

The ``rtl`` check passed in 1,580 s: 11,339 of 11,371 registers' next
states proved, with every register of the depth window paired; its
``points.txt`` lists the 32 array accumulators ``total_q`` that rest on
random cycles and ``p2_sum[4:0]``, which only the RTL has. Its ABC ran at a
conflict limit of 3,000, as in runs r23 and r24, so a pass at the lower
limit is still not shown. ``gatesim`` (12 tests on the synthesised and the
final netlist), ``mutants`` (29 of 30 and 18 of 20 control mutants
caught), ``power``, ``ir`` (1.29% on VDD, 1.13% on VSS), ``drc`` and
``lvs`` passed.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report (``scripts/clock_report.tcl``, routed, SS)
     - pass: insertion 332.1 ps against 350 ps, skew 37.6 ps (limit 50), port registers +24.8 ps at ``spare_data[36]`` (limit 30); fails on a late port register
   * - scan shift through every chain of the final netlist
     - pass: 11,362 flops on 8 chains (1,609 x 5, 1,608 x 2, 101), 460 s; fails on swapped links
   * - loop (``scripts/check_loop.tcl``)
     - pass: +63.3 ps on the route stage's database, +63.4 ps final, against 20 ps; fails on a bar of one period and on a multicycle path
   * - cells (``scripts/cell_report.tcl``)
     - pass: SLVT 2.91% of 79,426 cells (4.57% of their area), starting utilisation 52.93%; fails on an SLVT back end
   * - floorplan, four-state reset simulation
     - pass
   * - views, view pins
     - pass: slow, typical and fast Liberty within 2 ps of STA; fail on a changed setup value in each view and on moved pins

The latest registers on the routed database are in
``u_control.u_bridge_core`` (332.1 ps), ``u_ingest.u_zbuf`` (331.5 ps)
and ``u_backend.u_knn`` (331.0 ps); the gated and ungated trees now end
within a few picoseconds of each other.

Against run r21
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r24
     - Run r25
   * - hold cells in the final design (``scripts/hold_cells.py``)
     - 5,843, 595.8 um2
     - 914, 93.3 um2
     - 951, 97.1 um2
   * - of them on scan inputs, macro inputs, other inputs
     - 4,059, 642, 1,142
     - 5, 221, 688
     - 2, 232, 717
   * - hold cells at the tree stage, global routing, final
     - 5,775, 5,794, 5,843
     - 814, 821, 914
     - 781, 802, 951
   * - hold cells' own power at TT, workload
     - 0.208 mW
     - 0.141 mW
     - 0.141 mW
   * - cells, standard-cell area
     - 84,134, 11,466 um2
     - 79,404, 10,989 um2
     - 79,433, 10,992 um2
   * - routed wire length (sign-off)
     - 567,023 um
     - 560,288 um
     - 560,374 um
   * - power at TT, workload
     - 61.25 mW
     - 61.14 mW
     - 61.15 mW
   * - clock, sequential, combinational, macros
     - 6.21, 6.13, 4.30, 44.60 mW
     - 6.16, 6.12, 4.25, 44.60 mW
     - 6.17, 6.12, 4.26, 44.60 mW
   * - sign-off setup at SS, hold at FF (func and shift)
     - +26.3, +6.7 ps
     - +29.7, +10.4 ps
     - +29.1, +5.9 ps
   * - routed WNS before the ECO stage
     - -13.1 ps
     - -7.3 ps
     - +10.6 ps
   * - sign-off port skew at SS, mean arrival
     - 17.1 ps, 273.1 ps
     - 26.7 ps, 297.0 ps
     - 23.3 ps, 283.9 ps
   * - clock report: insertion, skew, port registers
     - 320.0, 30.7, 11.6 ps (old search)
     - 352.0, 44.4, 28.3 ps
     - 332.1, 37.6, 24.8 ps
   * - macros' lead over the registers that launch into them at SS; least setup into a macro
     - none (clocked with their registers)
     - 48 to 111 ps; 283.1 ps
     - 37 to 93 ps; 345.6 ps
   * - static IR drop on VDD
     - 1.31%
     - 1.29%
     - 1.29%
   * - SLVT share of cells
     - 2.36%
     - 2.78%
     - 2.91%

The macros' lead is the clock pin's arrival against the mean of the
registers that launch into it, from the clock section of
``scripts/macro_paths.tcl`` on each run's final database. The logic
without macros draws 16.55 mW against run r21's 16.65 mW. Run r21's
figures for the port registers come from the clock report's old search.
