# Algoma-RIP

Algoma-RIP is the range-image projection and segmentation slice of an
automotive lidar SoC. It takes the point stream of one 64-beam lidar on a
64-bit AXI4-Stream, projects each point into a 64-row image, keeps the
nearest return of each pixel in a z-buffer ring of 16 columns, labels every
pixel with a small INT8 network (three 3x3 layers and a class layer on a
four-column array), refines the label by a kNN vote over a 5x5 window, and
sends depth and labels per pixel on a second AXI4-Stream. An AHB-Lite
subordinate on the fabric clock holds the configuration, status and
weights. The block is hardened flat in ASAP7 at 937.5 ps (1.067 GHz) as the
level `algoma_rip`, with seven SRAM macros.

![Routed layout of run r10](doc/routed.png)

Routed layout of run r10 (353.16 x 88.29 um), from the GDS.

The block is **not signed off**. The RTL is frozen at commit 7c29055 with
the outline fixed. Run r10 took it from synthesis to GDS with no router
violations, and `signoff run signoff/algoma_rip.toml --record` ran on that
database in one process. Setup misses by 10.9 ps at one endpoint, the
enable of the weight memory's input clock gate. Every path through the
compare-select loop is positive, hold is met at every corner and in both
modes, and the static IR drop is under 2% on both rails. The other open
items are listed below. `doc/placement.png` shows the placement by unit
(run r5).

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | -10.9 ps at one endpoint, a clock-gate enable (sign-off, func) | r10 |
| hold at FF, routed | slack >= 0 | met in `func` and `shift` at SS, TT and FF (sign-off) | r10 |
| forwarding loop, every path positive at SS, routed | no exception | +1.1 ps worst over 276 registers (`scripts/check_loop.tcl`) | r10 |
| placed setup at SS | within 5% of the period | +5.9 ps | r10 |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, 7c29055 |
| column time | at most 26,000 cycles | 4,161 | bench `test=workload`, 7c29055 |
| size | about 50,000 placed cells | 85,121 at synthesis, 94,143 routed | r10 |
| outline | 4:1 at 53% starting utilisation | 353.16 x 88.29 um at 52.85%, frozen | r10, 7c29055 |
| SLVT share | at most 25% of cells | 2.12% | r10 |
| clock insertion at SS | under 350 ps | 371.2 ps routed | r10 |
| skew between registers that share a path | under 50 ps | 34.7 ps routed | r10 |
| port registers against the mean arrival | within 30 ps | 5.3 ps routed | r10 |
| routing, DRC, LVS | clean | no router violations; sign-off passes routing, drc and lvs, the kit has no antenna rules | r10 |
| static IR drop | at most 2% per rail | 1.59% on VDD, 1.47% on VSS, at 65.3 mW | r10 |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage, r10 |
| mutants | 26 of 30, 14 of 20 | pass, four survivors with no effect at the ports | signoff mutants, r10 |

Run r10 is RTL 7c29055, synthesis of commit d0371fd and the flow of commit
706ff5f, with `ECO=0` (the routed database goes to the threshold swaps
unchanged).

## Sign-off run

