Run r21: release 1.1
====================

Commit 707948c, ``make -j3 signoff`` in a clean clone with an empty build
folder and an empty home folder, at the Makefile's defaults
(``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``, ``SWAP=1``), with the locked
limits of the two-column outline. No stage was started by hand. Run r20
(commit 5be617a) is the reference throughout.

The estimate against the extraction
-----------------------------------

Run r20's routed database and SPEF were read by ``make correlation``
(``scripts/rc_correlation.py``, ``scripts/slack_correlation.tcl`` and
``scripts/slack_compare.py``). Each net's extracted R and C was fitted
against its routed length per layer, with a via term for R, over the
48,740 signal nets and 857 clock nets longer than 1 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal C, extracted / platform value
     - Signal R, extracted / platform value
     - Clock C
     - Clock R
   * - M2
     - 0.169 / 0.185 fF/um (0.92)
     - 30.7 / 46.2 ohm/um (0.66)
     - 0.95
     - 0.70
   * - M3
     - 0.163 / 0.154 (1.06)
     - 31.6 / 36.3 (0.87)
     - 1.00
     - 0.91
   * - M4
     - 0.188 / 0.189 (0.99)
     - 17.9 / 20.3 (0.88)
     - 0.94
     - 0.89
   * - M5
     - 0.175 / 0.172 (1.02)
     - 17.7 / 19.3 (0.92)
     - 0.93
     - 0.91
   * - M6
     - 0.177 / 0.176 (1.01)
     - 11.4 / 11.9 (0.96)
     - 0.97
     - 0.97
   * - M7
     - 0.210 / 0.147 (1.43)
     - 10.4 / 12.5 (0.83)
     - 0.88
     - 0.62

Over the whole block the estimate's capacitance per micron was right
(signal nets 1.005, clock nets 0.963), and the global routes were longer
than the routed wires (0.82 for signal nets), so that the global-routing
estimate of a net's capacitance was on average 9% high. The error sat on
the critical nets. The 200 worst routed endpoints were 74.0 ps worse
routed than on the global-routing estimate (sd 9.9 ps, 1 within 20 ps),
almost all of them the four z-buffer banks' write registers behind the
compare-select loop. Signal nets in the z-buffer's region extracted at
1.11 times the platform's values, and the worst path's nets, 10 to 58 um
long, at 1.13 to 1.39 times their global-routing estimate, mostly coupling.

The flow's set-up now takes the fitted signal values for M2 to M7 at every
stage, and placement and the tree stage estimate signal wires at their
length-weighted mean (24.3 ohm/um, 0.174 fF/um, in place of M3's values at
the tree stage). Clock wires keep M5's value. Three estimates were tried
against run r20's routing:

