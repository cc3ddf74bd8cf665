Run r20: one make signoff with the clock's own trees resized
=============================================================

Commit 5be617a, ``make -j3 signoff`` in a clean clone with an empty build
folder and an empty home folder, at the Makefile's defaults
(``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``, ``SWAP=1``). No stage
was started by hand.

Where run r17's insertion delay came from
-----------------------------------------

Run r17 missed the plan's insertion target (354.8 ps against 350 ps at
SS). Its tree stage database, its global-routing database and its final
database with SPEF were read with the flow's own timing set-up, sink by
sink, grouped by clock path:

- On the tree stage's placement estimate the ungated register tree ended
  latest (351.2 ps): seven leaf buffers at x = 94 to 118 um hang on the
  last-level buffer ``clkbuf_4_13__f_core_clk_regs`` at x = 182 um, 80 um
  away, and reach 125 to 135 ps of slew at their inputs. Routed, that
  branch ended under 336 ps, and the register tree's latest routed
  register sat under ``clkbuf_4_6__f_core_clk_regs`` (345.2 ps), a
  last-level buffer that drives 16 leaves.
- Routed, the latest registers were all on the west half of the tree to
  the clock gates, behind ``delaybuf_15``: the feature window's next-word
  gate behind ``delaybuf_11`` (354.8 ps), the scalar registers' gate
  behind ``delaybuf_11`` and ``delaybuf_10`` (348.3 ps) and the kNN's label
  columns behind ``delaybuf_14`` (348.1 ps). The global-routing estimate of
  the same branch gave 353.4 ps, within 1.4 ps of the routed figure.
- The tree builder pads the register tree with a chain of three delay
  buffers (``delaybuf_16`` to ``delaybuf_18``, about 75 ps) and the tree to the
  gates with 16 more, to balance the gated branches, which pass through
  the gate and two levels more. The trim of ``flow/clock_edits.tcl`` took
  one buffer off in run r17; it kept ``delaybuf_11`` and ``delaybuf_14``
  because without them their branches would have ended more than its
  5 ps tolerance before the latest register behind no delay buffer
  (329.0 ps).

Attempts on run r17's placement
-------------------------------

Each is the tree stage of the named change run from run r17's placed
database (byte for byte the placement of runs r14, r16, r17 and this run)
at 8 threads (the derate probes at 4), read on the placement estimate, and where stated through
global or detailed routing by hand. None of these probes is a run of the
flow; their figures name the probe. The repeater and leaf probes ran with
the trim already letting a branch end before the latest free register
(the first half of commit 8e80673).

