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

![Routed layout of run r25](doc/routed.png)

Routed layout of run r25 (commit a587a75, release 1.2, 340.20 x 85.05 um),
drawn from its final DEF by `scripts/routed_picture.py`, cells coloured by
unit.

Release 1.2 is commit a587a75. Its databases come from run r25, `make -j3
signoff` of that commit in a clean clone beside the locked files, with
empty build and home folders, the Makefile's defaults (`NUM_THREADS=8`,
`CLOCK_EDITS=1`, `ECO=1`) and no stage started by hand, in 148 minutes.
Sign-off gave `SIGNOFF PASS` for `algoma_rip` with the lock check (28
checks): setup +29.1 ps at SS, hold +5.9 ps at FF in both modes, port
registers within 23.3 ps of the mean arrival, clock-pin slew, slew and
load within their limits, the static IR drop 1.29% on VDD and 1.13% on
VSS, and routing, DRC and LVS clean. Every project check passed in the
same run: the latest register is reached 332.1 ps after the clock pin at
SS, against the plan's 350 ps. The release takes the hold cells from
run r21's 5,843 to 951 and the power from 61.25 to 61.15 mW with no change
of function (record in `runs/r25_release_1_2.rst`). `runs/signoff.csv`,
`doc/loop_report.txt` and the picture above come from run r25. Later
commits change documents only.

Release 1.1 is commit 3f4fbca. Its databases come from run r21, `make
signoff` at commit 707948c in a clean clone, with an empty build folder and
the Makefile's defaults (`CLOCK_EDITS=1`, `ECO=1`), and no stage started by
hand. Commit 3f4fbca differs from 707948c only in the loop check's recipe
and in documents; run r21b ran sign-off and every project check at 3f4fbca
on run r21's build, with no stage rerun. Sign-off gave `SIGNOFF PASS` for
`algoma_rip` (27 checks) in both runs: setup +26.3 ps at SS and hold +6.7
ps at FF in both modes, clock-pin slew, slew and load within their limits,
the static IR drop 1.31% on VDD and 1.13% on VSS, and routing, DRC and LVS
clean. Every project check passes in run r21b. The latest register is
reached 320.0 ps after the clock pin at SS, against the plan's 350 ps, with
30.7 ps of skew between registers that share a path and port registers
within 11.6 ps of the mean arrival. The compare-select loop is positive
before the ECO stage (+62.5 ps routed), and the ECO stage adds no buffer
for slew or load (record in `runs/r21_release_1_1.rst`).

Neither release 1.0 nor release 1.1 was run again for release 1.2; the
second clean run of release 1.1 is described at the end of its section.

## Targets and results

Figures of release 1.2, run r25 (commit a587a75), unless the last column
says otherwise; release 1.1's are in its section below.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | +29.1 ps (sign-off, func) | r25, a587a75 |
| hold at FF, routed | slack >= 0 | +5.9 ps in `func` and `shift` (sign-off) | r25 |
| forwarding loop, every path positive at SS, routed | no exception | +63.4 ps worst over 276 registers in the final design, +63.3 ps on the route stage's database before the ECO stage (`scripts/check_loop.tcl`) | r25 |
| placed setup at SS | within 5% of the period | +6.1 ps | r25 |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, r25; `make workload` |
| column time | at most 26,000 cycles | 8,192 | bench `test=workload`, r25; `make workload` |
| size | planned 75,723 cells at synthesis (specification, Planned size) | 75,924 at synthesis, 79,433 placed and routed | r25 |
| outline | 4:1 at 53% starting utilisation | 340.20 x 85.05 um at 52.93%, frozen; `die_area_um2` 28,934.01 against the specification's 28,934.1 | r25, 6ca99aa |
| SLVT share | at most 25% of cells | 2.91% of 79,426 cells (`scripts/cell_report.tcl`) | r25 |
| clock insertion at SS | under 350 ps | 332.1 ps to the latest register (`scripts/clock_report.tcl`); sign-off's mean arrival 283.9 ps | r25 |
| skew between registers that share a path | under 50 ps | 37.6 ps (`scripts/clock_report.tcl`) | r25 |
| port registers against the mean arrival | within 30 ps | 24.8 ps (clock report); 23.3 ps in sign-off against its 46.9 | r25 |
| clock-pin slew | 60 ps at TT | 32.5 ps | r25 |
| slew | 320 ps at SS | 261.2 ps | r25 |
| routing, DRC, LVS | clean | no router violations, sign-off drc and lvs pass; the kit has no antenna rules | r25 |
| static IR drop | at most 2% per rail | 1.29% on VDD, 1.13% on VSS, at 61.15 mW | r25 |
| coverage | 90% of lines and branches | 100% and 100% | r25 |
| mutants | 26 of 30, 14 of 20 | 96.7% of all (29 of 30), 90% of control (18 of 20); see Status for the survivors | r25 |