.. list-table::
   :header-rows: 1

   * - Estimate of run r20's global routes
     - WNS on the estimate
     - 200 worst, routed minus estimate
     - 1,000 worst
   * - platform values
     - +5.1 ps
     - -74.0 ps mean, sd 9.9, 1 within 20 ps
     - -35.1 ps
   * - fitted layers (the flow's set-up now)
     - -15.0 ps
     - -58.9 ps mean, sd 8.4, 0 within 20 ps
     - -33.3 ps
   * - every layer's capacitance 1.2 times the platform value
     - -69.2 ps
     - -7.9 ps mean, sd 10.7, 181 within 20 ps
     - +24.6 ps
   * - 1.22 times
     - -76.7 ps
     - -1.2 ps mean, sd 10.9, 189 within 20 ps
     - +30.6 ps

A scale of 1.2 centres the 200 worst endpoints but makes the other 800 of
the worst 1,000 about 25 ps pessimistic (the input skid buffer 69 ps), so
repair would then work on paths that are not short. That scale was not
taken. The local excess is treated where it arises, in the loop's region
(next section).

In run r21 the same comparison gave the 200 worst routed endpoints 5.7 ps
worse routed than on the global-routing estimate on average (sd 16.6 ps,
-43.0 to +24.2 ps), 130 of them within 20 ps, and routed WNS before the ECO
stage -13.1 ps (run r20: -79.5 ps). Of the 200, 137 are configuration
registers, -14.7 ps on average and -43.0 ps at worst, and 45 are the input
skid buffer, 16.4 ps better routed. Against the new set-up the routed signal
nets extracted at 0.94 to 1.01 of the estimate per micron on M2 to M6 and
0.86 on M7 (``make correlation`` on run r21's build). The target of all 200
within 20 ps is missed and listed in ``tb/pending``; the WNS target is met.

The compare-select loop
-----------------------

Run r12's three fixes are now in the flow:

- a placement blockage over the loop's region while the global placer
  runs (``flow/gplace.tcl``), taken off before the loop cells move in, so
  that the region holds only the loop;
- a ``BUFx4f`` beside each of the 64 select gates, driving the merged
  word's four bank masks, so that the gate drives only its loop register
  and the buffer (``flow/place.tcl``, 64 buffers);
- at global routing, 35 ps of extra setup uncertainty at the 276 loop
  registers' clocks and 60 ps at the 334 registers and gates that capture
  from them, during setup repair only (``flow/loop.tcl``).

In run r21 the loop was +131.4 ps at placement, +30.8 ps after the tree
stage, +67.9 ps at global routing and +62.5 ps after detailed routing,
before the ECO stage and the threshold swaps (run r20: +55.6, -1.4, +5.5 and
-79.5 ps). It lost 5.4 ps between global and detailed routing, where run
r20's lost 85.0 ps. ``make check-loop`` now holds every loop path positive on
the route stage's own extraction and at least 20 ps in the final design.

Slew after routing
------------------

Run r20's ECO stage buffered nine routed nets for slew, all ordinary
signal nets behind weak drivers, 84 to 124 um long:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Fan-out
     - Routed (global) um
     - Slew, estimate to routed
   * - ``_53816_``
     - SDFHx1 QN
     - 3
     - 83.5 (86.6)
     - 224 to 292 ps
   * - ``u_backend.l1_address[7]``
     - INVx1
     - 1
     - 91.6 (92.3)
     - 212 to 289 ps
   * - ``u_backend.l1_address[4]``
     - INVx1
     - 1
     - 107.1 (112.3)
     - 266 to 296 ps
   * - ``u_backend.l1_address[5]``
     - INVx1
     - 1
     - 109.0 (113.4)
     - 257 to 296 ps
   * - ``u_control.access_rdata[23]``
     - INVx1
     - 1
     - 123.9 (126.0)
     - 268 to 299 ps
   * - ``u_control.access_rdata[29]``
     - INVx1
     - 1
     - 118.8 (121.4)
     - 277 to 317 ps
   * - ``cfg_class_count[3]``
     - INVx1
     - 4
     - 94.0 (98.6)
     - 263 to 302 ps
   * - ``cfg_knn_cutoff[0]``
     - INVx1
     - 1
     - 101.9 (102.0)
     - 259 to 292 ps
   * - ``rd_data[208]`` (z-buffer bank 3)
     - INVx1
     - 3
     - 103.2 (107.7)
     - 264 to 301 ps

Their global routes were within 5% of the routed length, and no net class
was skipped. Their slew on the global-routing estimate was under the
repair's target (288 ps, 10% margin), and their extracted capacitance was
1.10 to 1.34 times the estimate, 42 to 82% of it coupling, so that they
routed at 1.11 to 1.36 times the estimated slew. The global-routing stage
now repairs slew to 35% under the limit. In the probe of this commit on
run r20's placement that repaired 190 nets (209 buffers, 91 resized cells,
0.2% of the area).

In run r21 the ECO stage's slew and load repair found nothing to do on the
route stage's extraction (0 buffers, 0 resized cells). Sign-off's
``electrical`` check run on the route stage's database alone (``signoff run
--only slack,electrical``, the configuration's database path pointed at
``7_route.odb``) passed, 13 of 13 items; its ``slack`` check failed, with
setup at -13.1 ps at SS and hold at +4.5 ps.

The tree's hold buffers
-----------------------

The hold buffers are counted here as instances named ``hold*`` in each
stage's database. The resizer's line RSZ-0032 of the tree stage gave 2,943
for run r20, but its tree-stage database holds 6,383 (6,380 ``HB4xp67``),
and its final design 6,466 (660 um2, 5.7% of the cell area). Run r16's
tree, given as 54 before, held 6,390.

