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

Release 1.2 is commit a587a75, signed off in run r25. The commits after it
up to ae2d354 change documents only. The [release record](doc/releases.rst)
(Algoma-RIP releases) gives releases 1.0 to 1.2 with their runs, commits
and figures, the RTL freeze and the known weaknesses.

## Targets and results

Figures of release 1.2, run r25 (commit a587a75), unless the last column
says otherwise. Release 1.1's are in the release record (Release 1.1).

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

## Sign-off

Run r25 was `make -j3 signoff` of commit a587a75 in a clean clone beside
the locked files, with empty build and home folders, the Makefile's
defaults and no stage started by hand, in 148 minutes. Sign-off's verdict
was

    SIGNOFF PASS algoma_rip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check below passed with its failing case. The release
record gives each sign-off check (Release 1.2), and the run's own record is
[Run r25: release 1.2](runs/r25_release_1_2.rst). `runs/signoff.csv` and
`doc/loop_report.txt` come from run r25.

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

## Status

Every target of the table above is met and every check of sign-off passes
(runs r21, r21b, r24 and r25). The RTL is frozen at 6ca99aa but for the
depth window's bank register (commits 3f4ebdd and 2c34302). The release
record gives the full list of what is closed (Release 1.2).

Open after release 1.2:

- sign-off's `rtl` check ran at a conflict limit of 3,000 in runs r23,
  r24 and r25, so a pass at the lower limit seen before is still not
  shown;
- hold at FF is +5.9 ps, 0.9 ps over the target, against +10.4 ps in run
  r24. The worst path is one inverter from `u_backend.operand_first` to
  `u_backend.multiply_first`, whose registers hang from two different
  second-level branches of the register tree, and at FF the capture clock
  arrives 30 ps after the launch clock. The ECO stage's hold repair
  stopped short of its 10 ps margin (RSZ-0064), and why it left this
  endpoint was not traced;
- the hold cells (`hold_buffers` in `tb/pending`) are under release 1.2's
  2,000 but not under release 1.1's 500. The other inputs (717) are the
  larger part and were not grouped further.

Two items of release 1.1 stay open in `tb/pending`, the 200 worst
endpoints within 20 ps of their global-routing slack (130 of 200 in run
r21) and the kNN as one group. Three mutants survive because none changes
anything at the ports. They and the other known weaknesses are listed in
the release record (Known weaknesses).

## Build and test

The test command, which `.ci/run` calls, is `make ci`. It runs the model's
test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with the checks for
unconstrained endpoints, unmatched constraints, macro placement and
supplies, `signoff run --early` and the floorplan, scan and spare-cell
check. The checks run on their failing cases as well, one of which clocks
a functional flop from a spare cell's tie net, where the flow check and the
tree stage's restitch must stop. It took 1,057 s on a clean clone of commit ca576d7. Each
stage saves its database under `build/algoma_rip/` and reruns only when
the content of its inputs changes.

| Target | Result |
|---|---|
| `signoff` | the final database and views, `signoff run signoff/algoma_rip.toml --record` (figures into `runs/signoff.csv`), then the project's own checks |
| `synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`, `groute`, `route`, `eco`, `swap`, `final` | one stage each (`swap` extracts the ECO's result and makes threshold swaps, which change no wire) |
| `views`, `check-views` | the hand-off views, and their comparison with STA and the GDS |
| `workload`, `workload-bad` | the bench's workload case and the longer `workload_long` under Verilator, outside CI (Sustained workload at two columns), and its failing case |
| `correlation`, `correlation-bad` | routed R and C per layer against the estimate's values, and routed against global-routing setup slack at the 200 and 1,000 worst endpoints (`scripts/rc_correlation.py`, `scripts/slack_correlation.tcl`, `scripts/slack_compare.py`; a report, not a check) |
| `hold-correlation`, `hold-correlation-bad` | hold slack at FF under the tree stage's and global routing's estimates against the extraction of the same netlist, by endpoint class (`scripts/hold_correlation.tcl`, `scripts/hold_compare.py`; a report) |
| `picture`, `routed-picture` | the placement and routed pictures, coloured by unit |

`ECO=0` passes the routed database to the swaps unchanged, `SWAP=0` skips
the swaps, `CLOCK_EDITS=0` leaves `flow/clock_edits.tcl` out of the tree
stage, and `NUM_THREADS` sets the thread count (default 8). Three reports
run outside make:

    openroad -python -no_init -no_splash -exit scripts/hold_cells.py DATABASE.odb
    ODB=DATABASE.odb SPEF=FILE.spef VIEW=slow MACRO_PATHS=REPORT openroad -no_init -no_splash -exit scripts/macro_paths.tcl
    ODB=build/algoma_rip/3_pdn.odb SOURCES=sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl

`hold_cells.py` counts the hold cells (`hold*`, `*scan_hold*`) by the
inputs they reach, under other inputs first, then macro pins, then scan
inputs. `macro_paths.tcl` gives each macro's slack by pin group, its clock
lead and the hold cells in its fan-in at SS (`VIEW=slow`) or FF (`fast`),
and takes `ESTIMATE=placement` or `global_routing` in place of `SPEF`.
`SETUP_MARGIN` (30 ps) is the setup kept when it works out a lead, and
`TAP_RADIUS` (50 um) bounds the clock nets it lists as taps.
`power_sources.tcl` writes the bump feed points of
`signoff/algoma_rip.toml`. `python3 model/gen_cases.py` regenerates the
testbench cases.

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Hand-off views

`make views` builds them from the final database, each Liberty corner in
its own session from the SPEF with no driving cell and no load on the
ports, so that every arc is the block's own. The integration notes
(Algoma-RIP integration) give the outline, pins, supplies, clocks, resets,
port budgets and scan chains for the SoC.

| View | File | Target |
|---|---|---|
| layout | `9_final.gds` | `make views` |
| abstract | `views/algoma_rip.lef` | `make views` |
| timing at SS, TT, FF | `views/algoma_rip_slow.lib`, `_typical.lib`, `_fast.lib` | `make views` |
| netlist | `views/algoma_rip.v` | `make views` |
| parasitics | `views/algoma_rip.spef` | `make final` |
| constraints | `views/algoma_rip_func.sdc`, `views/algoma_rip_shift.sdc` | `make views` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release record, generated loop report, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench, the four-state reset bench (both locked) and the pending list |
| `model/` | reference model, case generator and the model's test |
| `tests/cases/` | generated testbench cases and the bad inputs of the project's checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl per stage, driven by the Makefile |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table and records of the runs |
