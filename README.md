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

Release 1.2 is commit a587a75, signed off in run r25, and stays the
signed-off release. Release 1.3 puts 720 spare cells into the base layers
(Algoma-RIP specification, Spare cells) and sets `ERRORS` bit 1 when a
point waits at P3 for the ring (Algoma-RIP interface, Register map) by a
metal-only ECO on ten of them. Its candidate is commit e766238, whose clean `make signoff` (run
r27) had not finished when this was written. The change's RTL, model and
testbench are the patch `eco/ring_full.patch`, which make applies to a
copy. The [release record](doc/releases.rst) (Algoma-RIP releases) gives
every release with its runs, commits and figures, release 1.3's state, and
the known weaknesses.

## Targets and results

Figures of release 1.2, run r25 (commit a587a75), unless the last column
says otherwise. The release record gives release 1.3's candidate against
them (Release 1.3): setup +27.5 ps and hold +9.7 ps in sign-off (run r26),
routed WNS before the ECO stage -26.2 ps (runs r26 and r27).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | +29.1 ps (sign-off, func) | r25, a587a75 |
| hold at FF, routed | slack >= 0 | +5.9 ps in `func` and `shift` (sign-off) | r25 |
| forwarding loop, every path positive at SS, routed | no exception | +63.4 ps worst over 276 registers in the final design, +63.3 ps on the route stage's database before the ECO stage (`scripts/check_loop.tcl`) | r25 |
| placed setup at SS | within 5% of the period | +6.1 ps | r25 |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, r25; `make workload` |
| column time | at most 26,000 cycles | 8,192 | bench `test=workload`, r25; `make workload` |
| size | planned 75,723 cells at synthesis (specification, Planned size) | 75,924 at synthesis, 79,433 placed and routed | r25 |
| outline | 4:1 at 53% starting utilisation | 340.20 x 85.05 um at 52.93%, frozen; `die_area_um2` 28,934.01 against the specification's 28,934.0 um2 | r25, 6ca99aa |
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

Release 1.2 meets every target of the table above and passes every check
of sign-off (runs r21, r21b, r24 and r25). Release 1.3's candidate has the
spare cells and their checks, delay cells for endpoints that hold repair
leaves under its margin (hold at FF +9.7 ps, run r26), the patch with its
testbench (bench, coverage, mutants and the four-state reset simulation
pass on the patched copy), the ECO script, its sign-off configuration with
a `[frozen]` table, and make and CI. On run r26's final database the ECO
passed `equiv`, `rtl`, `gatesim`, `drc` and `lvs`.

Open:

- release 1.3 itself: run r27 had built the base and the ECO (the ECO's
  spares, nets and final timing as on run r26) and was in the base's
  sign-off when this was written. Every check that had ended passed:
  lock, size, design, structure, placement, bench, grid, crossings,
  coverage, equiv, lvs, electrical, parasitics, slack and corners in run
  r27, and rtl and power in a second sign-off of the same database started
  beside it. Gatesim, ir, drc and the ECO's sign-off had not run;
- routed WNS before the ECO stage, -26.2 ps against -20 ps
  (`routed_wns_before_eco` in `tb/pending`);
- sign-off's `rtl` check at a conflict limit of 3,000, the hold cells
  against release 1.1's 500, the routed endpoints' correlation with global
  routing and the kNN as one group (`tb/pending`);
- the patched testbench cannot place a clear in the exact cycle of a set
  from the ports, so the set's priority rests on `equiv`.

The release record lists these and the other known weaknesses, three
surviving mutants among them (Known weaknesses).

## Build and test

The test command, which `.ci/run` calls, is `make ci`. It runs the model's
test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, the ECO configuration's lock, design
and bench on the patched copy, and the flow through global placement with
the checks for unconstrained endpoints, unmatched constraints, macro
placement and supplies, `signoff run --early`, and the floorplan, scan and
spare-cell check. The checks also run on their failing cases. It took
2,677 s on a clean clone of commit d753efc beside a full run (1,057 s for
commit ca576d7 alone), against the 20-minute aim. Each stage saves its
database under `build/algoma_rip/` and reruns only when the content of its
inputs changes.

| Target | Result |
|---|---|
| `signoff` | both final databases and their views, `signoff run` of both configurations with `--record`, then the project's checks on each |
| `synth` ... `final` | one base stage each: `synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`, `groute`, `route`, `eco`, `swap`, `final` |
| `eco1`, `eco1-views`, `eco1-signoff`, `eco1-report` | the ECO's database in `build/eco1/` from the base's final one, its views, its sign-off and checks, and its new paths and changed layers |
| `eco1-src`, `eco1-synth`, `eco1-function`, `check-xcheck-eco` | the patched copy in `build/eco1/src`, its synthesis, its function checks and its four-state reset simulation |
| `views`, `check-views` | the hand-off views of both databases, and their comparison with STA and the GDS |
| `workload`, `workload-bad` | the bench's workload case and `workload_long` under Verilator, outside CI, and its failing case |
| `correlation`, `hold-correlation` | routed against estimated R, C and setup slack, and hold slack by endpoint class (reports, each with a failing case) |
| `picture`, `routed-picture` | the placement and routed pictures, coloured by unit |

`ECO=0` passes the routed database to the swaps unchanged, `SWAP=0` skips
the swaps, `CLOCK_EDITS=0` leaves `flow/clock_edits.tcl` out of the tree
stage, and `NUM_THREADS` sets the thread count (default 8). `eco1` runs the
ECO build, `make OUT=build/eco1 ECO_BUILD=1`, which finds the functions it
taps in the base's netlist with `scripts/eco_match.py`. Three reports run
outside make:

    openroad -python -no_init -no_splash -exit scripts/hold_cells.py DATABASE.odb
    ODB=DATABASE.odb SPEF=FILE.spef VIEW=slow MACRO_PATHS=REPORT openroad -no_init -no_splash -exit scripts/macro_paths.tcl
    ODB=build/algoma_rip/3_pdn.odb SOURCES=sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl

They count the hold cells by the inputs they reach, give each macro's
slack, clock lead and fan-in hold cells (`VIEW=fast` for FF,
`ESTIMATE=placement` or `global_routing` in place of `SPEF`), and write the
bump feed points of `signoff/algoma_rip.common.toml`.

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Hand-off views

`make views` writes them from each final database, each Liberty corner in
its own session from the SPEF with no driving cell and no load on the
ports: `9_final.gds`, and under `views/` the abstract `algoma_rip.lef`,
the Liberty views `algoma_rip_slow.lib`, `_typical.lib` and `_fast.lib`,
the netlist `algoma_rip.v`, the parasitics `algoma_rip.spef` and the
constraints `algoma_rip_func.sdc` and `algoma_rip_shift.sdc`. Release 1.2's
are under `build/algoma_rip/`, and release 1.3's will be the ECO's, under
`build/eco1/`. The integration notes (Algoma-RIP integration) give the
outline, pins, supplies, clocks, resets, port budgets and scan chains.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release record, generated loop reports, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench, the four-state reset bench (both locked) and the pending list |
| `model/` | reference model, case generator and the model's test |
| `eco/` | release 1.3's change: the patch, its design file, the ECO script, its target functions and its path report |
| `tests/cases/` | generated testbench cases and the bad inputs of the project's checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl per stage, driven by the Makefile |
| `scripts/` | the project's own checks, the ECO's net match and layer report, and the layout pictures |
| `signoff/` | sign-off configurations, their shared part and the locked limits |
| `runs/` | table and records of the runs |
