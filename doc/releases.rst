Algoma-RIP releases
===================

Algoma-RIP, the range-image projection and segmentation block hardened
flat in ASAP7 as ``algoma_rip``, has had five releases, 1.0 to 1.2, 1.4
and 1.5. Release 1.3 was never established. Each release is a commit
whose databases come from one ``make signoff`` run in a clean clone, and
each run has a record of its own in the runs folder (Runs).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Result
   * - 1.5
     - c359af6
     - r30
     - ``SIGNOFF PASS`` with the lock (28 checks), every project check passes
   * - 1.4
     - 2e637b5
     - r29
     - ``SIGNOFF PASS`` with the lock (28 checks), every project check passes
   * - 1.3
     - candidate e766238, not released
     - r26, r27
     - no clean run ended
   * - 1.2
     - a587a75
     - r25
     - ``SIGNOFF PASS`` with the lock (28 checks), every project check passes
   * - 1.1
     - 3f4fbca, databases from 707948c
     - r21, r21b
     - ``SIGNOFF PASS`` (27 checks), every project check passes in run r21b
   * - 1.0
     - 8670937
     - r14
     - ``SIGNOFF PASS``, the clock report fails on the insertion delay (398.6 ps against 350 ps)

No earlier release was run again for release 1.4 or 1.5, and neither
release 1.0 nor release 1.1 for release 1.2. A second clean run of release 1.1 is
described at the end of its section. Each stays buildable from its own
commit.

Release 1.5
-----------

Release 1.5 is commit c359af6. Its databases come from run r30, ``make -j3
signoff`` of that commit in a clean clone beside the locked files, with
empty build and home folders, the Makefile's defaults and no stage started
by hand, in 89 minutes (from 17:16 UTC). Sign-off gave ``SIGNOFF PASS``
for ``algoma_rip`` with the lock check (28 checks), and every project check
passed in the same run. The record of the run is Run r30: release 1.5.
``runs/signoff.csv``, ``doc/loop_report.txt`` and the README's routed
picture come from run r30.

The release mends one defect at the ports. The AHB subordinate's state has
no reset, and release 1.4 held a transfer through a fabric reset by that
state, so a state that powered up as a pending transfer was held through
the first reset: the bus stalled through it, and the next data phase after
release ended with ERROR, an IDLE one with the block alone on the bus or a
read taken at the third edge with another subordinate. The reset now ends
a pending data phase with the ERROR pair at once and leaves the subordinate
idle whatever state it held (Algoma-RIP specification, Fabric reset
alone). A held transfer's ERROR therefore comes in the two cycles after the
edge that finds it pending, not after release, and IDLE and BUSY still get
a zero-wait OKAY in every cycle. ``scripts/ahb_powerup.sh`` starts the
subordinate from each of its state codes and the synchroniser from each of
its values, and fails on release 1.4's subordinate (commit 3d6ffba). Under
``scan_mode`` a cut data phase now ends two edges after the first low edge
of ``fab_rst_n``, so the sign-off bench checks the fabric synchroniser's
``scan_mode`` bypass on its own again, which release 1.4 listed as a known
weakness: with that bypass tied off, ``test=core_reset`` fails (Run r30:
release 1.5, Tests). The Makefile's KLayout technology rule makes its log
folder, which stopped the first start of run r30 (commit c359af6). Every
other function stays as in release 1.4, with the figures that the
documents give for it: one point a cycle, the column time of 8,192 cycles,
the bound on a revolution's last pixel, ``ERRORS`` bit 1 and the responses
of every later fabric reset apart from the held transfer's timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run r29)
     - Release 1.5 (run r30)
   * - setup at SS, sign-off
     - +23.2 ps
     - +29.3 ps
   * - hold at FF, both modes, sign-off
     - +7.4 ps
     - +8.5 ps
   * - routed WNS before the ECO stage
     - -3.7 ps
     - -4.4 ps
   * - loop on the route stage's database and final
     - +79.6 and +79.5 ps
     - +72.8 and +75.8 ps
   * - clock insertion, skew, port registers (clock report)
     - 328.2, 36.0, 28.5 ps
     - 315.4, 22.7, 21.4 ps
   * - cells at synthesis, placed, standard-cell area
     - 76,901, 81,254, 11,213 um2
     - 76,949, 81,058, 11,190 um2
   * - hold cells
     - 963
     - 765
   * - power at TT, IR drop on VDD and VSS
     - 61.33 mW, 1.29%, 1.12%
     - 61.11 mW, 1.29%, 1.12%

