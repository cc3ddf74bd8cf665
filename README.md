# Algoma-RIP

Algoma-RIP is the range-image projection and segmentation slice of an
automotive lidar SoC. It takes the point stream of one 64-beam lidar on a
64-bit AXI4-Stream, projects each point into a 64-row image, keeps the
nearest return of each pixel in a z-buffer ring of 16 columns, labels every
pixel with a small INT8 network (three 3x3 layers and a class layer on a
two-column array), refines the label by a kNN vote over a 5x5 window, and
sends depth and labels per pixel on a second AXI4-Stream. An AHB-Lite
subordinate on the fabric clock holds the configuration, status and
weights. The block is hardened flat in ASAP7 at 937.5 ps (1.067 GHz) as the
level `algoma_rip`, with seven SRAM macros.

![Routed layout of run r20](doc/routed.png)

Routed layout of run r20 (340.20 x 85.05 um), drawn from its final DEF by
`scripts/routed_picture.py`, cells coloured by unit.

Run r20 is `make signoff` at commit 5be617a in a clean clone, with an
empty build folder and the Makefile's defaults (`CLOCK_EDITS=1`, `ECO=1`),
and no stage started by hand. Sign-off gave `SIGNOFF PASS` for
`algoma_rip` (27 checks): setup +15.5 ps at SS and hold +9.8 ps at FF in
both modes, clock-pin slew, slew and load within their limits, the static
IR drop 1.30% on VDD and 1.13% on VSS, and routing, DRC and LVS clean.
Every project check passes, the clock report with it: the latest register
is reached 332.2 ps after the clock pin at SS, against the plan's 350 ps,
with 31.2 ps of skew between registers that share a path and port
registers within 14.6 ps of the mean arrival (record in
`runs/r20_clean_make_signoff.rst`, figures in `runs/signoff.csv`).

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | +15.5 ps (sign-off, func) | r20, 5be617a |
| hold at FF, routed | slack >= 0 | +9.8 ps in `func` and `shift` (sign-off) | r20, 5be617a |
| forwarding loop, every path positive at SS, routed | no exception | +15.5 ps worst over 276 registers (`scripts/check_loop.tcl`) | r20, 5be617a |
| placed setup at SS | within 5% of the period | +6.6 ps | r20, 5be617a |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, r20; `make workload` |
| column time | at most 26,000 cycles | 8,192 | bench `test=workload`, r20; `make workload` |
| size | planned 75,723 cells at synthesis (specification, Planned size) | 75,716 at synthesis, 84,714 placed and routed | r20 |
| outline | 4:1 at 53% starting utilisation | 340.20 x 85.05 um at 52.8%, frozen | r20, 6ca99aa |
| SLVT share | at most 25% of cells | 2.78% of 84,714 cells (`scripts/cell_report.tcl`) | r20 |
| clock insertion at SS | under 350 ps | 332.2 ps to the latest register (`scripts/clock_report.tcl`); sign-off's mean arrival 288.4 ps. Run r17: 354.8 ps; run r14: 398.6 ps | r20, 5be617a |
| skew between registers that share a path | under 50 ps | 31.2 ps (`scripts/clock_report.tcl`) | r20, 5be617a |
| port registers against the mean arrival | within 30 ps | 14.6 ps (clock report); 20.6 ps in sign-off against its 46.9 | r20 |
| clock-pin slew | 60 ps at TT | 34.1 ps | r20 |
| slew | 320 ps at SS | 283.4 ps | r20 |
| routing, DRC, LVS | clean | no router violations, sign-off drc and lvs pass; the kit has no antenna rules | r20 |
| static IR drop | at most 2% per rail | 1.30% on VDD, 1.13% on VSS, at 61.4 mW | r20 |
| coverage | 90% of lines and branches | 100% and 100% | r20 |
| mutants | 26 of 30, 14 of 20 | 96.7% of all, 90% of control; three survivors, none seen at the ports | r20 |

## Sign-off run