`signoff run signoff/algoma_rip.toml --record` on the final database of
run r10, in one process. `runs/signoff.csv` holds its figures.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim, goals | pass (1000 cycles per kpoint, 4,161 column cycles) |
| size, structure, equiv, crossings | pass |
| rtl | pass in the rerun: every register proved, 64 array accumulators on random runs |
| placement, macros, grid, routing, power | pass (65.3 mW) |
| ir | pass in the rerun: 1.59% on VDD, 1.47% on VSS |
| drc, lvs | pass (the kit has no LVS deck; signoff traces metal to the cells' pins) |
| corners, parasitics, sdc, constrained, exceptions | pass |
| slack | open: setup -10.9 ps at one clock-gate enable; hold met in both modes |
| clocks | open: clock-pin slew 92.2 ps at TT at three pins |
| electrical | open: 43 slew misses at SS, 28 of them on the shared tie-low net |
| antenna, frozen, rebuilt, levels, faults | not applicable |
| record | figures written to `runs/signoff.csv` |

The verdict of that run was `SIGNOFF FAIL`, from the two stale pending
rows. A second run of `--only rtl,ir,slack,clocks,electrical` with the
current pending list, on the same database, gave rtl and ir PASS and slack,
clocks and electrical OPEN, so every check of the block now passes or
stands in `signoff/pending`.

## Status

Closed: the specification and interface, the reference model and its
cases, the full RTL (frozen), the self-checking testbench (twelve runs),
coverage (100% of lines and branches, five written exclusions), the
mutant runs, the four-state reset simulation, the constraints for `func`
and `shift`, the eight scan chains (the shift simulation of the whole final
netlist passes), routing with no router violations,
the compare-select loop report, the static IR drop, hold in both modes,
clock skew and port registers, the SLVT share and starting utilisation,
and sign-off's rtl and equivalence checks, which prove every register
since synthesis keeps the RTL's flop names.

Open, each listed in `signoff/pending` with its figure:

- setup at SS misses by 10.9 ps at one endpoint, the enable of the weight
  memory's input clock gate (`u_backend.u_weights.u_input_gate`). The path
  starts at the sequencer's column counter and runs through the step start,
  all SLVT already, to a gate whose clock arrives 150 ps before the
  register that launches it;
- slew at SS: 43 pins over 320 ps, 28 of them (the only ones at TT and FF)
  the inputs fed by the single `TIELOx1` that synthesis shares among all
  constant outputs; the floorplan stage needs `repair_tie_fanout`;
- the routed clock tree has 371.2 ps of insertion against the plan's
  350 ps (`scripts/clock_report.tcl`);
- clock-pin slew at TT reaches 92.2 ps against 60 at three pins around
  ring bank 1's `read_done`.

The ECO stage that repairs the routed database and routes the changes
again (`ECO=1`) works, but its detailed routing took over an hour on run
r8's database and did not finish on run r10 in the time given. The
threshold swaps, which change no wire, closed the loop instead (runs r9
and r10).

Known weaknesses, found by reading the design and by the mutant runs, not
yet addressed:

- four mutants survive and no bench run can catch them, since none changes
  anything at the ports. Each was traced cycle by cycle and simulated
  against the unmutated RTL with the port values compared every cycle over
  24 runs: a ring bank's write enable leaving reset at 1 writes zeros to
  word 0 before the clear that follows every core reset rewrites the whole
  bank, and nothing reads the bank before that; the array's add enable
  stuck at 1 only changes sums that the first tap of the next group
  overwrites; `l3_end` stuck at 0 lets layer 3 work on steps after a run has
  ended, whose results every later run rewrites before use; an idle bank's
  read enable stuck at 1 changes read data only in cycles that no reader
  samples;
- the requantiser's input buffer reaches its full four groups on
  back-to-back steps, with no stall and no margin;
- the step start is combinational from `knn_ready` and `window_ready` and
  fans out to about 700 registers; it is the one setup miss above;
- `window_ready` does not check reads still in flight;
- `COLUMNS` is 4, the planned value, though 2 would come nearer the
  estimate of 50,000 cells; the two-column schedule is another architecture
  and is not built (run r1);
- the placer does not keep the planned bands: control gathers in the
  middle of the die and the kNN is split (runs r3 and r5);
- the compare-select loop loses about 85 ps between global and detailed
  routing (runs r8 and r10), so repair at global route cannot be trusted
  for it;
- the hand-off Liberty views are written with the SDC's driving cell on
  the clock ports, which adds that cell's delay to every arc.

## RTL freeze

The RTL is frozen at commit 7c29055. Its synthesised netlist with scan
(85,140 cells, 11,728 scan flops) fixes the outline: a 4:1 die of
353.16 x 88.29 um (31,180.5 um2) at 52.9% starting utilisation, the
default `DIE_AREA` of the Makefile. Since commit d0371fd, synthesis maps
register arrays word by word so that every flop keeps its RTL name; the
netlist has 85,121 cells and 11,720 scan flops at the same utilisation. The
last RTL changes each answer a line
of a report (runs r4 and r5): the back end's registered run end, the
registered end tests and `l1_seq` increments, and the per-column
activations. Later RTL changes need a reason from a report, a review or a
failing test.


## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement with the
checks for unconstrained endpoints, unmatched constraints, macro placement
and supplies, `signoff run --early` on the placed database, and the
floorplan and scan check with its failing case. It took 17 minutes on a clean
clone beside a sign-off run (commit 3fce7f8).

Other targets: `make synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`,
`groute`, `route`, `eco`, `swap` (a fresh extraction of the ECO's result and
threshold swaps on it, which change no wire), `final`, `views` (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC), `picture` and `signoff`. `make signoff` runs the whole
sign-off command and then the project's own checks, each with its failing
case: the scan shift simulation through every chain of the final netlist
(`scripts/scan_shift.sh --full`), the four-state reset simulation
(`scripts/xcheck.sh`), the floorplan and scan targets
(`scripts/check_floorplan.tcl`), clock insertion, skew and port registers
(`scripts/clock_report.tcl`), the SLVT share and starting utilisation
(`scripts/cell_report.tcl`) and the compare-select loop report
(`scripts/check_loop.tcl`). `ECO=0` passes the routed database to the
final stage unchanged. `scripts/power_sources.tcl` writes the bump feed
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
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench and the four-state reset bench |
| `model/` | reference model, case generator and the model's test |
| `tests/cases/` | generated testbench cases and the floorplan check's bad case |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl per stage, driven by the Makefile |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the runs |