.. list-table::
   :header-rows: 1

   * - Change
     - Sinks on the tree stage's estimate
     - Further result
     - Kept
   * - none (run r17's tree stage)
     - 300.0 to 351.2 ps
     - routed 354.8 ps (run r17)
     - 
   * - a repeater at the centre of each group of leaves over 40 um from
       their driver, on every level
     - 310.0 to 401.6 ps
     - repeaters on the upper levels delay whole branches
     - no
   * - the same on the last level only (6 repeaters)
     - 299.1 to 381.3 ps
     - the repeater waits on the same long wire (53 ps from the last-level
       buffer to the repeater's output); ``delaybuf_17`` then stayed
     - no
   * - far leaves moved to the nearest last-level buffer of their tree, or
       to a copy of it at their centre: over 40 um, then over 30 um with
       copies of their own driver too and a trim bounded by the tree's
       spread
     - 300.0 to 365.0 ps, and 300.0 to 370.1 ps
     - copies load the level above, and leaves left alone on a buffer
       come early, so the register tree's spread grew
     - no
   * - the builder's ``-delay_buffer_derate`` at 0.0, 0.5 and 0.75
     - 300.0 to 351.2 ps each time
     - 19 delay buffers inserted each time; no effect on this tree
     - no
   * - trim: a branch may end before the latest free register, and of
       buffers in line the highest comes off (commit 8e80673)
     - 300.0 to 351.2 ps; ``delaybuf_14`` and ``delaybuf_11`` off, the
       gates' west half 336.3 ps
     - global routing 347.9 ps, detailed routing 353.7 ps (the register
       tree, ``clkbuf_4_6__f_core_clk_regs``), skew 42.3 ps
     - yes
   * - every buffer above the leaves in BUFx24
     - 310.6 to 362.1 ps
     - 
     - no
   * - every tree's BUFx24 above the leaves in BUFx16f (97 buffers)
     - 291.8 to 342.4 ps
     - global routing: register tree 332.3 ps, but ``delaybuf_14`` stayed
       and the label columns ended at 347.3 ps
     - no
   * - core_clk's own two trees only (21 buffers, commit 2899ae4)
     - 292.2 to 362.4 ps
     - ``delaybuf_17`` kept: without it the register tree's earliest
       register would come 0.5 ps before the tree's earliest
     - yes
   * - the trim's bound on the earliest register takes the same 5 ps
       tolerance (commit 5be617a)
     - 291.6 to 343.5 ps; ``delaybuf_16``, ``delaybuf_14``,
       ``delaybuf_11``, ``delaybuf_9`` and ``delaybuf_3`` off
     - global routing: latest 335.4 ps (the kNN depth window's gate),
       setup +5.1 ps, hold +10.2 ps
     - yes

A BUFx24 above the leaves is slower than a BUFx16f on these nets: its
input load slows the stage before it by more than its drive gains. The
gated trees keep the builder's sizes, since with them resized some gated
branches came out early and held ``delaybuf_14`` in place.

A clean run of commit 8e80673 (run r18) was started and stopped during
detailed routing once the probe of the same commit showed 353.7 ps after
routing; a clean run of commit 2899ae4 (run r19) was stopped at its tree
stage once the probe showed ``delaybuf_17`` kept. Neither has a record
beyond this paragraph.

Run r20 stage by stage
----------------------

The placed database came out byte for byte as run r17's. Figures are the
flow's, at its corners, as each stage's log prints them:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
     - Notes
   * - 5_place
     - 6.6
     - 0
     - -14.9
     - 55.6
     - as runs r14, r16 and r17
   * - 6_cts
     - -1.4
     - -1.4
     - 14.1
     - -1.4
     - 21 buffers resized, 5 delay buffers off, sinks 291.6 to 343.5 ps on
       the estimate; 2,943 hold buffers (run r17: 2,569)
   * - 7_1_groute
     - 5.1
     - 0
     - 10.2
     - 5.5
     - no overflow; 50 hold buffers
   * - 7_route
     - -79.5
     - -7,042.2
     - 4.5
     - -79.5
     - no router violations, 45 minutes; clock report on its SPEF:
       insertion 331.8 ps, skew 31.2 ps, port registers 14.6 ps
   * - 8_eco
     - 15.5
     - 0
     - 10.0
     - 
     - about 27 minutes, below
   * - 9_final
     - 15.5
     - 0
     - 10.0
     - 
     - no threshold swap needed

The tree stage's hold repair at FF needed 2,943 buffers, against 2,569 in
run r17, with the ungated tree now ending earlier against the gated
registers. Global routing had no overflow and detailed routing left no
violation after 45 minutes. The loop lost 85 ps between global and
detailed routing (+5.5 to -79.5 ps; run r17: +8.2 to -66.6 ps).

The ECO stage found 9 slew misses on routed nets and mended them with 13
buffers, resized 177 cells (47 up, 130 in threshold), split one load,
swapped pins on 10 cells and added 33 hold buffers; 70 pins had a wire
split on them at a gcell edge, 282 nets got new wires, and the incremental
detailed route left 1,877, 138, 19, 1, 1 and 0 violations after its six
passes. The setup repair logged ``makeBufferedNet failed`` warnings for a
few drivers in the z-buffer's compare stage and the feature window, and
went on with other moves.

The clock report by hand on the final database and the ECO stage's SPEF,
before sign-off's own run of it::

   core_clk   11282     11    276.3    309.7    332.2     56.0   8-10
   PASS core_clk_insertion: insertion delay 332.2 ps, limit 350.0 ps
   PASS skew: largest 31.2 ps over 1300 pairs, limit 50.0 ps
   PASS port_registers: 80 registers, worst -14.6 ps at u_backend.u_knn.u_output.u_buffer.out_data[4]$_DFFE_PP_/CLK, limit 30.0 ps

The latest register is in the kNN (332.2 ps). By unit, the latest
arrivals after it are the z-buffer's 331.0 ps, the projection's and the
argmax's 329.7 ps, the sequencer's 328.9 ps and the configuration
registers' 328.5 ps; the feature window, latest in run r17 at 354.8 ps,
ends at 324.7 ps.


Sign-off
--------

``signoff run signoff/algoma_rip.toml --record`` inside the run gave
``SIGNOFF PASS algoma_rip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14 (release 1.0)
     - Run r17
     - Run r20
   * - setup at SS, func
     - +6.3 ps
     - +11.9 ps
     - +15.5 ps
   * - hold at FF, func and shift
     - +2.0 ps
     - +9.7 ps
     - +9.8 ps
   * - hold at SS and TT, func
     - +7.7 and +8.8 ps
     - +28.3 and +17.6 ps
     - +26.7 and +17.5 ps
   * - setup at SS, shift
     - +669.1 ps
     - +668.8 ps
     - +668.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 34.9 ps
     - 36.4 ps
     - 34.1 ps
   * - port registers against the mean arrival, SS, func (limit 46.9 ps)
     - 38.9 ps
     - 22.7 ps
     - 20.6 ps
   * - mean ``core_clk`` arrival at SS and FF
     - 331.8 and 233.9 ps
     - 298.7 and 212.5 ps
     - 288.4 and 204.2 ps
   * - worst slew at SS (limit 320 ps)
     - 299.6 ps
     - 289.9 ps
     - 283.4 ps
   * - static IR drop, VDD and VSS
     - 1.30% and 1.13%
     - 1.30% and 1.13%
     - 1.30% and 1.13%
   * - power at TT
     - 61.8 mW
     - 61.6 mW
     - 61.4 mW
   * - placed cells, cell area
     - 84,815, 11,525 um2
     - 84,633, 11,506 um2
     - 84,714, 11,509 um2

Worst paths at sign-off (``build/signoff/algoma_rip/timing/``)::

   func, SS, setup +15.5 ps: u_ingest.u_zbuf.u_cstage.c_select_low[5] to u_ingest.u_zbuf.u_bank2.u_gate_write.u_icg
   func, SS, hold +26.7 ps: u_backend.u_knn.u_output.u_buffer.spare_data[9] to u_backend.u_knn.u_labels.g_column[1].labels[11][0]
   func, FF, hold +9.8 ps: u_backend.u_knn.u_labels.g_column[7].labels[38][1] to u_backend.u_knn.u_labels.g_column[6].labels[35][2]
   shift, SS, setup +668.6 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
   shift, FF, hold +9.8 ps: as in func
   func, SS, slew 283.4 ps: u_backend.u_knn.u_depth._848_/A

The project's own checks
------------------------

Run by the same ``make signoff`` after sign-off, three at a time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``scripts/scan_shift.sh --full``)
     - pass: 11,370 flops on 8 chains (1,610 x 6, 1,609, 101), 560 s; fails on swapped links
   * - four-state reset simulation (``scripts/xcheck.sh``)
     - pass
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - pass
   * - clock report (``scripts/clock_report.tcl``)
     - pass: insertion 332.2 ps against 350, skew 31.2 ps, port registers 14.6 ps; fails on a late port register
   * - cell report (``scripts/cell_report.tcl``)
     - pass: SLVT 2.78% of 84,714 cells, starting utilisation 52.85%; fails on an SLVT back end
   * - loop report (``scripts/check_loop.tcl``)
     - pass: 276 registers, 1,395 paths, worst +15.5 ps, no exception of either mode; fails on a bar of one period and on a multicycle path
   * - views (``scripts/check_views.tcl``, ``scripts/check_view_pins.py``)
     - pass: slow and fast Liberty within 0.9 ps of STA, 244 LEF pins match the GDS and the floorplan; fails on a changed setup value and moved pins

The whole ``make -j3 signoff`` took 167 minutes at 8 threads (from
17:18 UTC), with the probes of the same commit beside it for its first
17 minutes.

Not run or unchecked
--------------------

- The insertion delay has 17.8 ps of margin in this run; on run r17's
  placement a single routed net moved a branch by 5 to 9 ps from one
  routing to the next, so the margin is judged from one routing only.
- The trim's bound on a branch's earliest register now lets it come
  5 ps before the tree's earliest; the skew is judged after routing by the
  clock report's 500 worst setup and 500 worst hold paths, not on every
  pair of registers.
- The tree stage's sizing (``size_tree_buffers``) and the scan-input delay
  cells of the global-routing and ECO stages both log as FLW-0064.
- The header comment of ``flow/clock_edits.tcl`` lists the port buffer,
  the trim and the gates' roots but not the sizing; the sizing's own
  comment gives it. It is left as run, so that the tree stage's inputs
  stay those of commit 5be617a.
- The ECO stage still buffers 9 routed nets for slew, where the closure
  plan asks that no routed net need new buffers, and the loop is closed
  only by the ECO stage.
- No region holds the kNN or the configuration registers.