Run r20's tree stage was run again up to setup repair and its 6,374
endpoints under the 15 ps hold margin at FF were grouped, each of run
r20's hold buffers matched to its endpoint:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Median slack
     - Units
   * - scan input, launch and capture under different clock gates, 0 to 15 ps
     - 2,117
     - 7.9 ps
     - kNN label columns 1,392, requantiser 358
   * - scan input, same branch, 0 to 15 ps
     - 1,251
     - 12.8 ps
     - z-buffer, kNN, control
   * - macro data inputs
     - 826
     - -34.8 ps
     - z-buffer banks, weights, tiles
   * - scan input, across gated and ungated trees, below 0
     - 832
     - -10.5 and -7.7 ps
     - kNN, control, windows
   * - scan input, between gates or in one branch, below 0
     - 457
     - -4.2 and -8.2 ps
     - requantiser, control
   * - scan input, across gated and ungated trees, 0 to 15 ps
     - 410
     - 4.7 to 6.9 ps
     -
   * - functional register inputs
     - 479
     - 0.0 ps
     - input skid buffer, kNN

About 80% of the hold cells pad shift links and 15% pad macro inputs. A
shift link is a flip-flop's clock to QN (29 to 35 ps at FF) against the
hold time, 8 ps of uncertainty, the 15 ps margin and the 5% derate on the
clock paths below their common point. Links between two leaves of one
leaf buffer had a median slack of 14.8 ps (61 links), within one branch
12.4 ps (1,317) and across branches 4.9 ps (3,689). The macros' typical
view asks for 50 ps of hold at every corner, against about 50 ps of data
path. The tree's own skew is a small part of it: with every pair's FF
arrival difference set to zero, 5,997 of the 6,374 endpoints would still
be under the margin.

Two tree changes were run on run r20's placement at 4 threads. With run
r16's tree, none of the three came near the target of 500:

.. list-table::
   :header-rows: 1

   * - Change
     - Hold cells
     - Sinks on the estimate
     - Stage result
   * - none (run r20)
     - 6,383
     - 291.6 to 343.5 ps
     - WNS -1.4 ps, hold +14.1 ps
   * - every gate's root taken out (run r16, on run r14's placement)
     - 6,390
     - 
     - skew 50.6 ps routed
   * - macro clock buffers on the leaf's input net, with no branch copy
     - 6,209
     - 279.4 to 364.9 ps
     - WNS -11.7 ps, hold -2.7 ps
   * - tree buffers a sixth of the core's width apart
     - 6,471
     - 291.1 to 355.3 ps
     - WNS -6.7 ps, hold +14.3 ps

The count stays open. The shift links would need chains stitched by clock
leaf after the tree is built, and a hold margin of about 10 ps on them;
the macro inputs would need about 60 ps of useful skew at FF, which the
skew target does not allow, or a fast view of the macros.

Run r21's tree stage, on its own placement, held 5,775 hold cells, global
routing added 19 and the ECO stage 49, for 5,843 in the final design
(596 um2) against run r20's 6,466 (660 um2), 623 fewer. The target of 500
is missed and listed in ``tb/pending``.

The kNN as one group
--------------------

The kNN (17,952 cells) was placed as one group in a 63 um strip between
the ring banks and the ``px_`` pins, at 4 threads from run r20's grid
database. A fenced region stopped the placer (GPL-0301, the fixed area in
the strip counted against it), so the kNN cells were packed into the
strip in the order of their first places, held, and the rest placed again
with the strip blocked (``-skip_initial_place``). On the placed databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - As placed now
     - kNN in the strip
   * - WNS, hold at placement
     - +6.6, -14.9 ps
     - +6.3, -15.6 ps
   * - loop at placement
     - +55.6 ps
     - +59.7 ps
   * - kNN nets, half-perimeter
     - 115,672 um
     - 141,777 um
   * - configuration register nets
     - 80,006 um
     - 115,993 um
   * - all nets
     - 466,849 um
     - 573,660 um
   * - kNN power (SS, inputs at 0.1)
     - 13.54 mW
     - 14.98 mW
   * - kNN's worst paths
     - ``px_tready`` to the output buffer, +35.9 ps
     - ``centre_seq[0]`` to the depth window, +46.1 ps