Open after release 1.5: sign-off's ``rtl`` check at a conflict limit of
3,000, the hold cells against release 1.1's 500, the routed endpoints'
correlation with global routing and the kNN as one group (``tb/pending``),
and the known weaknesses below.

Release 1.4
-----------

Release 1.4 is commit 2e637b5. Its databases come from run r29, ``make -j3
signoff`` of that commit in a clean clone beside the locked files, with
empty build and home folders, the Makefile's defaults and no stage started
by hand, in 93 minutes (from 14:08 UTC). Sign-off gave ``SIGNOFF PASS``
for ``algoma_rip`` with the lock check (28 checks), and every project check
passed in the same run. The record of the run is Run r29: release 1.4.

The release keeps release 1.3's spare cells in the base layers and carries
``ERRORS`` bit 1 in its RTL, model and testbench, where release 1.3 made it
a metal-only ECO. It mends three defects at the ports, each with a
testbench test that failed on the RTL before the mend (messages of commits
d039bc0 and cf1b57c):

- a revolution whose ``pt_tlast`` was followed by no point kept its last
  four columns and eight rows until the next revolution's points closed
  that revolution's first columns, since the kNN and the output lag layer
  1 by 264 pixels. The sequencer now drains and restarts at the
  revolution's start (Algoma-RIP specification, Wavefront), and the
  revolution's last pixel leaves within ``(64 W + 265)`` steps of its
  ``pt_tlast``;
- sequence numbers were ordered by the sign of a 17-bit difference, which
  failed once they lay 2^16 or more apart (``COL_SCALE`` above 32,768, or
  empty revolutions taken while the output waits). They are 19 bits wide,
  and a point with ``pt_tlast`` waits at P3 while the next revolution
  would start 2^17 or more columns past ``base`` (Ring admission and
  closing);
- the AHB subordinate answered every fabric reset with the first cycle of
  an ERROR and a low ``ahb_hreadyout``, which stopped a bus parked on it
  with IDLE. A transfer pending at the reset, or taken during it, now
  waits with OKAY and ends with the two-cycle ERROR, and IDLE and BUSY get
  a zero-wait OKAY. Release 1.5 ends such a transfer with ERROR at once
  instead, since the wait through the reset also held a state that powered
  up as a transfer.

The ECO stage's setup repair runs without rebuffering, which had stopped
run r28 on RSZ-0074 (Run r28: the ECO stage stopped by rebuffering). The
documents also correct five statements about ``STATUS`` bits 3 and 4, the
``pt_tlast`` that a stop takes, points without a return and the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r25)
     - Release 1.4 (run r29)
   * - setup at SS, sign-off
     - +29.1 ps
     - +23.2 ps
   * - hold at FF, both modes, sign-off
     - +5.9 ps
     - +7.4 ps
   * - routed WNS before the ECO stage
     - +10.6 ps
     - -3.7 ps
   * - loop on the route stage's database and final
     - +63.3 and +63.4 ps
     - +79.6 and +79.5 ps
   * - clock insertion, skew, port registers (clock report)
     - 332.1, 37.6, 24.8 ps
     - 328.2, 36.0, 28.5 ps
   * - cells at synthesis, placed, standard-cell area
     - 75,924, 79,433, 10,992 um2
     - 76,901, 81,254, 11,213 um2
   * - hold cells
     - 951
     - 963
   * - power at TT, IR drop on VDD and VSS
     - 61.15 mW, 1.29%, 1.13%
     - 61.33 mW, 1.29%, 1.12%

Open after release 1.4: sign-off's ``rtl`` check at a conflict limit of
3,000, the hold cells against release 1.1's 500, the routed endpoints'
correlation with global routing and the kNN as one group (``tb/pending``),
and the known weaknesses below.

Release 1.3 (not released)
--------------------------

Release 1.3 put spare cells into the base layers and made one late
functional change on them as a metal-only ECO: ``ERRORS`` bit 1 is set
while a point waits at P3 because the ring is full (Algoma-RIP
interface, Register map). Its candidate was commit e766238. No clean ``make
-j3 signoff`` of that commit ended (run r27 was stopped in the base's
sign-off), so release 1.3 was never established. Release 1.4 keeps its
spare cells and carries the bit in the RTL. The ECO's patch, script,
design file and sign-off configuration stay under ``eco/``, outside the
build and CI, and run at commit e766238 (``make eco1``, ``make
eco1-signoff``). The runs behind each figure below are named with it.

Base
~~~~