`make signoff` of run r20 ran `signoff run signoff/algoma_rip.toml --record`
and then the project's own checks on the final database. Its verdict was
`SIGNOFF PASS algoma_rip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and `runs/signoff.csv` holds its figures.
The run took 167 minutes at 8 threads, with `make -j3`.

| Check | Result |
|---|---|
| design, bench, coverage, mutants, gatesim, goals | pass (1000 cycles per kpoint, 8,192 column cycles) |
| size, structure, equiv, crossings, rtl | pass; every register proved |
| placement, macros, grid, routing, power | pass (61.4 mW) |
| ir | pass: 1.30% on VDD, 1.13% on VSS |
| drc, lvs | pass (the kit has no LVS deck; sign-off traces metal to the cells' pins) |
| corners, parasitics, sdc, constrained, exceptions | pass |
| slack | setup and hold pass at every corner in both modes |
| clocks | pass: clock-pin slew 34.1 ps at TT, port registers 20.6 ps from the mean at SS |
| electrical | pass: worst slew 283.4 ps at SS |
| antenna, frozen, rebuilt, levels, faults | not applicable (no antenna rules in the kit, nothing frozen or rebuilt, no hardened block, no fault list) |
| lock, record | not applicable (the clone had no lock to compare; record wrote its figures) |

Worst paths at sign-off:

    func, SS, setup +15.5 ps: u_ingest.u_zbuf.u_cstage.c_select_low[5] to u_ingest.u_zbuf.u_bank2.u_gate_write.u_icg
    func, SS, hold +26.7 ps: u_backend.u_knn.u_output.u_buffer.spare_data[9] to u_backend.u_knn.u_labels.g_column[1].labels[11][0]
    func, FF, hold +9.8 ps: u_backend.u_knn.u_labels.g_column[7].labels[38][1] to u_backend.u_knn.u_labels.g_column[6].labels[35][2]
    shift, SS, setup +668.6 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
    shift, FF, hold +9.8 ps: as in func
    func, SS, slew 283.4 ps: u_backend.u_knn.u_depth._848_/A

The project's own checks in the same `make signoff`:

| Check | Result |
|---|---|
| scan shift through every chain of the final netlist (`scripts/scan_shift.sh --full`) | pass: 11,370 flops on 8 chains (1,610 x 6, 1,609, 101), 560 s; fails on swapped links |
| four-state reset simulation (`scripts/xcheck.sh`) | pass |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | pass |
| clock report (`scripts/clock_report.tcl`) | pass: insertion 332.2 ps against 350, skew 31.2 ps, port registers 14.6 ps; fails on a late port register |
| cell report (`scripts/cell_report.tcl`) | pass: SLVT 2.78% of 84,714 cells, starting utilisation 52.85%; fails on an SLVT back end |
| loop report (`scripts/check_loop.tcl`) | pass: 276 registers, 1,395 paths, worst +15.5 ps, no exception of either mode; fails on a bar of one period and on a multicycle path |
| views (`scripts/check_views.tcl`, `scripts/check_view_pins.py`) | pass: slow and fast Liberty within 0.9 ps of STA, 244 LEF pins match the GDS and the floorplan; fails on a changed setup value and moved pins |

## Status

Closed: the specification and interface, the reference model and its
cases, the two-column RTL (frozen at 6ca99aa) with every item of the review
of the two-column change tested (`doc/design_review.rst`), the
self-checking testbench (twelve runs, with assertions on the requantiser's
buffer, the tile ports, the label window and the step start), coverage,
the mutant runs, the four-state reset simulation, the sustained workload
(`make workload`), the constraints for `func` and `shift`, the eight scan
chains, routing with no router violations, setup and hold in both modes at
every corner, clock-pin slew and signal slew, the loop report, the static
IR drop, the clock insertion delay, clock skew and port registers, the
SLVT share and starting utilisation, the hand-off views, the ECO stage
(six routing passes to no violations in run r20), and every check of sign-off (`SIGNOFF PASS`, run
r20 from a clean clone). Nothing is pending.

The clock insertion delay, open since release 1.0 (398.6 ps in run r14,
354.8 ps in run r17), is met in run r20 at 332.2 ps. The clock edits in the
flow (`flow/clock_edits.tcl`) buffer the port, size the buffers of
`core_clk`'s own two trees (to the clock gates and to the ungated
registers) above their leaves as BUFx16f, take off the delay buffers that
the tree builder adds where their branch ends late, and keep each clock
gate's root buffer unless its branch ends after the ungated tree; the
upper tree nets route on M6 and M7. The attempts that did not work (a
repeater on long leaf nets, moving leaves between branches, the builder's
delay-buffer derate, BUFx24 everywhere) are in the run record
(`runs/r20_clean_make_signoff.rst`).

Known weaknesses, found by reading the design, by the mutant runs and by
the runs, not yet addressed:

- three mutants survive and no bench run can catch them, since none changes
  anything at the ports. Each was traced cycle by cycle and simulated
  against the unmutated RTL with the port values compared every cycle over
  24 runs: a ring bank's write enable leaving reset at 1 writes zeros to
  word 0 before the clear that follows every core reset rewrites the whole
  bank, and nothing reads the bank before that; `l3_end` stuck at 0 lets
  layer 3 work on steps after a run has ended, whose results every later
  run rewrites before use; an idle bank's read enable stuck at 1 changes
  read data only in cycles that no reader samples;
- the compare-select loop loses about 75 to 85 ps between global and
  detailed routing (+5.5 to -79.5 ps in run r20, +8.2 to -66.6 ps in run
  r17; 58 ps in run r12, 85 ps in runs r8 and r10) and is closed by the ECO
  stage after routing (+15.5 ps in run r20). The cause is an overfull loop region and the merged word driven
  across both bank channels by one gate; the fixes are tried at placement
  and global routing but not yet in the flow (run r12's record);
- the ECO stage buffers a few routed nets for slew (9 nets, 13 buffers in run r20;
  8 nets, 13 buffers in run r17), where the plan asks that repair before
  routing leave none;
- the kNN's depth window and select are placed west of the ring banks and
  its label window in the middle of the die, with the configuration
  registers beside it. Every unit had positive slack at placement, so no
  region holds them (runs r12 and r14);
- hold at FF is met by 9.8 ps in run r20 (2.0 ps in run r14); the
  insertion delay moves by 5 to 9 ps on one routed net from one routing to
  the next (runs r16b, r17 and their probes), against 17.8 ps of margin
  in run r20;
- without the gates' roots taken out, the tree stage adds 2,943 hold
  buffers in run r20 (54 in run r16 with them out, 3,423 in run r14 with no
  edits);
- the trim's bound on a branch's earliest register lets it come up to 5 ps
  before the tree's earliest, and the skew is judged after routing only on
  the clock report's 500 worst setup and hold paths, not on every pair of
  registers;
- the tree stage's sizing and the scan-input delay cells of the global
  routing and ECO stages share the message number FLW-0064;
- the planned size (75,723 cells) is half again the requirements' estimate
  of about 50,000, and the locked limit on cells is 100,000;
- the Liberty views take a 15 ps input edge in place of the sign-off
  driver, and the TT view's timing is not compared with STA.

## RTL freeze

The RTL is frozen at commit 6ca99aa, at two columns. Its synthesised
netlist (75,723 cells, 11,374 flip-flops) with scan fixes the outline: a
4:1 die of 340.20 x 85.05 um (28,934 um2) at 52.8% starting utilisation,
the default `DIE_AREA` of the Makefile and the outline in the specification.
The first freeze (7c29055, four columns, 353.16 x 88.29 um) was reopened
once for the changes of the review of the two-column change, each with its
reason in `doc/design_review.rst`. Later RTL changes need a reason from a
report, a review or a failing test.

## Hand-off views

`make views` builds them from the final database (`build/algoma_rip/`).
`doc/integration.rst` gives the outline, pins, supplies, clocks, resets,
port budgets and scan chains for the SoC.

| View | File | Target |
|---|---|---|
| layout | `9_final.gds` | `make views` |
| abstract | `views/algoma_rip.lef` | `make views` |
| timing at SS, TT, FF | `views/algoma_rip_slow.lib`, `_typical.lib`, `_fast.lib` | `make views` |
| netlist | `views/algoma_rip.v` | `make views` |
| parasitics | `views/algoma_rip.spef` | `make final` |
| constraints | `views/algoma_rip_func.sdc`, `views/algoma_rip_shift.sdc` | `make views` |

Each Liberty corner is written in its own session from the SPEF, with no
driving cell and no load on the ports, so every arc is the block's own.
`make check-views` compares the slow, typical and fast views with STA of the
same database at each view's corner and the LEF's pins with the GDS. In run r20 the slow view gave `pt_tvalid` setup
48.3 ps (rise) and 76.6 ps (fall), `px_tvalid` clock to output 667.4 ps
against STA's 668.3 ps at 10 fF, and a `core_clk` insertion of 312.0 ps
(231.1 ps in the fast view), each as STA of the same database within 0.9
ps. That insertion leaves out the port's driving cell, which the clock
report's 332.2 ps includes.

## Release 1.0

Release 1.0 is commit 8670937, and run r14 is its `make signoff` from a
clean clone (record and figures in `runs/r14_release_make_signoff.rst`).
Sign-off passes every check. The block misses one
target of the plan, the clock insertion of 398.6 ps against 350 ps, which
the project's clock report fails. The workload record
(`runs/workload_sustained.rst`) belongs to this release; the loop report
(`doc/loop_report.txt`), the views above, the integration notes
(`doc/integration.rst`) and `runs/signoff.csv` now give run r20. Of the
stages' inputs, later commits change `flow/eco.tcl` (commit 52b560b), add
the clock edits (commit ecb6c8a), make `ECO=1` the default (commit
3e12ca7), keep the clock gates' roots on early branches (commit ddf273a),
change the delay-buffer trim (commits 8e80673 and 5be617a) and size
`core_clk`'s own trees (commit 2899ae4); `make signoff CLOCK_EDITS=0 ECO=0`
runs release 1.0's flow.

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with the
checks for unconstrained endpoints, unmatched constraints, macro placement
and supplies, `signoff run --early` on the placed database, and the
floorplan and scan check with its failing case. It took 19 minutes (1,169 s) on a
clean clone with an empty home folder at 6 threads, beside run r17's
placement and tree stages (commit ddf273a).

Other targets: `make synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`,
`groute`, `route`, `eco`, `swap` (a fresh extraction of the ECO's result and
threshold swaps on it, which change no wire), `final`, `views` (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC), `picture`, `routed-picture`,
`workload` (the bench's workload case and the longer `workload_long` under
Verilator, outside CI, record in `runs/workload_sustained.rst`, with
`workload-bad` as its failing case) and `signoff`. `make signoff` runs the whole sign-off command with `--record`,
so that `runs/signoff.csv` holds that run's figures, and then the project's
own checks, each with its failing case: the scan shift simulation through every chain of the final netlist
(`scripts/scan_shift.sh --full`), the four-state reset simulation
(`scripts/xcheck.sh`), the floorplan and scan targets
(`scripts/check_floorplan.tcl`), clock insertion, skew and port registers
(`scripts/clock_report.tcl`), the SLVT share and starting utilisation
(`scripts/cell_report.tcl`), the compare-select loop report with its check
of both modes' exceptions (`scripts/check_loop.tcl`, which also writes
`doc/loop_report.txt`), and the views against STA and the GDS
(`scripts/check_views.tcl`, `scripts/check_view_pins.py`). `ECO=1`, the
default, repairs the routed database and routes the changes; `ECO=0` passes
it to the swaps unchanged, as in release 1.0. `CLOCK_EDITS=1`, the
default, adds `flow/clock_edits.tcl` to the tree stage; `CLOCK_EDITS=0`
builds release 1.0's tree. `scripts/power_sources.tcl` writes the bump feed
points of `signoff/algoma_rip.toml` from a grid database. `NUM_THREADS` pins the thread count (default 8).
Each stage saves its database under `build/algoma_rip/` and reruns only
when the content of its inputs changes. `python3 model/gen_cases.py`
regenerates the testbench cases.

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, generated loop report, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench and the four-state reset bench |
| `model/` | reference model, case generator and the model's test |
| `tests/cases/` | generated testbench cases and the bad inputs of the project's checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl per stage, driven by the Makefile |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the runs |