## Sign-off run

`make signoff` of run r25 ran `signoff run signoff/algoma_rip.toml --record`
and then the project's own checks on the final database, in a clean clone
beside the locked files. Its verdict was
`SIGNOFF PASS algoma_rip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and every project check passed (`make` ended with status 0). Run r25 took
148 minutes at 8 threads (from 18:52 UTC), with `make -j3`. Release 1.1's
run r21b is described in its section.

| Check | Result |
|---|---|
| lock | pass: 48 locked files unchanged, every pending row on the locked list |
| design, bench, coverage, mutants, gatesim, goals | pass (1000 cycles per kpoint, 8,192 column cycles) |
| size, structure, equiv, crossings | pass |
| rtl | pass in 1,580 s: 11,339 of 11,371 registers' next states proved, the 32 array accumulators on random cycles; ABC at a conflict limit of 3,000 |
| placement, macros, grid, routing, power | pass (61.15 mW) |
| ir | pass: 1.29% on VDD, 1.13% on VSS |
| drc, lvs | pass (the kit has no LVS deck; sign-off traces metal to the cells' pins) |
| corners, parasitics, sdc, constrained, exceptions | pass |
| slack | setup and hold pass at every corner in both modes |
| clocks | pass: clock-pin slew 32.5 ps at TT, port registers 23.3 ps from the mean at SS |
| electrical | pass: worst slew 261.2 ps at SS |
| antenna, frozen, rebuilt, levels, faults | not applicable (no antenna rules in the kit, nothing frozen or rebuilt, no hardened block, no fault list) |
| record | not applicable (record wrote its figures to `runs/signoff.csv`) |

Worst paths at sign-off:

    func, SS, setup +29.1 ps: u_control.u_bridge_core.access_address[0] to u_control.u_registers.cfg_quant[598]
    func, SS, hold +29.7 ps: u_backend.operand_first to u_backend.multiply_first
    func, FF, hold +5.9 ps: as at SS
    shift, SS, setup +565.1 ps: u_control.u_bridge_core.ack_rdata[29] to u_control.u_ahb.ahb_hrdata[29]
    shift, FF, hold +5.9 ps: as in func
    func, SS, slew 261.2 ps: u_control.u_ahb._156_/A1

The project's own checks in run r25:

| Check | Result |
|---|---|
| scan shift through every chain of the final netlist (`scripts/scan_shift.sh --full`) | pass: 11,362 flops on 8 chains (1,609 x 5, 1,608 x 2, 101), 460 s; fails on swapped links |
| four-state reset simulation (`scripts/xcheck.sh`) | pass |
| floorplan and scan targets (`scripts/check_floorplan.tcl`) | pass |
| clock report (`scripts/clock_report.tcl`) | pass: insertion 332.1 ps against 350, skew 37.6 ps, port registers 24.8 ps; fails on a late port register |
| cell report (`scripts/cell_report.tcl`) | pass: SLVT 2.91% of 79,426 cells, starting utilisation 52.93%; fails on an SLVT back end |
| loop report (`scripts/check_loop.tcl`) | pass: 276 registers, 1,395 paths, worst +63.3 ps on the route stage's database and +63.4 ps in the final design against 20 ps, no exception of either mode; fails on a bar of one period and on a multicycle path |
| views (`scripts/check_views.tcl`, `scripts/check_view_pins.py`) | pass: slow, typical and fast Liberty within 2 ps of STA, the 244 LEF pins match the GDS and the floorplan; fails on a changed setup value in each view and moved pins |

## Release 1.2

Release 1.2 takes back the hold cells' area and power by design, with no
change of function; the RTL stays frozen at 6ca99aa but for the depth
window's bank register (commits 3f4ebdd and 2c34302, below). Run r23
(commit 2c34302) was its first candidate and failed sign-off's `clocks`
check; run r24 (commit ea8109c) signed off with the clock report's
insertion delay failed; run r25 (commit a587a75) is the release. Each
figure is from the run named in its column.

| Figure | Run r21 | Run r23 | Run r24 | Run r25 |
|---|---|---|---|---|
| sign-off | PASS | FAIL (`clocks`, port skew 62.0 ps) | PASS with the lock | PASS with the lock |
| project checks | all pass (r21b) | clock report, loop fail | clock report fails (insertion) | all pass |
| hold cells in the final design (scan inputs, macro inputs, other) | 5,843 (4,059, 642, 1,142), 595.8 um2 | 1,331 (7, 271, 1,053), 135.8 um2 | 914 (5, 221, 688), 93.3 um2 | 951 (2, 232, 717), 97.1 um2 |
| hold cells at the tree stage, global routing | 5,775, 5,794 | 953, 1,046 | 814, 821 | 781, 802 |
| hold cells' own power at TT, workload | 0.208 mW | 0.165 mW | 0.141 mW | 0.141 mW |
| cells, standard-cell area | 84,134, 11,466 um2 | 79,817, 11,032 um2 | 79,404, 10,989 um2 | 79,433, 10,992 um2 |
| routed wire length | 567,023 um | 561,848 um | 560,288 um | 560,374 um |
| power at TT, workload (clock, sequential, combinational, macros) | 61.25 mW (6.21, 6.13, 4.30, 44.60) | 61.44 mW (6.44, 6.13, 4.27, 44.60) | 61.14 mW (6.16, 6.12, 4.25, 44.60) | 61.15 mW (6.17, 6.12, 4.26, 44.60) |
| setup at the tree stage, global routing, detailed routing, final | +8.3, +4.9, -13.1, +26.3 ps | +0.4, +5.0, -23.3, +12.1 ps | +10.0, +5.3, -7.3, +29.7 ps | +9.8, +4.9, +10.6, +29.1 ps |
| hold at the tree stage, global routing, detailed routing (flow), final at FF (sign-off) | +14.7, +10.1, +1.5, +6.7 ps | +8.0, +8.0, -9.1, +0.9 ps | +7.8, +8.4, +5.7, +10.4 ps | +7.8, +8.2, +4.5, +5.9 ps |
| loop at the tree stage, global routing, detailed routing, final | +30.8, +67.9, +62.5, +62.6 ps | +13.1, +35.5, +23.9, +12.1 ps | +54.4, +71.8, +62.9, +64.5 ps | +63.3, +70.1, +63.3, +63.4 ps |
| ECO stage | 67 resized, 49 hold cells, 190 nets rerouted | 282 resized, 2 setup buffers splitting loads, 285 hold cells, 732 nets rerouted | 184 resized (36 up, 148 in threshold), 93 hold cells, 325 nets rerouted; no setup, slew or load buffer | 56 resized (18 up, 38 in threshold), 1 setup buffer splitting loads, 149 hold cells, 409 nets rerouted; no slew or load buffer |
| clock report: insertion, skew, port registers | 320.0, 30.7, 11.6 ps | 383.2, 66.1, 35.4 ps | 352.0, 44.4, 28.3 ps | 332.1, 37.6, 24.8 ps |
| sign-off port skew at SS (limit 46.9 ps), mean arrival | 17.1 ps, 273.1 ps | 62.0 ps, 283.5 ps | 26.7 ps, 297.0 ps | 23.3 ps, 283.9 ps |
| static IR drop on VDD | 1.31% | 1.44% | 1.29% | 1.29% |

The clock report's port registers for runs r21 and r23 come from its
search before commit ea8109c, which crossed buffers and inverters alone;
the present search, across any logic as sign-off counts them, gives
+67.8 ps on run r23's final database.

Closed in release 1.2 (run r25 unless named):

- sign-off's `rtl` check passes inside the full run with no register of
  the depth window in its `points.txt` (commits 3f4ebdd and 2c34302; runs
  r23, r24 and r25), and the release 1.1 section below says why a second
  clean run of release 1.1 did not reproduce its verdict;
- the scan chains are stitched again on the built tree: 10,680 of 11,354
  links join two flip-flops of one leaf (4,153 as stitched at placement)
  and 41 cross clock gates (3,971), and the scan inputs hold 2 hold cells
  (4,059 in run r21). `doc/integration.rst` gives the chains and the
  ordering rule;
- the hold repair margins are set from `make hold-correlation` (8 ps at
  the tree stage and global routing, 10 ps at the ECO stage), and hold at
  FF is +5.9 ps in both modes against the target of +5 ps;
- the macros clock ahead of their registers from a buffer of their own on
  the trunk, 37 to 93 ps at SS over the registers that launch into them,
  with at least 345.6 ps of setup into every macro input
  (`scripts/macro_paths.tcl`, `scripts/clock_report.tcl`);
- the loop keeps the margin of release 1.1 (35 and 60 ps, commit e054923)
  and ends at +63.4 ps;
- the tree stage moves the branch buffers that the tree builder leaves far
  from their leaves to their pins' median and takes registers over 20 um
  from their leaf to a nearer leaf of their gate (commit ea8109c), and
  moves the ungated register tree's root along its trunk towards the clock
  pin to where its latest register arrives earliest (commit a587a75). The
  insertion delay went from 352.0 ps in run r24 to 332.1 ps, and the
  gated and ungated trees now end within a few picoseconds of each other;
- 951 hold cells against the target of 2,000 (run r21: 5,843), routed WNS
  before the ECO stage +10.6 ps against the bound of -20 ps, no ECO slew
  or load buffer, and the power under run r21's.

Open after release 1.2:

- sign-off's `rtl` check ran at a conflict limit of 3,000 in runs r23,
  r24 and r25, so a pass at the lower limit seen before is still not
  shown;
- hold at FF is +5.9 ps, 0.9 ps over the target, against +10.4 ps in run
  r24. The worst path is one inverter from `u_backend.operand_first` to
  `u_backend.multiply_first`, whose registers hang from two different
  second-level branches of the register tree; at FF the capture clock
  arrives 30 ps after the launch clock. The ECO stage's hold repair
  stopped short of its 10 ps margin (RSZ-0064), and why it left this
  endpoint was not traced;
- the hold cells (`hold_buffers` in `tb/pending`) are under release 1.2's
  2,000 but not under release 1.1's 500; the other inputs (717) are the
  larger part and were not grouped further.

## Release 1.1

Release 1.1 makes the flow's estimates agree with the extraction and makes
the loop safe by construction. It changes no function; the RTL stays frozen
at 6ca99aa. Each figure is run r21's against run r20's (commit 5be617a).

| Figure | Run r20 | Run r21 |
|---|---|---|
| WNS and TNS after detailed routing, before the ECO stage | -79.5 ps, -7,042 ps | -13.1 ps, -71.8 ps |
| loop at placement, tree stage, global routing, detailed routing | +55.6, -1.4, +5.5, -79.5 ps | +131.4, +30.8, +67.9, +62.5 ps |
| 200 worst endpoints, routed minus global-routing slack | -74.0 ps mean, 1 within 20 ps | -5.7 ps mean, 130 within 20 ps |
| ECO stage | 177 cells resized, 13 slew buffers on 9 nets, 33 hold buffers, 282 nets rerouted | 67 cells resized (12 up, 55 in threshold), no slew or load buffer, 45 hold buffers, 190 nets rerouted |
| hold cells (instances named `hold*`) in the final design | 6,466 (660 um2) | 5,843 (596 um2) |
| cells, cell area | 84,714, 11,509 um2 | 84,134, 11,466 um2 |
| routed wire length | 585,569 um | 566,981 um |
| power at TT, workload (clock, sequential, combinational, macros) | 61.4 mW (6.3, 6.1, 4.3, 44.6) | 61.2 mW (6.2, 6.1, 4.3, 44.6) |
| setup at SS, hold at FF (sign-off) | +15.5 ps, +9.8 ps | +26.3 ps, +6.7 ps |

Closed in release 1.1:

- the estimate: `flow/setup.tcl` takes M2 to M7's resistance and capacitance
  per micron fitted to run r20's extraction, at placement, the tree stage and
  global routing alike, and `make correlation` measures it again on any
  build. Routed WNS before the ECO stage is -13.1 ps against the target of
  -20 ps;
- the loop: other logic is kept out of its region while the placer runs, a
  buffer beside each of the 64 select gates drives the four bank masks, and
  global routing repairs its paths with a setup margin (35 ps at the loop
  registers, 60 ps at their captures). The loop is +62.5 ps on the route
  stage's database and +62.6 ps in the final design, checked by `make
  check-loop` against 0 and 20 ps;
- slew after routing: global routing repairs slew to 35% under the limit,
  and the ECO stage adds no buffer for slew or load. Sign-off's
  `electrical` check passes on the route stage's database alone, and its
  `slack` check does not (setup -13.1 ps);
- the TT view is compared with STA, and `doc/integration.rst` gives the
  views' input edge and the power by group with the macros' share.

Open in release 1.1, each in `tb/pending` with its figure and cause:

- the 200 worst endpoints within 20 ps of their global-routing slack: 130
  of 200 in run r21. The configuration registers (137 of the 200, -14.7 ps
  on average, -43.0 ps at worst) lose more than the rest, and their cause
  was not isolated;
- at most 500 hold cells: 5,843 in run r21. About 80% pad scan shift links
  and 15% the macros' data inputs, and three tree changes left the count
  between 6,209 and 6,471 (run record). Hold at FF is +6.7 ps in run r21,
  under the +10 ps that the same item asks;
- the kNN as one group: a region between the ring banks and the `px_` pins
  works but costs 23% of the design's wire and 11% of the kNN's power for
  no slack, so the flow keeps the placer's split.

A second clean `make signoff` of the release 1.1 checkout (commit 822fe3b,
which differs from 3f4fbca in documents only), with the locked files in
place, reproduced every figure of run r21 and passed every project check,
but sign-off did not pass: its `rtl` check failed after 2,600 s on 85
registers of the kNN depth window's request logic, and 13 registers of
the RTL had no partner in the netlist, 8 of them bank registers of that
window. The window kept the bank of each of its 20 positions in a register
of its own, without reset, though the 20 hold only four distinct values,
and synthesis merged them, so the check had to prove the copies equal
before it could pair them. Its folder showed the proof run with a conflict
limit of 100 in the full run against 3,000 when the check ran alone on the
same build, where it passed in 686 s. Release 1.1's verdict therefore
depended on the load of the machine. Commits 3f4ebdd and 2c34302 register the
bank once, so that nothing is left to merge there, and in run r23 the
check passed inside the full run.

## Status

Closed: the specification and interface, the reference model and its
cases, the two-column RTL (frozen at 6ca99aa) with every item of the review
of the two-column change tested (`doc/design_review.rst`), the
self-checking testbench (twelve runs, with assertions on the requantiser's
buffer, the tile ports, the label window and the step start), coverage,
the mutant runs, the four-state reset simulation, the sustained workload
(`make workload`), the constraints for `func` and `shift`, the eight scan
chains, routing with no router violations, setup and hold in both modes at
every corner, clock-pin slew and signal slew, the loop before and after the
ECO stage, the static IR drop, the clock insertion delay, clock skew and
port registers, the SLVT share and starting utilisation, the hand-off views
at all three corners, the ECO stage (three routing passes to no violations in
run r25), and every check of sign-off (`SIGNOFF PASS`, runs r21, r21b, r24
and r25). Open items are listed above under Release 1.2 and Release 1.1,
and in `tb/pending`.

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
- hold at FF is met by 5.9 ps in run r25, from `u_backend.operand_first`
  to `u_backend.multiply_first`, after 10.4 ps in run r24 and 6.7 ps in
  run r21 (9.8 ps in run r20, 2.0 ps in run r14). In run r25 the ECO
  stage's hold repair stopped short of its 10 ps margin (RSZ-0064);
  in run r21 it ended at +10.1 ps on the route stage's extraction, and the
  extraction after its 190 rerouted nets gave 6.7 ps;
- the hold cells were counted before from the resizer's RSZ-0032 line of
  the tree stage (2,943 in run r20), which undercounts: run r20's tree
  stage database held 6,383 and its final design 6,466, and run r16's tree,
  given as 54, held 6,390;
- the loop's setup margin at global routing (35 and 60 ps) comes from run
  r12's trial. Run r23 tried 30 ps from run r21's measured loss of 5.4 ps,
  lost 23.4 ps from global routing to the final design and ended under the
  bar, so the margin went back (commit e054923; run r25 ended at +63.4 ps);
- the tree builder's result moves with the netlist: run r23's tree, on a
  netlist that differs from commit d824069's in two flip-flops, reached
  357.1 ps instead of 329.8 ps on the tree stage's estimate, with port
  registers 39.2 ps late. Commit ea8109c moves the branch buffers that the
  builder leaves far from their leaves (339.5 ps and +23.0 ps on the same
  placement), and commit a587a75 moves the register tree's root (333.3 ps
  at the tree stage in run r25), but no stage checks the tree before
  routing; the routed insertion came out 12.5 ps over the tree stage's
  estimate in run r24 and 1.2 ps under it in run r25;
- the ECO stage's RSZ-0032 line gave 2 hold buffers in run r23, while its
  database holds 285 more hold cells than the route stage's; counts come
  from `scripts/hold_cells.py`;
- the insertion delay moves by 5 to 9 ps on one routed net from one routing
  to the next (runs r16b, r17 and their probes), against 17.9 ps of margin
  in run r25 (30.0 ps in run r21, 2.0 ps over the target in run r24);
- the trim's bound on a branch's earliest register lets it come up to 5 ps
  before the tree's earliest, and the skew is judged after routing only on
  the clock report's 500 worst setup and hold paths, not on every pair of
  registers;
- the header comment of `flow/clock_edits.tcl` does not name the tree
  sizing or the macros' lead, which their own comments describe;
- the planned size (75,723 cells) is half again the requirements' estimate
  of about 50,000, and the locked limit on cells is 100,000;
- the Liberty views take a 15 ps input edge in place of the sign-off
  driver (`doc/integration.rst`, Input transition).

## RTL freeze

The RTL is frozen at commit 6ca99aa, at two columns. Its synthesised
netlist (75,723 cells, 11,374 flip-flops) with scan fixes the outline: a
4:1 die of 340.20 x 85.05 um (28,934 um2) at 52.8% starting utilisation,
the default `DIE_AREA` of the Makefile and the outline in the specification.
The first freeze (7c29055, four columns, 353.16 x 88.29 um) was reopened
once for the changes of the review of the two-column change, each with its
reason in `doc/design_review.rst`. Later RTL changes need a reason from a
report, a review or a failing test. One has been made since: the depth
window registers the bank of its first column once, in place of twenty
copies that synthesis merged and sign-off's `rtl` check had to prove
equal (commits 3f4ebdd and 2c34302, release 1.1 section above). The
synthesised netlist then holds 75,924 cells and 11,366 flip-flops.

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
same database at each view's corner and the LEF's pins with the GDS. In run r21 the slow view gave `pt_tvalid` setup
61.1 ps (rise) and 95.0 ps (fall), `px_tvalid` clock to output 665.3 ps
against STA's 666.3 ps at 10 fF, and a `core_clk` insertion of 300.3 ps
(247.6 ps in the typical view, 221.9 ps in the fast view), each as STA of
the same database within 1.1 ps. That insertion leaves out the port's
driving cell, which the clock report's 320.0 ps includes.

## Release 1.0

Release 1.0 is commit 8670937, and run r14 is its `make signoff` from a
clean clone (record and figures in `runs/r14_release_make_signoff.rst`).
Sign-off passes every check. The block misses one
target of the plan, the clock insertion of 398.6 ps against 350 ps, which
the project's clock report fails. The workload record
(`runs/workload_sustained.rst`) belongs to this release; the loop report
(`doc/loop_report.txt`) and `runs/signoff.csv` now give run r25, the
views above run r21b, and the integration notes (`doc/integration.rst`)
run r25. Release
1.0 is rebuilt from its own commit: `git checkout 8670937` and `make
signoff CLOCK_EDITS=0 ECO=0`. On later commits that command no longer gives
release 1.0's flow, since release 1.1 changed the estimate, the placement
and the global-routing stage for every setting. It was not run again for
release 1.1 or release 1.2.

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with the
checks for unconstrained endpoints, unmatched constraints, macro placement
and supplies, `signoff run --early` on the placed database, and the
floorplan and scan check with its failing case. It took 18 minutes (1,057 s)
on a clean clone of commit ca576d7 with an empty home folder and nothing
else running, 13 minutes (801 s) on commit 8246efb beside one probe, and
28 minutes (1,703 s) on commit 2c34302 beside two flow runs.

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
it to the swaps unchanged. `CLOCK_EDITS=1`, the default, adds
`flow/clock_edits.tcl` to the tree stage; `CLOCK_EDITS=0` builds the tree
builder's own tree. `make correlation` fits the routed SPEF's R and C per
layer against the estimate's values and compares routed with
global-routing setup slack at the 200 and 1,000 worst endpoints
(`scripts/rc_correlation.py`, `scripts/slack_correlation.tcl`,
`scripts/slack_compare.py`; a report, not a check, with
`correlation-bad` as its failing case). `make hold-correlation` compares
hold slack at FF under the tree stage's and global routing's estimates
with the extraction of the same netlist, by endpoint class
(`scripts/hold_correlation.tcl`, `scripts/hold_compare.py`; a report, with
`hold-correlation-bad` as its failing case), and
`scripts/hold_cells.py` and `scripts/macro_paths.tcl` count the hold
cells by the inputs they delay and report each macro's paths and clock
lead. `scripts/power_sources.tcl` writes the bump feed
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
| `tb/` | top-level testbench, the four-state reset bench (both locked) and the pending list |
| `model/` | reference model, case generator and the model's test |
| `tests/cases/` | generated testbench cases and the bad inputs of the project's checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl per stage, driven by the Makefile |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table and records of the runs |