The base's RTL, constraints and locked testbench are those of release 1.2.
The flow adds 720 spare cells after global placement (``flow/spares.tcl``,
Algoma-RIP specification, Spare cells), 36 clusters of 19 cells and a tie cell on a
12 x 3 grid, 0.9% of the placed cells, with no point of the standard-cell
area more than 21.7 um from a cluster against the plan's 25 um. The ECO
stage puts a delay cell on every endpoint that its hold repair leaves under
10 ps. On a routed database of release 1.2's flow (probe r24b) the repair
had stayed on ``u_backend.multiply_first`` for 140 iterations, buffering
other nets, and given up (RSZ-0064). Run r26 (commit
e8dd1a8) built this base and failed sign-off's ``grid`` and ``ir`` on the
spares' supply pins, which ``global_connect`` had passed over, and
``gatesim`` on a time-out while the machine was shared. Commit 9e62fb1
joins the supplies. Runs r26 and r27 give the same stage figures. In run
r27 every sign-off check of the base that had ended when this was written
passed, ``grid`` among them, and a second sign-off of the same database
started beside it passed ``rtl`` and ``power`` as well. ``gatesim``,
``ir`` and ``drc`` had not run, and neither had the ECO's sign-off. Run r27's ECO took the
same spares and rerouted the same 24 nets as on run r26, with the same
final timing (+27.5 ps setup, +8.1 ps hold in the flow's report).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r25)
     - Release 1.3 base
   * - setup at SS, sign-off
     - +29.1 ps
     - +27.5 ps (run r26)
   * - hold at FF, sign-off
     - +5.9 ps
     - +9.7 ps (run r26)
   * - routed WNS before the ECO stage
     - +10.6 ps
     - -26.2 ps (runs r26 and r27), against the -20 ps kept from release 1.2
   * - loop on the route stage's database and final
     - +63.3 and +63.4 ps
     - +72.3 and +72.3 ps (run r26, flow reports)
   * - placed cells, standard-cell area
     - 79,433, 10,992 um2
     - 80,243, 11,089 um2 (run r26)
   * - power at TT
     - 61.15 mW
     - 61.12 mW (run r26)

The routed WNS before the ECO stage is the configuration registers' read
multiplexer, which loses 31.7 ps from global to detailed routing (record
of run r26). It is listed in ``tb/pending`` (``routed_wns_before_eco``).

ECO
~~~

The change's RTL (``ring_control``, ``control_registers`` and the ports
between them), the model's change and the testbench's change are the
patch ``eco/ring_full.patch``. ``make eco1-src`` applies it to a copy in
``build/eco1/src``. The patched copy passes its testbench, with 100% of
lines and branches and 29 of 30 mutants killed (18 of 20 in control
logic), and the four-state reset simulation. ``eco/ring_full.tcl`` starts
from the base's final database, finds the functions it needs in the base's
netlist by ``scripts/eco_match.py``, and rewires the nearest unused spares.

On run r26's final database (record of run r26) it took nine gates from
clusters 27 and 28 (two NAND2, two NOR2, two AND2, two OR2, an AOI21) and
the flip-flop ``spare_c27_sdfh_0``, clocked from the leaf that clocks the
head of its scan link and stitched into chain 0 after
``u_backend.u_sequencer.lead[8]``. It rewired 24 nets, and the router moved
41 more (65 in sign-off's ``nets_rerouted``). Wires or vias changed on M1
to M7 and V1 to V6, and no cell was added, removed, moved or resized. The
new paths had +219.9 ps of setup at SS into the flip-flop and +72.2 ps
into the read register, and +60.8 and +49.0 ps of hold at FF. Sign-off of
that database passed ``equiv`` against the resynthesised patched RTL,
``rtl``, ``gatesim`` (the patched testbench's twelve runs on the ECO's
netlist), ``drc``, ``lvs``, ``slack`` and ``frozen``'s base-layer, port,
pin and outline items.

Release 1.2
-----------

Release 1.2 is commit a587a75. Its databases come from run r25, ``make -j3
signoff`` of that commit in a clean clone beside the locked files, with
empty build and home folders, the Makefile's defaults (``NUM_THREADS=8``,
``CLOCK_EDITS=1``, ``ECO=1``) and no stage started by hand, in 148 minutes
(from 18:52 UTC). Sign-off gave ``SIGNOFF PASS`` for ``algoma_rip`` with
the lock check (28 checks): setup +29.1 ps at SS, hold +5.9 ps at FF in
both modes, port registers within 23.3 ps of the mean arrival, clock-pin
slew, slew and load within their limits, the static IR drop 1.29% on VDD
and 1.13% on VSS, and routing, DRC and LVS clean. Every project check
passed in the same run, and the latest register is reached 332.1 ps after
the clock pin at SS, against the plan's 350 ps. The record of the run is
Run r25: release 1.2. ``runs/signoff.csv``, ``doc/loop_report.txt`` and
the routed picture of the README come from run r25. The commits after
a587a75 up to ae2d354 change documents only.

