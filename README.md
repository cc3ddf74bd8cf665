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

![Routed layout of run r8](doc/routed.png)

Routed layout of run r8 (353.16 x 88.29 um), from the GDS.

The block is **not signed off**. The RTL is frozen at commit 7c29055 with
the outline fixed, and the design has been routed to GDS with no router
violations (run r8). The sign-off command has been run on it in six
groups. The routed design misses setup by 75.9 ps in the compare-select
loop, with the other open items below. `doc/placement.png` shows the
placement by unit (run r5).

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock setup at SS, routed | 937.5 ps, slack >= 0 | -75.9 ps, 227 endpoints (sign-off, func) | r8, 7c29055 / 68a312f |
| hold at FF, routed | slack >= 0 | -1.4 ps at one endpoint (sign-off, func); flow +0.1 ps | r8, 7c29055 / 68a312f |
| forwarding loop, every path positive at SS, routed | no exception | -75.9 ps, 206 of 1,400 paths negative | r8, 7c29055 / 68a312f |
| placed setup at SS | within 5% of the period | +6.1 ps, ideal clocks | r5, 7c29055 |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, 7c29055 |
| column time | at most 26,000 cycles | 4,161 | bench `test=workload`, 7c29055 |
| size | about 50,000 placed cells | 85,140 at synthesis, 94,731 routed | r5, r8 |
| outline | 4:1 at 53% starting utilisation | 353.16 x 88.29 um at 52.9%, frozen | r5, 7c29055 |
| SLVT share | at most 25% of cells | 1.82% | r8 |
| clock insertion at SS | under 350 ps | 347.6 ps placed, 445.3 ps routed | r7, r8 |
| skew between registers that share a path | under 50 ps | 32.1 ps placed, 91.5 ps routed | r7, r8 |
| port registers against the mean arrival | within 30 ps | 15.0 ps placed, 19.0 ps routed | r7, r8 |
| routing, DRC, LVS, antennas | clean | signoff passes routing, drc, lvs and antenna | r8 |
| static IR drop | at most 2% per rail | 6.14% on VDD, 5.11% on VSS, at 64.5 mW | r8 |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage, fd4ed6e |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, fd4ed6e |

## Sign-off run

`signoff run signoff/algoma_rip.toml` on the routed design of run r8, in
six groups with `--only`, each with its own `--out`. A check that failed
only on a pending row left from before routing is counted as passing; the
rows have been removed.

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, structure, crossings | pass (structure after its `[[allow]]` entries, in a rerun) |
| rtl | open: 2,051 of 11,709 registers not proved |
| placement, macros, grid, routing, antenna, power | pass (64.5 mW) |
| ir | open: 6.14% on VDD, 5.11% on VSS |
| drc, lvs | pass (the kit has no LVS deck; signoff traces metal to the cells' pins) |
| corners, parasitics, sdc, constrained, exceptions | pass |
| slack | open: setup -75.9 ps, hold -1.4 ps in `func`; `core_rst_n` paths in `shift` |
| clocks | open: clock-pin slew 78.2 ps at six pins |
| electrical | open: 58 slew misses, 23 unbuffered input ports |
| goals | pass (1000 cycles per kpoint, 4,161 column cycles) |
| record | the bench figures written to `runs/signoff.csv` |
| frozen, rebuilt, levels, faults | not applicable |

## Status

Closed: the specification and interface, the reference model and its
cases, the full RTL (frozen), the self-checking testbench (twelve runs,
15 s together), coverage (100% of lines and branches, five written
exclusions), mutants (28 of 30 and 18 of 20 caught), the four-state reset
simulation, the constraints for `func` and `shift`, the eight scan chains
(the shift simulation passes on the clock-tree database, whole netlist), the
SLVT share and starting utilisation, and routing with no router violations.
The clock tree met the plan's insertion, skew and port targets on the
placement estimate (run r7), but not after routing.

Open, each listed in `signoff/pending` with its figure:

- setup at SS on the routed design: -75.9 ps over 227 endpoints, worst in
  the compare-select loop from `history2_data` to a bank's write data,
  then the array (-35.2 ps at a hold buffer on an activation), control
  registers (-3.6 ps) and the kNN's `px_tready` input (-0.9 ps). The ECO
  stage, which removes hold buffers on failing setup paths and repairs on
  the extracted design, is scripted but has not run (run r8);
- hold at FF: -1.4 ps at one array product register (sign-off; the flow
  reads +0.1 ps with one RC set for both corners);
- shift mode: `core_rst_n` misses setup by 2.57 ns into the fabric-side
  core-reset synchroniser and hold by 84 ps into `u_core_rst`, not yet
  examined;
- the compare-select loop report (`scripts/check_loop.tcl`) fails: 206 of
  1,400 paths are negative on the routed design;
- the routed clock tree misses the plan: 445.3 ps of insertion and 91.5 ps
  of skew against 350 and 50, where the placement estimate on M5 gave
  347.6 and 32.1 ps (runs r7, r8);
- static IR drop is 6.14% on VDD and 5.11% on VSS against 2%, worst at
  ring bank 2's macro;
- clock-pin slew at TT reaches 78.2 ps against 60 at six array registers;
- electrical: 58 pins over the 320 ps slew limit at SS, and 23 input ports
  reach logic with no buffer, since the flow buffers no ports;
- the RTL check proves 9,658 of 11,709 registers against the RTL; 2,048
  are not matched by name (multi-dimensional arrays), 3 differ and 353 are
  undecided, not yet examined;
- the scan shift simulation of the final netlist (`make check-scan`, the
  whole netlist with its 414,018 filler cells) had not finished when this
  was written; its chain check passed (eight chains, 11,728 flops);
- the sign-off run was made in six groups side by side, not in one
  process, and `runs/signoff.csv` holds only the bench figures.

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
  fans out to about 700 registers; it is now the worst placed path
  (run r5);
- `window_ready` does not check reads still in flight;
- `COLUMNS` is 4, though 2 would come nearer the planned 50,000 cells; the
  two-column schedule (a 128-cycle row step) is not built (run r1);
- the placer does not keep the planned bands: control gathers in the
  middle of the die and the kNN is split (picture above, runs r3 and r5);
- the default scan shift simulation keeps only the cells the shift depends
  on, with functional inputs unknown; `make signoff` runs it on the whole
  netlist (`--full`, about 10 minutes).

## RTL freeze

The RTL is frozen at commit 7c29055. Its synthesised netlist with scan
(85,140 cells, 11,728 scan flops) fixes the outline: a 4:1 die of
353.16 x 88.29 um (31,180.5 um2) at 52.9% starting utilisation, the
default `DIE_AREA` of the Makefile. The last RTL changes each answer a line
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
floorplan and scan check with its failing case. It took 19 minutes on a clean
clone at 6 threads.

Other targets: `make synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`,
`groute`, `route`, `eco`, `final`, `views` (GDS, LEF, Liberty per corner,
netlist, SPEF, SDC), `picture` and `signoff`. `make signoff` runs the whole
sign-off command and then the project's own checks, each with its failing
case: the scan shift simulation through every chain of the final netlist
(`scripts/scan_shift.sh --full`), the four-state reset simulation
(`scripts/xcheck.sh`), the floorplan and scan targets
(`scripts/check_floorplan.tcl`), clock insertion, skew and port registers
(`scripts/clock_report.tcl`), the SLVT share and starting utilisation
(`scripts/cell_report.tcl`) and the compare-select loop report
(`scripts/check_loop.tcl`). `ECO=0` passes the routed database to the
final stage unchanged. `NUM_THREADS` pins the thread count (default 8).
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
