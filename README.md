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
level `algoma_rip`, with seven SRAM macros and 720 spare cells.

![Routed layout of run r30](doc/routed.png)

Routed layout of run r30 (commit c359af6, release 1.5, 340.20 x 85.05 um),
drawn from its final DEF by `scripts/routed_picture.py`, cells coloured by
unit.

Release 1.5 is commit c359af6, signed off in run r30, and the commits after
it change documents, records and one testbench comment only. It mends the AHB subordinate's first
fabric reset after power-up: a state that powered up as a pending transfer
was held through the reset, which stalled a bus parked on the block and
ended the next data phase with ERROR. A fabric reset now ends a pending
data phase with ERROR at once and leaves the subordinate idle whatever
state it held (Algoma-RIP specification, Fabric reset alone). Release 1.4
(commit 2e637b5, run r29) carried `ERRORS` bit 1 (Algoma-RIP interface,
Register map) in its RTL and mended three defects at the ports, and
release 1.3 (candidate e766238) was never established. The [release record](doc/releases.rst) (Algoma-RIP releases)
gives every release with its runs, commits and figures, and the known
weaknesses.

## Targets and results

Figures of run r30 (commit c359af6), sign-off unless the row says otherwise.

| Target | Specification | Result |
|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | +29.3 ps (`func`, `u_backend.multiply_part[0]` to array column 0's `product_q[125]`) |
| hold at FF, routed | slack >= 0 | +8.5 ps in `func` and `shift` (`u_backend.collect[14]` to `u_tile_a.write_data_q[14]`) |
| forwarding loop, every path positive at SS, routed | no exception | +75.8 ps worst over 276 registers in the final design, +72.8 ps on the route stage's database before the ECO stage (`scripts/check_loop.tcl`) |
| placed setup at SS | within 5% of the period | +7.8 ps (flow) |
| point throughput | at most 1000 cycles per 1000 points | 1000 (bench `test=workload`) |
| column time | at most 26,000 cycles | 8,192 (bench `test=workload`) |
| a revolution's last pixel with no later point | within (64 W + 265) steps of its `pt_tlast` (specification, Wavefront) | 74,686 cycles at W 5 against 74,880 (bench `test=config`) |
| size | planned 75,723 cells at synthesis (specification, Planned size) | 76,949 at synthesis, 81,058 placed and routed |
| outline | 4:1 at 53% starting utilisation | 340.20 x 85.05 um at 53.36%, frozen at 6ca99aa; `die_area_um2` 28,934.01 against the specification's 28,934.0 um2 |
| spare cells | 0.5% to 2% of the placed cells, every point within 25 um (specification, Spare cells) | 720 in 36 clusters, 0.9%, farthest point 21.7 um |
| SLVT share | at most 25% of cells | 2.71% of 81,058 cells (`scripts/cell_report.tcl`) |
| clock insertion at SS | under 350 ps | 315.4 ps to the latest register (`scripts/clock_report.tcl`); sign-off's mean arrival 274.9 ps |
| skew between registers that share a path | under 50 ps | 22.7 ps (`scripts/clock_report.tcl`) |
| port registers against the mean arrival | within 30 ps | 21.4 ps (clock report); 19.9 ps in sign-off against its 46.9 |
| clock-pin slew | 60 ps at TT | 39.9 ps |
| slew | 320 ps at SS | 235.1 ps |
| routing, DRC, LVS | clean | no router violations, sign-off drc and lvs pass; the kit has no antenna rules |
| static IR drop | at most 2% per rail | 1.29% on VDD, 1.12% on VSS, at 61.11 mW |
| coverage | 90% of lines and branches | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 96.7% of all (29 of 30), 90% of control (18 of 20); three survivors, in the release record |

## Sign-off

Run r30 was `make -j3 signoff` of commit c359af6 in a clean clone beside
the locked files, with empty build and home folders, the Makefile's
defaults and no stage started by hand, in 89 minutes. Sign-off's
verdict was

    SIGNOFF PASS algoma_rip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check below passed in the same run, each also failing on its bad case. The release record gives the releases before it (Algoma-RIP releases). The run's record is
[Run r30: release 1.5](runs/r30_release_1_5.rst), and `runs/signoff.csv` and
`doc/loop_report.txt` come from it.

| Project check | Result in run r30 |
|---|---|
| scan shift through every chain of the final netlist (`scripts/scan_shift.sh --full`) | pass: 11,429 flops on 8 chains (1,619 x 2, 1,618 x 5, 101), 272 s; fails on swapped links |
| four-state reset simulation (`scripts/xcheck.sh`) | pass |
| first fabric reset after power-up (`scripts/ahb_powerup.sh`) | pass: 64 of 64 starts (8 state codes, 4 synchroniser values, alone with IDLE parked and shared with a read at the third edge after release); 4 starts alone not OKAY at the third edge, within the specification's bound of the fifth; fails on release 1.4's subordinate (50 of 64) |
| floorplan, scan and spare-cell targets (`scripts/check_floorplan.tcl`) | pass |
| clock report (`scripts/clock_report.tcl`) | pass: insertion 315.4 ps against 350, skew 22.7 ps, port registers 21.4 ps; fails on a late port register |
| cell report (`scripts/cell_report.tcl`) | pass: SLVT 2.71% of 81,058 cells, starting utilisation 53.36%; fails on an SLVT back end |
| loop report (`scripts/check_loop.tcl`) | pass: 276 registers, 1,397 paths, worst +72.8 ps on the route stage's database and +75.8 ps in the final design against 20 ps, no exception of either mode; fails on a bar of one period and on a multicycle path |
| views (`scripts/check_views.tcl`, `scripts/check_view_pins.py`) | pass: slow, typical and fast Liberty within 2 ps of STA, the 244 LEF pins match the GDS and the floorplan; fails on a changed setup value in each view and on moved pins |

## Status

Release 1.5 meets every target of the table above and passes every check
of sign-off and every project check (run r30).

Open:

- sign-off's `rtl` check at a conflict limit of 3,000, the hold cells (765)
  against release 1.1's 500, the routed endpoints' correlation with global
  routing and the kNN as one group (`tb/pending`);
- after power-up, a subordinate state that reads as a pending data phase
  can give one ERROR pair, ending at the fifth `fab_clk` edge at the
  latest, when the fabric reset synchroniser also powers up released, since
  it cannot be told from a transfer pending at a later reset
  (`scripts/ahb_powerup.sh`);
- the far-sequence tests check the first two columns of revolutions that
  would take 0.5 to 0.9 billion cycles, and the drain's bound is checked at
  a W of 5 only.

The release record lists these and the other known weaknesses, the three
surviving mutants among them (Known weaknesses).

## Build and test

The test command, which `.ci/run` calls, is `make ci`. It runs the model's
test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement
with the checks for unconstrained endpoints, unmatched constraints, macro
placement and supplies, `signoff run --early`, and the floorplan, scan and
spare-cell check, each also on its failing case, and the first fabric
reset after power-up (`scripts/ahb_powerup.sh`) with its failing case. It
took 561 s on a clean clone of commit 925abe1 with an empty home folder
and nothing else running, against the 20-minute aim (992 s on c359af6
beside run r30).
Each stage saves its database under `build/algoma_rip/` and reruns only
when the content of its inputs changes.

| Target | Result |
|---|---|
| `signoff` | the final database and its views, `signoff run --record`, then the project's checks |
| `synth` ... `final` | one stage each: `synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`, `groute`, `route`, `eco`, `swap`, `final` |
| `views`, `check-views` | the hand-off views, and their comparison with STA and the GDS |
| `workload`, `workload-bad` | the bench's workload case and `workload_long` under Verilator, outside CI, and its failing case |
| `correlation`, `hold-correlation` | routed against estimated R, C and setup slack, and hold slack by endpoint class (reports, each with a failing case) |
| `picture`, `routed-picture` | the placement and routed pictures, coloured by unit |
| `check-ahb-powerup`, `check-ahb-powerup-bad` | the first fabric reset from every power-up state of the subordinate and the synchroniser, and the same on release 1.4's subordinate, which must fail; a bench of its own (`tb/ahb_powerup_tb.sv`), since the sign-off bench may not write inside the design |

`ECO=0` passes the routed database to the swaps unchanged, `SWAP=0` skips
the swaps, `CLOCK_EDITS=0` leaves `flow/clock_edits.tcl` out of the tree
stage, and `NUM_THREADS` sets the thread count (default 8). Three reports
run outside make:

    openroad -python -no_init -no_splash -exit scripts/hold_cells.py DATABASE.odb
    ODB=DATABASE.odb SPEF=FILE.spef VIEW=slow MACRO_PATHS=REPORT openroad -no_init -no_splash -exit scripts/macro_paths.tcl
    ODB=build/algoma_rip/3_pdn.odb SOURCES=sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl

They count the hold cells by the inputs they reach, give each macro's
slack, clock lead and fan-in hold cells (`VIEW=fast` for FF,
`ESTIMATE=placement` or `global_routing` in place of `SPEF`), and write the
bump feed points of `signoff/algoma_rip.common.toml`.

Release 1.3's metal-only ECO is kept under `eco/` with `scripts/eco_match.py`
and `scripts/def_layers.py`, outside the build and CI, since release 1.4
carries `ERRORS` bit 1 in its RTL. They run at commit e766238, where `make
eco1` builds the ECO on that commit's base and `make eco1-signoff` signs it
off with `eco/algoma_rip_eco1.toml` (then `signoff/algoma_rip_eco1.toml`).

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Hand-off views

`make views` writes them from the final database, each Liberty corner in
its own session from the SPEF with no driving cell and no load on the
ports: `9_final.gds`, and under `views/` the abstract `algoma_rip.lef`,
the Liberty views `algoma_rip_slow.lib`, `_typical.lib` and `_fast.lib`,
the netlist `algoma_rip.v`, the parasitics `algoma_rip.spef` and the
constraints `algoma_rip_func.sdc` and `algoma_rip_shift.sdc`, all under
`build/algoma_rip/`. The integration notes (Algoma-RIP integration) give
the outline, pins, supplies, clocks, resets, port budgets and scan chains.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release record, generated loop report, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench, the four-state reset bench and clock-gate model (both locked), the fabric reset's power-up bench, and the pending list |
| `model/` | reference model, case generator and the model's test |
| `eco/` | release 1.3's ECO (commit e766238): patch, design file, sign-off configuration, script, target functions and path report |
| `tests/cases/` | generated testbench cases and the bad inputs of the project's checks |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl per stage, driven by the Makefile |
| `scripts/` | the project's own checks, reports and layout pictures, and release 1.3's net match and layer report |
| `signoff/` | sign-off configuration, its shared part and the locked limits |
| `runs/` | table and records of the runs |