Release 1.2 takes back the hold cells' area and power by design, with no
change of function. The release takes the hold cells from run r21's 5,843
to 951 and the power from 61.25 to 61.15 mW. The RTL stays frozen at
6ca99aa but for the depth window's bank register (commits 3f4ebdd and
2c34302, below). Run r23 (commit 2c34302) was its first candidate and
failed sign-off's ``clocks`` check. Run r24 (commit ea8109c) signed off
with the clock report's insertion delay failed, and run r25 (commit
a587a75) is the release. Each figure is from the run named in its column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r23
     - Run r24
     - Run r25
   * - sign-off
     - PASS
     - FAIL (``clocks``, port skew 62.0 ps)
     - PASS with the lock
     - PASS with the lock
   * - project checks
     - all pass (r21b)
     - clock report, loop fail
     - clock report fails (insertion)
     - all pass
   * - hold cells in the final design (scan inputs, macro inputs, other)
     - 5,843 (4,059, 642, 1,142), 595.8 um2
     - 1,331 (7, 271, 1,053), 135.8 um2
     - 914 (5, 221, 688), 93.3 um2
     - 951 (2, 232, 717), 97.1 um2
   * - hold cells at the tree stage, global routing
     - 5,775, 5,794
     - 953, 1,046
     - 814, 821
     - 781, 802
   * - hold cells' own power at TT, workload
     - 0.208 mW
     - 0.165 mW
     - 0.141 mW
     - 0.141 mW
   * - cells, standard-cell area
     - 84,134, 11,466 um2
     - 79,817, 11,032 um2
     - 79,404, 10,989 um2
     - 79,433, 10,992 um2
   * - routed wire length
     - 567,023 um
     - 561,848 um
     - 560,288 um
     - 560,374 um
   * - power at TT, workload (clock, sequential, combinational, macros)
     - 61.25 mW (6.21, 6.13, 4.30, 44.60)
     - 61.44 mW (6.44, 6.13, 4.27, 44.60)
     - 61.14 mW (6.16, 6.12, 4.25, 44.60)
     - 61.15 mW (6.17, 6.12, 4.26, 44.60)
   * - setup at the tree stage, global routing, detailed routing, final
     - +8.3, +4.9, -13.1, +26.3 ps
     - +0.4, +5.0, -23.3, +12.1 ps
     - +10.0, +5.3, -7.3, +29.7 ps
     - +9.8, +4.9, +10.6, +29.1 ps
   * - hold at the tree stage, global routing, detailed routing (flow), final at FF (sign-off)
     - +14.7, +10.1, +1.5, +6.7 ps
     - +8.0, +8.0, -9.1, +0.9 ps
     - +7.8, +8.4, +5.7, +10.4 ps
     - +7.8, +8.2, +4.5, +5.9 ps
   * - loop at the tree stage, global routing, detailed routing, final
     - +30.8, +67.9, +62.5, +62.6 ps
     - +13.1, +35.5, +23.9, +12.1 ps
     - +54.4, +71.8, +62.9, +64.5 ps
     - +63.3, +70.1, +63.3, +63.4 ps
   * - ECO stage
     - 67 resized, 49 hold cells, 190 nets rerouted
     - 282 resized, 2 setup buffers splitting loads, 285 hold cells, 732 nets rerouted
     - 184 resized (36 up, 148 in threshold), 93 hold cells, 325 nets rerouted; no setup, slew or load buffer
     - 56 resized (18 up, 38 in threshold), 1 setup buffer splitting loads, 149 hold cells, 409 nets rerouted; no slew or load buffer
   * - clock report: insertion, skew, port registers
     - 320.0, 30.7, 11.6 ps
     - 383.2, 66.1, 35.4 ps
     - 352.0, 44.4, 28.3 ps
     - 332.1, 37.6, 24.8 ps
   * - sign-off port skew at SS (limit 46.9 ps), mean arrival
     - 17.1 ps, 273.1 ps
     - 62.0 ps, 283.5 ps
     - 26.7 ps, 297.0 ps
     - 23.3 ps, 283.9 ps
   * - static IR drop on VDD
     - 1.31%
     - 1.44%
     - 1.29%
     - 1.29%