The split placement is the wirelength placer's own answer: the depth
window and select sit beside the banks that feed them and the label
window beside the configuration registers and the requantiser that it
shares nets with. With the kNN in the strip the configuration registers
moved above the ring banks by themselves and their wire grew 45%. Without
the blockage in the second pass the strip filled to 70%, and at a density
of 0.55 the figures did not improve. The change costs 23% of the wire and
11% of the kNN's power for no slack, so the flow keeps the present
placement and the item stays open.

Views and power
---------------

``make check-views`` now compares the typical view too. On run r20's views
the six figures of the TT view were within 0.9 ps of STA at TT (``pt_tvalid``
setup 2.10 and 8.82 ps, ``px_tvalid`` 521.49 and 514.53 ps at 10 fF,
insertion 200.1 to 257.9 ps). ``doc/integration.rst`` gives the input edge
that the views assume and the power by group with its macro part.

Run r21 stage by stage
----------------------

The placed database is that of the probe of the same flow on run r20's
grid database, and so were the tree stage and global routing. Figures are
the flow's, at its corners, as each stage's log prints them; the hold cells
are counted by instance in each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
     - Hold cells
     - Notes
   * - 5_place
     - 7.5 (r20: 6.6)
     - 0
     - -16.4
     - 131.4 (55.6)
     - 
     - 64 bank buffers (FLW-0081)
   * - 6_cts
     - 8.3 (-1.4)
     - 0
     - 14.7
     - 30.8 (-1.4)
     - 5,775 (6,383)
     - 2 delay buffers off, sinks 259.0 to 326.9 ps on the estimate
   * - 7_1_groute
     - 4.9 (5.1)
     - 0
     - 10.1
     - 67.9 (5.5)
     - 5,794 (6,433)
     - no overflow, 715,120 um (735,879); 190 nets repaired for slew
   * - 7_route
     - -13.1 (-79.5)
     - -71.8 (-7,042.2)
     - 1.5
     - 62.5 (-79.5)
     - 
     - no router violations, 566,981 um (585,569)
   * - 9_final
     - 26.3 (15.5)
     - 0
     - 5.5
     - 62.6
     - 5,843 (6,466)
     - no threshold swap needed

The tree stage's sizing now logs FLW-0075 and the ECO stage's count of
rerouted nets FLW-0076, so that no message number serves two lines.

On the global-routing estimate the clock report by hand gave insertion
321.1 ps, skew 31.9 ps and port registers 17.0 ps, and on the final design
320.0, 30.7 and 11.6 ps.

The ECO stage's slew and load repair found nothing, its setup repair
resized 67 cells (12 up, 55 in threshold) and swapped pins on one, its hold
repair added 45 buffers, 59 pins had a wire split at a gcell edge, 190 nets
got new wires, and the incremental detailed route left 583, 22, 1, 1 and 0
violations after its five passes.

Sign-off
--------

``signoff run signoff/algoma_rip.toml --record`` inside run r21 gave
``SIGNOFF PASS algoma_rip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14 (release 1.0)
     - Run r20
     - Run r21 (release 1.1)
   * - setup at SS, func
     - +6.3 ps
     - +15.5 ps
     - +26.3 ps
   * - hold at FF, func and shift
     - +2.0 ps
     - +9.8 ps
     - +6.7 ps
   * - hold at SS and TT, func
     - +7.7 and +8.8 ps
     - +26.7 and +17.5 ps
     - +28.2 and +16.5 ps
   * - setup at SS, shift
     - +669.1 ps
     - +668.6 ps
     - +657.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 34.9 ps
     - 34.1 ps
     - 39.1 ps
   * - port registers against the mean arrival, SS, func (limit 46.9 ps)
     - 38.9 ps
     - 20.6 ps
     - 17.1 ps
   * - mean ``core_clk`` arrival at SS and FF
     - 331.8 and 233.9 ps
     - 288.4 and 204.2 ps
     - 273.1 and 196.8 ps
   * - worst slew at SS (limit 320 ps)
     - 299.6 ps
     - 283.4 ps
     - 250.5 ps
   * - static IR drop, VDD and VSS
     - 1.30% and 1.13%
     - 1.30% and 1.13%
     - 1.31% and 1.13%
   * - power at TT
     - 61.8 mW
     - 61.4 mW
     - 61.2 mW
   * - placed cells, cell area
     - 84,815, 11,525 um2
     - 84,714, 11,509 um2
     - 84,134, 11,466 um2

