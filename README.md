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

![Routed layout of run r14](doc/routed.png)

Routed layout of run r14 (340.20 x 85.05 um), drawn from its final DEF by
`scripts/routed_picture.py`, cells coloured by unit.

Release 1.0 is commit 8670937. Run r14 is `make signoff` on that commit in
a clean clone with an empty build folder, and sign-off gave
`SIGNOFF PASS` for `algoma_rip`: setup and hold are met at every corner in
both modes, clock-pin slew, slew and load are within their limits, every
path through the compare-select loop is positive, the static IR drop is
1.30% on VDD and 1.13% on VSS, and routing, DRC and LVS are clean. One
target of the plan is missed: the project's clock report reaches the
latest register 398.6 ps after the clock pin at SS, against 350 ps, so
that script fails while every other project check passes (record in
`runs/r14_release_make_signoff.rst`).

Since the release, the Makefile's defaults add clock edits to the tree
stage (`CLOCK_EDITS=1`) and the ECO stage with new wires (`ECO=1`). Run
r16 took them from a clean clone through detailed routing (commit ecb6c8a),
and run r16b finished that `make signoff` from its ECO stage at commit
3e12ca7: `SIGNOFF PASS` (27 checks) with setup +8.9 ps, hold +8.1 ps at FF
and 61.6 mW, and the clock report's insertion now 345.8 ps. That report
still fails, on skew: 50.6 ps against 50 between the sequencer's step
start and the second window's rows (pending row `clock_report`, record in
`runs/r16_clock_edits.rst`). The block is therefore not signed off against
every target of the plan, and a `make signoff` from a clean checkout at the
new defaults has not been run.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | +6.3 ps (sign-off, func) | r14, 8670937 |
| hold at FF, routed | slack >= 0 | +2.0 ps in `func` and `shift` (sign-off) | r14, 8670937 |
| forwarding loop, every path positive at SS, routed | no exception | +8.0 ps worst over 276 registers (flow's loop report) | r14, 8670937 |
| placed setup at SS | within 5% of the period | +6.6 ps | r14, 8670937 |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, r14; `make workload` |
| column time | at most 26,000 cycles | 8,192 | bench `test=workload`, r14; `make workload` |
| size | planned 75,723 cells at synthesis (specification, Planned size) | 75,716 at synthesis, 84,815 placed and routed | r14 |
| outline | 4:1 at 53% starting utilisation | 340.20 x 85.05 um at 52.8%, frozen | r14, 6ca99aa |
| SLVT share | at most 25% of cells | 2.96% of 84,815 cells (`scripts/cell_report.tcl`) | r14 |
| clock insertion at SS | under 350 ps | 398.6 ps to the latest register (`scripts/clock_report.tcl`), sign-off's mean arrival 331.8 ps; 345.8 ps and 291.7 ps with the clock edits | r14; r16b, 3e12ca7 |
| skew between registers that share a path | under 50 ps | 49.4 ps; 50.6 ps with the clock edits, open | r14; r16b, 3e12ca7 |
| port registers against the mean arrival | within 30 ps | 16.1 ps (clock report); 38.9 ps in sign-off against its 46.9 | r14 |
| clock-pin slew | 60 ps at TT | 34.9 ps | r14 |
| slew | 320 ps at SS | 299.6 ps | r14 |
| routing, DRC, LVS | clean | no router violations, sign-off drc and lvs pass; the kit has no antenna rules | r14 |
| static IR drop | at most 2% per rail | 1.30% on VDD, 1.13% on VSS, at 61.8 mW | r14 |
| coverage | 90% of lines and branches | 100% and 100% | r14 |
| mutants | 26 of 30, 14 of 20 | 96.7% of all, 90% of control; three survivors, none seen at the ports | r14 |

## Sign-off run

`make signoff` of run r14 ran `signoff run signoff/algoma_rip.toml --record`
and then the project's own checks on the final database. Its verdict was
`SIGNOFF PASS algoma_rip: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`, and `runs/signoff.csv` holds its figures.

| Check | Result |
|---|---|
| design, bench, coverage, mutants, gatesim, goals | pass (1000 cycles per kpoint, 8,192 column cycles) |
| size, structure, equiv, crossings, rtl | pass; every register proved |
| placement, macros, grid, routing, power | pass (61.8 mW) |
| ir | pass: 1.30% on VDD, 1.13% on VSS |
| drc, lvs | pass (the kit has no LVS deck; sign-off traces metal to the cells' pins) |
| corners, parasitics, sdc, constrained, exceptions | pass |
| slack | setup and hold pass at every corner in both modes |
| clocks | pass: clock-pin slew 34.9 ps at TT, port registers 38.9 ps from the mean at SS |
| electrical | pass: worst slew 299.6 ps at SS |
| antenna, frozen, rebuilt, levels, faults | not applicable (no antenna rules in the kit, nothing frozen or rebuilt, no hardened block, no fault list) |
| lock, record | not applicable (the clone had no lock to compare; record wrote its figures) |

The project's own checks in the same `make signoff`:

| Check | Result |
|---|---|
| scan shift through every chain of the final netlist (`scripts/scan_shift.sh --full`) | pass, 8 chains (1,610 x 6, 1,609, 101), 659 s; fails on swapped links |
| four-state reset simulation (`scripts/xcheck.sh`) | pass |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | pass |
| clock report (`scripts/clock_report.tcl`) | fail: insertion 398.6 ps against 350; skew 49.4 ps and port registers 16.1 ps pass; fails on a late port register |
| cell report (`scripts/cell_report.tcl`) | pass: SLVT 2.96% of 84,815 cells, starting utilisation 52.85%; fails on an SLVT back end |
| loop report (`scripts/check_loop.tcl`) | pass: 276 registers, 1,395 paths, worst +8.0 ps, no exception of either mode; fails on a bar of one period and on a multicycle path |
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
IR drop, clock skew and port registers, the SLVT share and starting
utilisation, the hand-off views, and every check of sign-off (`SIGNOFF
PASS`, run r14).

Open, in `signoff/pending` with its figure and cause:

- the clock report. In release 1.0 (run r14) the tree reached its latest
  register 398.6 ps after the port at SS, against the plan's 350 ps: the
  port's driver took 52 ps into 85 um of wire, and the ungated tree waited
  behind three delay buffers and overshot the gated branches by 45 ps.
  The clock edits now in the flow (`flow/clock_edits.tcl`: a buffer at the
  port, clock gates driving their tree's first level, delay buffers taken
  off late branches, upper tree nets on M6 and M7) bring it to 345.8 ps
  (run r16b), but the skew between registers that share a path rose to
  50.6 ps against 50, between the sequencer's step start and the second
  window's rows (`runs/r16_clock_edits.rst`);
- one `make signoff` from a clean checkout at the new defaults
  (`CLOCK_EDITS=1`, `ECO=1`): run r16 ran clean to detailed routing and run
  r16b finished it from the ECO stage. The ECO stage converged on both
  runs' routed designs (runs r15 and r16b, 27 to 30 minutes, no router
  violations left).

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
- the compare-select loop loses about 69 ps between global and detailed
  routing (58 ps in run r12, 85 ps in runs r8 and r10) and is closed by
  threshold swaps after routing. The cause is an overfull loop region and the merged word driven
  across both bank channels by one gate; the fixes are tried at placement
  and global routing but not yet in the flow (run r12's record);
- the kNN's depth window and select are placed west of the ring banks and
  its label window in the middle of the die, with the configuration
  registers beside it. Every unit had positive slack at placement, so no
  region holds them (runs r12 and r14);
- hold at FF is met by 2.0 ps in run r14 (8.1 ps in run r16b with the ECO
  stage), and the skew between registers that share a path was 49.4 ps
  against 50 (run r14), so neither has much margin;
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
`make check-views` compares the slow and fast views with STA of the same
database and the LEF's pins with the GDS. In run r14 the slow view gave `pt_tvalid` setup
17.5 ps (rise) and 44.6 ps (fall), `px_tvalid` clock to output 701.6 ps
against STA's 702.5 ps at 10 fF, and a `core_clk` insertion of 350.6 ps
(270.1 ps in the fast view), each as STA of the same database within 0.9
ps. That insertion leaves out the port's driving cell, which the clock
report's 398.6 ps includes.

## Release 1.0

Release 1.0 is commit 8670937, and run r14 is its `make signoff` from a
clean clone (record in `runs/r14_release_make_signoff.rst`, figures in
`runs/signoff.csv`). Sign-off passes every check. The block misses one
target of the plan, the clock insertion of 398.6 ps against 350 ps, which
the project's clock report fails and `signoff/pending` lists. The loop
report (`doc/loop_report.txt`), the views above, the integration notes
(`doc/integration.rst`) and the workload record
(`runs/workload_sustained.rst`) belong to this release. Of the stages'
inputs, later commits change `flow/eco.tcl` (commit 52b560b), add the
clock edits (commit ecb6c8a) and make `ECO=1` the default (commit 3e12ca7);
`make signoff CLOCK_EDITS=0 ECO=0` runs release 1.0's flow.

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with the
checks for unconstrained endpoints, unmatched constraints, macro placement
and supplies, `signoff run --early` on the placed database, and the
floorplan and scan check with its failing case. It took 18 minutes (1,073 s) on a
clean clone with an empty home folder at 6 threads, beside run r16b's ECO
stage (commit 3e12ca7).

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