The clock report's port registers for runs r21 and r23 come from its
search before commit ea8109c, which crossed buffers and inverters alone.
The present search, across any logic as sign-off counts them, gives
+67.8 ps on run r23's final database.

Sign-off's checks in run r25 (verdict ``SIGNOFF PASS algoma_rip: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - pass: 48 locked files unchanged, every pending row on the locked list
   * - design, bench, coverage, mutants, gatesim, goals
     - pass (1000 cycles per kpoint, 8,192 column cycles)
   * - size, structure, equiv, crossings
     - pass
   * - rtl
     - pass in 1,580 s: 11,339 of 11,371 registers' next states proved, the 32 array accumulators on random cycles; ABC at a conflict limit of 3,000
   * - placement, macros, grid, routing, power
     - pass (61.15 mW)
   * - ir
     - pass: 1.29% on VDD, 1.13% on VSS
   * - drc, lvs
     - pass (the kit has no LVS deck; sign-off traces metal to the cells' pins)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup and hold pass at every corner in both modes
   * - clocks
     - pass: clock-pin slew 32.5 ps at TT, port registers 23.3 ps from the mean at SS
   * - electrical
     - pass: worst slew 261.2 ps at SS
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable (no antenna rules in the kit, nothing frozen or rebuilt, no hardened block, no fault list)
   * - record
     - not applicable (record wrote its figures to ``runs/signoff.csv``)

Worst paths at sign-off in run r25:

.. code-block:: text

    func, SS, setup +29.1 ps: u_control.u_bridge_core.access_address[0] to u_control.u_registers.cfg_quant[598]
    func, SS, hold +29.7 ps: u_backend.operand_first to u_backend.multiply_first
    func, FF, hold +5.9 ps: as at SS
    shift, SS, setup +565.1 ps: u_control.u_bridge_core.ack_rdata[29] to u_control.u_ahb.ahb_hrdata[29]
    shift, FF, hold +5.9 ps: as in func
    func, SS, slew 261.2 ps: u_control.u_ahb._156_/A1

Closed in release 1.2 (run r25 unless named):

- sign-off's ``rtl`` check passes inside the full run with no register of
  the depth window in its ``points.txt`` (commits 3f4ebdd and 2c34302; runs
  r23, r24 and r25), and the release 1.1 section below says why a second
  clean run of release 1.1 did not reproduce its verdict;
- the scan chains are stitched again on the built tree: 10,680 of 11,354
  links join two flip-flops of one leaf (4,153 as stitched at placement)
  and 41 cross clock gates (3,971), and the scan inputs hold 2 hold cells
  (4,059 in run r21). The integration notes give the chains and the
  ordering rule (Algoma-RIP integration, Scan);
- the hold repair margins are set from ``make hold-correlation`` (8 ps at
  the tree stage and global routing, 10 ps at the ECO stage), and hold at
  FF is +5.9 ps in both modes against the target of +5 ps;
- the macros clock ahead of their registers from a buffer of their own on
  the trunk, 37 to 93 ps at SS over the registers that launch into them,
  with at least 345.6 ps of setup into every macro input
  (``scripts/macro_paths.tcl``, ``scripts/clock_report.tcl``);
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

Closed over the whole project at release 1.2: the specification and
interface, the reference model and its cases, the two-column RTL (frozen
at 6ca99aa) with every item of the review of the two-column change tested
(Design review, Review of the two-column change), the self-checking
testbench (twelve runs, with assertions on the requantiser's buffer, the
tile ports, the label window and the step start), coverage, the mutant
runs, the four-state reset simulation, the sustained workload (``make
workload``), the constraints for ``func`` and ``shift``, the eight scan
chains, routing with no router violations, setup and hold in both modes at
every corner, clock-pin slew and signal slew, the loop before and after the
ECO stage, the static IR drop, the clock insertion delay, clock skew and
port registers, the SLVT share and starting utilisation, the hand-off views
at all three corners, the ECO stage (three routing passes to no violations
in run r25), and every check of sign-off (``SIGNOFF PASS``, runs r21, r21b,
r24 and r25).

Open after release 1.2:

- sign-off's ``rtl`` check ran at a conflict limit of 3,000 in runs r23,
  r24 and r25, so a pass at the lower limit seen before is still not
  shown;
- hold at FF is +5.9 ps, 0.9 ps over the target, against +10.4 ps in run
  r24. The worst path is one inverter from ``u_backend.operand_first`` to
  ``u_backend.multiply_first``, whose registers hang from two different
  second-level branches of the register tree, and at FF the capture clock
  arrives 30 ps after the launch clock. The ECO stage's hold repair
  stopped short of its 10 ps margin (RSZ-0064), and why it left this
  endpoint was not traced;
- the hold cells (``hold_buffers`` in ``tb/pending``) are under release
  1.2's 2,000 but not under release 1.1's 500. The other inputs (717) are
  the larger part and were not grouped further.

The landing test (``make ci``) took 18 minutes (1,057 s) on a clean clone
of commit ca576d7 with an empty home folder and nothing else running, 13
minutes (801 s) on commit 8246efb beside one probe, and 28 minutes
(1,703 s) on commit 2c34302 beside two flow runs.

Release 1.1
-----------

Release 1.1 is commit 3f4fbca. Its databases come from run r21, ``make
signoff`` at commit 707948c in a clean clone, with an empty build folder
and the Makefile's defaults (``CLOCK_EDITS=1``, ``ECO=1``), and no stage
started by hand. Commit 3f4fbca differs from 707948c only in the loop
check's recipe and in documents. Run r21b ran sign-off and every project
check at 3f4fbca on run r21's build, with no stage rerun. Sign-off gave
``SIGNOFF PASS`` for ``algoma_rip`` (27 checks) in both runs: setup
+26.3 ps at SS and hold +6.7 ps at FF in both modes, clock-pin slew, slew
and load within their limits, the static IR drop 1.31% on VDD and 1.13% on
VSS, and routing, DRC and LVS clean. Every project check passes in run
r21b. The latest register is reached 320.0 ps after the clock pin at SS,
against the plan's 350 ps, with 30.7 ps of skew between registers that
share a path and port registers within 11.6 ps of the mean arrival. The
compare-select loop is positive before the ECO stage (+62.5 ps routed),
and the ECO stage adds no buffer for slew or load. The record of both runs
is Run r21: release 1.1.

Release 1.1 makes the flow's estimates agree with the extraction and makes
the loop safe by construction. It changes no function, and the RTL stays
frozen at 6ca99aa. Each figure is run r21's against run r20's (commit
5be617a).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r21
   * - WNS and TNS after detailed routing, before the ECO stage
     - -79.5 ps, -7,042 ps
     - -13.1 ps, -71.8 ps
   * - loop at placement, tree stage, global routing, detailed routing
     - +55.6, -1.4, +5.5, -79.5 ps
     - +131.4, +30.8, +67.9, +62.5 ps
   * - 200 worst endpoints, routed minus global-routing slack
     - -74.0 ps mean, 1 within 20 ps
     - -5.7 ps mean, 130 within 20 ps
   * - ECO stage
     - 177 cells resized, 13 slew buffers on 9 nets, 33 hold buffers, 282 nets rerouted
     - 67 cells resized (12 up, 55 in threshold), no slew or load buffer, 45 hold buffers, 190 nets rerouted
   * - hold cells (instances named ``hold*``) in the final design
     - 6,466 (660 um2)
     - 5,843 (596 um2)
   * - cells, cell area
     - 84,714, 11,509 um2
     - 84,134, 11,466 um2
   * - routed wire length
     - 585,569 um
     - 566,981 um
   * - power at TT, workload (clock, sequential, combinational, macros)
     - 61.4 mW (6.3, 6.1, 4.3, 44.6)
     - 61.2 mW (6.2, 6.1, 4.3, 44.6)
   * - setup at SS, hold at FF (sign-off)
     - +15.5 ps, +9.8 ps
     - +26.3 ps, +6.7 ps

Closed in release 1.1:

- the estimate: ``flow/setup.tcl`` takes M2 to M7's resistance and
  capacitance per micron fitted to run r20's extraction, at placement, the
  tree stage and global routing alike, and ``make correlation`` measures
  it again on any build. Routed WNS before the ECO stage is -13.1 ps
  against the target of -20 ps;
- the loop: other logic is kept out of its region while the placer runs, a
  buffer beside each of the 64 select gates drives the four bank masks, and
  global routing repairs its paths with a setup margin (35 ps at the loop
  registers, 60 ps at their captures). The loop is +62.5 ps on the route
  stage's database and +62.6 ps in the final design, checked by ``make
  check-loop`` against 0 and 20 ps;
- slew after routing: global routing repairs slew to 35% under the limit,
  and the ECO stage adds no buffer for slew or load. Sign-off's
  ``electrical`` check passes on the route stage's database alone, and its
  ``slack`` check does not (setup -13.1 ps);
- the TT view is compared with STA, and the integration notes give the
  views' input edge and the power by group with the macros' share
  (Algoma-RIP integration, Views and Power).

Open in release 1.1, each in ``tb/pending`` with its figure and cause:

- the 200 worst endpoints within 20 ps of their global-routing slack: 130
  of 200 in run r21. The configuration registers (137 of the 200, -14.7 ps
  on average, -43.0 ps at worst) lose more than the rest, and their cause
  was not isolated;
- at most 500 hold cells: 5,843 in run r21. About 80% pad scan shift links
  and 15% the macros' data inputs, and three tree changes left the count
  between 6,209 and 6,471 (run record). Hold at FF is +6.7 ps in run r21,
  under the +10 ps that the same item asks;
- the kNN as one group: a region between the ring banks and the ``px_``
  pins works but costs 23% of the design's wire and 11% of the kNN's power
  for no slack, so the flow keeps the placer's split.

In run r21 the slow hand-off view gave ``pt_tvalid`` setup 61.1 ps (rise)
and 95.0 ps (fall), ``px_tvalid`` clock to output 665.3 ps against STA's 666.3 ps at 10 fF,
and a ``core_clk`` insertion of 300.3 ps (247.6 ps in the typical view,
221.9 ps in the fast view), each as STA of the same database within
1.1 ps. That insertion leaves out the port's driving cell, which the clock
report's 320.0 ps includes.

A second clean ``make signoff`` of the release 1.1 checkout (commit
822fe3b, which differs from 3f4fbca in documents only), with the locked
files in place, reproduced every figure of run r21 and passed every
project check, but sign-off did not pass. Its ``rtl`` check failed after
2,600 s on 85 registers of the kNN depth window's request logic, and 13
registers of the RTL had no partner in the netlist, 8 of them bank
registers of that window. The window kept the bank of each of its 20
positions in a register of its own, without reset, though the 20 hold
only four distinct values, and synthesis merged them, so the check had to
prove the copies equal before it could pair them. Its folder showed the
proof run with a conflict limit of 100 in the full run against 3,000 when
the check ran alone on the same build, where it passed in 686 s. Release
1.1's verdict therefore depended on the load of the machine. Commits
3f4ebdd and 2c34302 register the bank once, so that nothing is left to
merge there, and in run r23 the check passed inside the full run.

Release 1.0
-----------

Release 1.0 is commit 8670937, and run r14 is its ``make signoff`` from a
clean clone (Run r14: release 1.0, one make signoff to SIGNOFF PASS).
Sign-off passes every check. The block misses one target of the plan, the
clock insertion of 398.6 ps against 350 ps, which the project's clock
report fails. The sustained workload record (Sustained workload at two
columns) belongs to this release. The loop report
(``doc/loop_report.txt``) and ``runs/signoff.csv`` now give run r25, the
hand-off views run r21b, and the integration notes run r25.

Release 1.0 is rebuilt from its own commit with ``git checkout 8670937``
and ``make signoff CLOCK_EDITS=0 ECO=0``. On later commits that command no
longer gives release 1.0's flow, since release 1.1 changed the estimate,
the placement and the global-routing stage for every setting. It was not
run again for release 1.1 or release 1.2.

RTL freeze
----------

The RTL is frozen at commit 6ca99aa, at two columns. Its synthesised
netlist (75,723 cells, 11,374 flip-flops) with scan fixes the outline: a
4:1 die of 340.20 x 85.05 um (28,934 um2) at 52.8% starting utilisation,
the default ``DIE_AREA`` of the Makefile and the outline in the
specification. The first freeze (7c29055, four columns, 353.16 x
88.29 um) was reopened once for the changes of the review of the
two-column change, each with its reason in the design review (Design
review, Review of the two-column change). Later RTL changes need a reason
from a report, a review or a failing test. One has been made since. The
depth window registers the bank of its first column once, in place of
twenty copies that synthesis merged and sign-off's ``rtl`` check had to
prove equal (commits 3f4ebdd and 2c34302, Release 1.1 above). The
synthesised netlist then holds 75,924 cells and 11,366 flip-flops.
Release 1.4 changes the RTL again, for ``ERRORS`` bit 1 and for the three
defects that its section names, each shown by a failing testbench test.
Its synthesised netlist holds 76,901 cells. Release 1.5 changes the AHB
subordinate alone, for the defect that its section names, shown by a
failing test, and its synthesised netlist holds 76,949 cells.

Known weaknesses
----------------

These were found by reading the design, by the mutant runs and by the
runs. The first comes with release 1.5, the next two with release 1.4, and
the rest were not addressed at release 1.2.

- after power-up the AHB subordinate cannot tell a state that powered up
  as a pending data phase from a transfer pending at a reset, which must
  get an ERROR. When the fabric reset synchroniser's second flop also
  powers up released, the first reset is seen at the second or third
  ``fab_clk`` edge, and the subordinate can then drive one ERROR pair,
  ending at the fifth ``fab_clk`` edge at the latest, to a bus parked on it
  with IDLE. ``scripts/ahb_powerup.sh`` shows this in 4 of its 32 starts
  alone on the bus (state FIRST or WAIT, synchroniser released or half
  released). From the fifth edge the subordinate answers IDLE with a
  zero-wait OKAY and it holds nothing past the release. This was found by reasoning, and any subordinate that must
  end a transfer pending at a later reset with ERROR has the same case;
- the far sequences of the testbench's config run check revolution 0's
  first two columns (128 beats) at COL_SCALE 65,535, 2,048 and 56,749, not
  whole revolutions: at these widths a revolution takes 0.5 to 0.9 billion
  core cycles. The drain's bound is checked at a W of 5 only;
- a drain repeats layer 1's work on the rows of the new revolution that it
  had done, so a stream that pauses at each revolution start costs up to
  264 steps a revolution. ``l3_end`` stuck at 0 (the surviving mutant
  below) also lets layer 3 work during a drain, on pixels that the restart
  computes again;
- three mutants survive and no bench run can catch them, since none changes
  anything at the ports. Each was traced cycle by cycle and simulated
  against the unmutated RTL with the port values compared every cycle over
  24 runs: a ring bank's write enable leaving reset at 1 writes zeros to
  word 0 before the clear that follows every core reset rewrites the whole
  bank, and nothing reads the bank before that; ``l3_end`` stuck at 0 lets
  layer 3 work on steps after a run has ended, whose results every later
  run rewrites before use; an idle bank's read enable stuck at 1 changes
  read data only in cycles that no reader samples;
- hold at FF is met by 5.9 ps in run r25, from ``u_backend.operand_first``
  to ``u_backend.multiply_first``, after 10.4 ps in run r24 and 6.7 ps in
  run r21 (9.8 ps in run r20, 2.0 ps in run r14). In run r25 the ECO
  stage's hold repair stopped short of its 10 ps margin (RSZ-0064).
  In run r21 it ended at +10.1 ps on the route stage's extraction, and the
  extraction after its 190 rerouted nets gave 6.7 ps;
- the hold cells were counted before from the resizer's RSZ-0032 line of
  the tree stage (2,943 in run r20), which undercounts: run r20's tree
  stage database held 6,383 and its final design 6,466, and run r16's tree,
  given as 54, held 6,390;
- the loop's setup margin at global routing (35 and 60 ps) comes from run
  r12's trial. Run r23 tried 30 ps from run r21's measured loss of 5.4 ps,
  lost 23.4 ps from global routing to the final design and ended under the
  bar, so the margin went back (commit e054923, run r25 ended at +63.4 ps);
- the tree builder's result moves with the netlist: run r23's tree, on a
  netlist that differs from commit d824069's in two flip-flops, reached
  357.1 ps instead of 329.8 ps on the tree stage's estimate, with port
  registers 39.2 ps late. Commit ea8109c moves the branch buffers that the
  builder leaves far from their leaves (339.5 ps and +23.0 ps on the same
  placement), and commit a587a75 moves the register tree's root (333.3 ps
  at the tree stage in run r25), but no stage checks the tree before
  routing. The routed insertion came out 12.5 ps over the tree stage's
  estimate in run r24 and 1.2 ps under it in run r25;
- the ECO stage's RSZ-0032 line gave 2 hold buffers in run r23, while its
  database holds 285 more hold cells than the route stage's. Counts come
  from ``scripts/hold_cells.py``;
- the insertion delay moves by 5 to 9 ps on one routed net from one routing
  to the next (runs r16b, r17 and their probes), against 17.9 ps of margin
  in run r25 (30.0 ps in run r21, 2.0 ps over the target in run r24);
- the trim's bound on a branch's earliest register lets it come up to 5 ps
  before the tree's earliest, and the skew is judged after routing only on
  the clock report's 500 worst setup and hold paths, not on every pair of
  registers;
- the header comment of ``flow/clock_edits.tcl`` does not name the tree
  sizing or the macros' lead, which their own comments describe. The
  header has since been removed;
- the planned size (75,723 cells) is half again the requirements' estimate
  of about 50,000, and the locked limit on cells is 100,000;
- the Liberty views take a 15 ps input edge in place of the sign-off
  driver (Algoma-RIP integration, Input transition).
