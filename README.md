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

![Placement of run r3, coloured by unit](doc/placement.png)

Placement of run r3 (351.00 x 87.75 um). Red is the compare-select loop,
orange the rest of ingest and the z-buffer, blue the back end, purple the
array, pink the requantiser, green the kNN, brown control, dark grey the
macros.

The block is **not signed off**. It has been synthesised and placed at full
size, and a first clock tree has been built (run r4), which misses its
latency and skew targets and loses setup to -156.9 ps. Routing has not been
run.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock at SS | 937.5 ps, setup slack >= 0 | +3.6 ps placed, ideal clocks, TNS 0 | r3, 1d30938 |
| fabric clock at SS | 2.5 ns | +651 ps placed | r3, 1d30938 |
| hold at SS and FF | >= 0 | +14.7 ps after hold repair at the tree, unrouted | r4, 1d30938 |
| forwarding loop, every path positive at SS | no exception | +33.7 ps worst of 276 registers, placed | r3, 1d30938 |
| point throughput | at most 1000 cycles per 1000 points | 1000 | bench `test=workload`, 1d30938 |
| column time | at most 26,000 cycles | 4,161 | bench `test=workload`, 1d30938 |
| size | about 50,000 placed cells | 84,133 at synthesis, 85,735 placed | r3, 1d30938 |
| outline | 4:1 at 53% starting utilisation | 351.00 x 87.75 um at 53.0% (not frozen) | r3, 1d30938 |
| SLVT share | at most 25% of cells | 0.8% | r3, 1d30938 |
| static IR drop | at most 2% per rail | not measured | |
| routing, DRC, LVS, antennas | clean | not routed | |
| clock insertion and skew | under 350 ps, under 50 ps, ports within 30 ps | 528 ps and 348 ps, first tree | r4, 1d30938 |

## Status

Closed: the specification and interface, the reference model and its
cases, the full RTL, the self-checking testbench (twelve runs, all passing
under `signoff run --only bench`), mutants (27 of 30 and 19 of 20 caught),
the constraints for `func` and `shift`, and the flow through placement with
placed setup met at SS.

Open, each listed in `signoff/pending`:

- the first clock tree misses insertion (528 ps) and skew (348 ps), and
  setup after it is -156.9 ps (run r4);
- routing, extraction, GDS and the hand-off views are scripted but have not
  run, so no sign-off figure exists;
- `COLUMNS` is 4, though 2 would come nearer the planned 50,000 cells; the
  two-column schedule is not built (run r1);
- the placer does not keep the planned bands for control and the kNN
  (run r3);
- surviving mutants: the scan-mode reset bypass in `rst_sync`, the reset
  value of a ring bank's write enable, the array's add enable and the read
  enable of an idle bank, none of which the bench observes;
- the outline is computed from the netlist at each run and is fixed only at
  RTL freeze.

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, `signoff run signoff/algoma_rip.toml --only
lock,design,bench,mutants`, and the flow through global placement with the
checks for unconstrained endpoints, unmatched constraints, macro placement
and supplies, `signoff run --early` on the placed database, and the
floorplan and scan check with its failing case. It takes about 20 minutes
at 8 threads.

Other targets: `make synth`, `floorplan`, `grid`, `gplace`, `place`, `cts`,
`route`, `eco`, `final`, `views` (GDS, LEF, Liberty per corner, netlist,
SPEF, SDC), `picture` and `signoff` (the whole sign-off run and the
project's own scripts). `NUM_THREADS` pins the thread count (default 8).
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
| `scripts/` | floorplan check, four-state script, placement picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the runs |