Worst paths at sign-off (``build/signoff/algoma_rip/timing/``)::

   func, SS, setup +26.3 ps: u_ingest.u_ring.limit[12] to u_ingest.u_skid.out_data[29]
   func, SS, hold +28.2 ps: u_backend.u_window_a.return_column[0][1] to u_backend.u_knn.u_labels.g_column[4].labels[63][3]
   func, FF, hold +6.7 ps: u_backend.u_window_a.pixel[59] to u_backend.u_window_a.g_column[2].rows[2][49]
   shift, SS, setup +657.8 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
   shift, FF, hold +6.7 ps: as in func
   func, SS, slew 250.5 ps: u_control.u_ahb._134_/A1

The worst hold path is a scan link. The ECO stage's hold repair ended at
+10.1 ps on the route stage's extraction; the final extraction, after the
stage's 190 rerouted nets, gave 6.7 ps. That is under the +10 ps that the
hold-cell item asks, and is listed with it.

The project's own checks
------------------------

Run r21's own checks all passed but the loop check. Its recipe (commit
707948c) read the route stage's database against the shift-mode exception
record of the final one, which names the database it was read from, and
failed with ``FAIL loop: no shift-mode exception check of this database``;
the final design's loop check did not run. Commit 3f4fbca gives each
database its own shift-mode session.

Run r21b is commit 3f4fbca in a copy of run r21's clone with run r21's
build folder. ``make -n signoff`` there ran sign-off itself (the target's
recipe calls make, which a dry run executes) but printed the project
checks without running them; ``make final views`` then ran no stage, and
``make -k`` with the project checks ran them. Sign-off gave the same
verdict, ``SIGNOFF PASS algoma_rip: 27 passed``, with every figure equal to
run r21's, and wrote ``runs/signoff.csv``. ``make final views`` wrote the
seven views again, their rules following file dates, and ran no stage.

The project's checks in run r21b, three at a time, 10 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``scripts/scan_shift.sh --full``)
     - pass: 11,370 flops on 8 chains (1,610 x 6, 1,609, 101), 526 s; fails on swapped links
   * - four-state reset simulation (``scripts/xcheck.sh``)
     - pass
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - pass
   * - clock report (``scripts/clock_report.tcl``)
     - pass: insertion 320.0 ps against 350, skew 30.7 ps, port registers 11.6 ps; fails on a late port register
   * - cell report (``scripts/cell_report.tcl``)
     - pass: SLVT 2.36% of 84,134 cells, starting utilisation 52.85%; fails on an SLVT back end
   * - loop report (``scripts/check_loop.tcl``)
     - pass: 276 registers, 1,395 paths, +62.5 ps on the route stage's database against 0 ps and +62.6 ps in the final design against 20 ps, no exception of either mode; fails on a bar of one period and on a multicycle path
   * - views (``scripts/check_views.tcl``, ``scripts/check_view_pins.py``)
     - pass: slow, typical and fast Liberty within 1.1 ps of STA, 244 LEF pins match the GDS and the floorplan; fails on a changed setup value in each view and on moved pins

In run r21 the same checks passed with the same figures, the loop check
apart (scan shift 659 s).

Not run or unchecked
--------------------

- A clean ``make signoff`` of commit 3f4fbca was not run; its stages'
  inputs are those of commit 707948c, whose clean run is run r21.
- Release 1.0 (``make signoff CLOCK_EDITS=0 ECO=0`` on commit 8670937) was
  not built again.
- The loop margin at global routing (35 and 60 ps) was not varied; the loop
  lost 5.4 ps from global to detailed routing in this run.
- The kNN region and the tree changes for the hold cells ran only to
  placement and to the tree stage, at 4 threads, from run r20's databases.
- The cause of the configuration registers' remaining gap between the
  global-routing estimate and the extraction was not isolated.
