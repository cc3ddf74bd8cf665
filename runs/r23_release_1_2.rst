Run r23: release 1.2 candidate
==============================

Commit 2c34302, ``make -j3 signoff`` in a clean clone beside the locked
files, with an empty build folder and an empty home folder, at the
Makefile's defaults (``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``,
``SWAP=1``). No stage was started by hand. Run r21 (commit 707948c,
release 1.1) is the reference throughout. Run r22, the same command at
commit d824069, was stopped in detailed routing when the landing test of
that commit failed (see The depth window's banks below).

Sign-off gave ``SIGNOFF FAIL algoma_rip (not signed off): 27 passed;
failed: clocks``, with the lock check passing. The failed items:

::

    fail port_skew/func/SS/core_clk: 0.062044 ns (at most 0.046875),
      u_backend.u_knn.u_output.u_buffer.spare_data[36]$_DFFE_PP_/CLK at 0.3456, mean 0.2835;
      7 of 232 port registers over

and the same at TT and FF. Of the project's checks, the floorplan, cell
and view checks and the loop check on the route stage's database passed;
the clock report and the final loop check failed, and the scan shift
simulation ended without a result (see Scan chains stitched on the
tree). Run r23 took 164 minutes at 8 threads, from 09:54 UTC, beside
other runs of the machine.

The depth window's banks
------------------------

A second clean run of the release 1.1 checkout failed sign-off's ``rtl``
check on the kNN depth window's request logic, where 8 of the 20 bank
registers had no partner in the netlist. The window registered the bank
of each of its 20 positions separately, without reset, although column
j always lies in bank ``column_bank[0] + j`` (mod 4), so the 20 registers
hold only four distinct values. Synthesis merged them, and the check has
to prove such copies equal before it can pair them. In that run its proof
ran with a conflict limit of 100 against 3,000 when the check ran alone,
and it paired only 12.

Commit 3f4ebdd registers the bank of column 0 one-hot (``bank_columns``,
four bits) and derives each column's bank as a wire. Synthesis keeps the
four registers under their RTL names, so nothing is merged there. The
first form indexed the register with a size cast of a negative ``int``,
which stays signed and reads out of range in Yosys's reading of the RTL
(the landing test's mutant run hung on the workload with no mutant on,
while Verilator passed); commit 2c34302 indexes with ``(b - j) & 3``.
The locked testbench passes on the RTL and, in sign-off's ``gatesim``, on
both netlists of run r23, and the mutants check keeps its three survivors
of run r21.

In run r23 the ``rtl`` check passed inside the full run after 1,563 s
(ABC at a conflict limit of 3,000). Its ``points.txt`` lists only the 32
array accumulators that rest on random cycles and ``p2_sum[4:0]``, which
only the RTL has, and no register of the depth window. That run did not
meet the lower limit, so whether the check now passes at a conflict limit
of 100 was not shown.

Scan chains stitched on the tree
--------------------------------

Global placement still stitches the chains in 10 um stripes. The tree
stage now stitches them again before its repairs: each clock's flip-flops
in depth-first order of its built tree from the port, with each clock
net's sinks taken nearest first, cut into seven ``core_clk`` chains of
equal length and the ``fab_clk`` chain (``scan_restitch`` in
``flow/scan.tcl``). Links are counted by where their two flip-flops hang
on the tree (FLW-0017): on one leaf net, on two leaves of one buffer
(branch), elsewhere below the same clock gate or both ungated (tree), or
below different gates (gate). Distances are placed, from ``QN`` to ``SI``.

.. list-table::
   :header-rows: 1

   * - Links
     - As stitched at placement
     - In tree order
   * - same leaf
     - 4,154 (10,579 um)
     - 10,680 (27,408 um)
   * - same branch
     - 2,444 (10,067 um)
     - 600 (7,930 um)
   * - same gate or both ungated
     - 785 (3,690 um)
     - 33 (1,425 um)
   * - different gates
     - 3,971 (15,499 um)
     - 41 (1,905 um)
   * - placed distance
     - 39,835 um
     - 38,668 um

Twelve buffers that drove only scan inputs were removed. On run r21's
own placement (probe r22a, hold margin still 15 ps) the same step took
the tree stage from 5,775 hold cells to 1,894, of which 112 on scan
inputs, and ``scripts/scan_shift.sh --full`` passed on that database. The chains hold
1,609, 1,609, 1,609, 1,608, 1,609, 1,609, 1,608 and 101 flip-flops.
Inside run r23, ``make check-scan`` ended with ``FAIL group 0: simulation
ended without a result (exit 0)`` after 607 s. A second copy of the check
had been started by hand on the same database during the run, with the
same work folder, and it rewrote the netlist and testbench and truncated
the run's simulation log before it was stopped. After the run the check
was run again alone on the final database, in a folder of its own
(``SCAN_WORK``): ``SCAN PASS ... 11362 flops, chain lengths
1609/1609/1609/1608/1609/1609/1608/101, seed 1, 552 s``. The failing case
(swapped links) failed as expected inside the run. Sign-off's
``structure`` and ``equiv`` passed, and shift mode at SS has +587.8 ps of
setup; its worst hold at FF (+0.9 ps) is the functional path from
``px_tready``, which shift mode shares.

Hold margins from measurement
-----------------------------

``make hold-correlation`` reads hold slack at FF of every endpoint with
the flow's constraints (``scripts/hold_correlation.tcl``) under the
estimate that a stage repairs with and under the extraction of the same
netlist, and ``scripts/hold_compare.py`` compares them by endpoint class.
On run r21's databases (routed minus estimate, endpoints under the
window):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Class
     - Endpoints
     - Median
     - 5th percentile
     - Worst
   * - placement, on the routed netlist
     - scan inputs
     - 6,908
     - -0.3 ps
     - -3.4 ps
     - -16.2 ps
   * -
     - macro inputs
     - 174
     - +8.4 ps
     - -2.6 ps
     - -14.9 ps
   * -
     - functional
     - 3,249
     - 0.0 ps
     - -2.5 ps
     - -22.7 ps
   * - global routing
     - scan inputs
     - 7,477
     - -0.4 ps
     - -3.1 ps
     - -15.2 ps
   * -
     - macro inputs
     - 148
     - -4.0 ps
     - -10.3 ps
     - -16.8 ps
   * -
     - functional
     - 5,415
     - -0.9 ps
     - -2.6 ps
     - -11.7 ps
   * - routed, against the final extraction
     - all
     - 9,979
     - 0.0 ps
     - 0.0 ps
     - -5.4 ps

The tree stage and global routing therefore repair hold to 8 ps in place
of 15 and 10 ps, which leaves the final design's +5 ps to all but the
tail, and the ECO stage keeps 10 ps for the -5.4 ps that its rerouted
nets moved. Only the macro inputs differ by class, and with the macros'
lead below they need few cells, so one margin serves each stage.
The same comparison on run r23's databases (``scripts/hold_correlation.tcl``
and ``scripts/hold_compare.py`` run on its build after the run):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Scan inputs, median and 5th percentile
     - Macro inputs
     - Functional
   * - placement, on the routed netlist
     - -0.3, -1.4 ps (10,834)
     - -6.7, -8.8 ps (316)
     - -0.1, -4.9 ps (3,156)
   * - global routing
     - -0.6, -1.7 ps (11,235)
     - -3.5, -12.1 ps (359)
     - -1.0, -7.2 ps (5,507)
   * - routed, against the final extraction
     - 0.0, 0.0 ps, -9.7 worst
     - 0.0, -0.1 ps
     - 0.0, 0.0 ps, -4.5 worst

The scan inputs behave as in run r21. With the lead, the macro inputs now
read 6.7 ps better on the placement estimate than routed, where run r21
read them 8.4 ps worse, and the functional tail at global routing grew to
-7.2 ps. The tree stage and global routing held the design at +8.0 ps on
their estimates, and the routed design came out at -9.1 ps before the ECO
stage, on ``px_tready`` into the output buffer's ``spare_valid``. The ECO
stage repaired that to +10.0 ps on its own estimate, adding 285 hold
cells (``HB4xp67``) over the design, and the final extraction gave +0.3 ps
on the same path (``spare_data[34]``), 9.7 ps less. A 15 ps margin at the
ECO stage, tried on run r23's routed database (probe r23a), put hold cells on 1,953
endpoints and global routing then overflowed (GRT-0116), so the margin
stays at 10 ps. The output buffer's registers are also the ones that fail
sign-off's port skew below: they are clocked 62 ps after the mean, which
takes the same amount from their input hold.

The macros' clock
-----------------

The macros' typical view asks for 50 ps of hold on every input at every
corner. In run r21, ``scripts/macro_paths.tcl`` on the routed database
found these setup slacks at SS and hold cells on the macros' inputs
(any ``HB*`` cell or ``hold*`` instance in an input's fan-in):

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup into, out of
     - Hold cells at the inputs
   * - ``u_backend.u_tile_a`` (fakeram_256x64)
     - 450.8, 637.2 ps
     - 133
   * - ``u_backend.u_tile_b``
     - 424.2, 636.2 ps
     - 106
   * - ``u_backend.u_weights`` (fakeram7_64x256)
     - 368.7, 618.4 ps
     - 522
   * - ``u_ingest.u_zbuf.u_bank0`` (fakeregfile_128x64)
     - 262.1, 594.0 ps
     - 157
   * - ``u_bank1``
     - 144.4, 582.7 ps
     - 168
   * - ``u_bank2``
     - 245.8, 578.1 ps
     - 162
   * - ``u_bank3``
     - 359.9, 610.7 ps
     - 153

Every macro had at least 144 ps of setup on its inputs, so the tree stage
now takes the macros' branch buffers off their leaf nets and hangs them
on a BUFx24 of their own, two buffers up the trunk above the register
tree's root net ``core_clk_regs`` (``lead_macro_clocks`` in
``flow/clock_edits.tcl``, FLW-0084). In run r23 it fed six branches from
``delaynet_14_core_clk``. On commit d824069's placement the tree stage
held 599 hold cells with the lead and 1,505 without it (probe r22b),
none and 544 of them on macro inputs. ``scripts/clock_report.tcl`` lists each macro's
lead against the registers of its data paths and leaves pairs with a
macro out of its skew figure.

In run r23's final design (``scripts/macro_paths.tcl``, SPEF, SS for
setup and lead, FF for hold) every macro input met its hold, the worst
at +8.0 ps (``u_tile_a`` address), and every input path kept at least
259.8 ps of setup at SS. The macros' outputs hold by 109.6 ps or more at
FF.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead on its data inputs at SS
     - Setup into it at SS
     - Hold cells at its inputs, run r21
     - Hold cells at its inputs, run r23
   * - ``u_tile_a``
     - 55.2 ps
     - 537.8 ps
     - 133
     - 70
   * - ``u_tile_b``
     - 42.8 ps
     - 543.9 ps
     - 106
     - 74
   * - ``u_weights``
     - 22.7 ps
     - 348.6 ps
     - 522
     - 520
   * - ``u_bank0``
     - 70.8 ps
     - 259.8 ps
     - 157
     - 70
   * - ``u_bank1``
     - 68.2 ps
     - 383.0 ps
     - 168
     - 65
   * - ``u_bank2``
     - 86.3 ps
     - 373.0 ps
     - 162
     - 0
   * - ``u_bank3``
     - 87.0 ps
     - 375.8 ps
     - 153
     - 0

The cells on the macro inputs fell from 1,401 to 799. The weights macro
keeps its cells, since its lead of 22.7 ps is under the 35 to 42 ps that
its inputs lacked in run r21. Why its lead is a third of the others' was not
analysed, and a feed of its own from further up the trunk was not tried.

The loop's margin
-----------------

Run r21 lost 5.4 ps on the loop from global to detailed routing and
gained 0.1 ps to the final design. Global routing now repairs the loop to
a 30 ps margin at its registers and captures, in place of 35 and 60 ps.

.. list-table::
   :header-rows: 1

   * - Loop (worst of 276 registers)
     - Run r21, 35 and 60 ps
     - Run r23, 30 ps
   * - placement
     - +131.4 ps
     - +134.2 ps
   * - tree stage
     - +30.8 ps
     - +13.1 ps
   * - global routing
     - +67.9 ps
     - +35.5 ps
   * - detailed routing, before the ECO stage
     - +62.5 ps
     - +23.9 ps
   * - final design
     - +62.6 ps
     - +12.1 ps

Run r23 lost 11.6 ps from global to detailed routing, twice run r21's
loss, and 11.8 ps more through the ECO stage, where run r21 lost none.
The loop stayed positive on the route stage's database, but the final
design missed the bar of 20 ps and ``make check-loop`` failed. What the
smaller margin saved in cells or power was not separated from the other
changes. Commit e054923 restores 35 and 60 ps, with run r23's
figures in the comment. That commit has not been run.

Against run r21
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r23
   * - hold cells in the final design (``scripts/hold_cells.py``)
     - 5,843, 595.8 um2
     - 1,331, 135.8 um2
   * - of them on scan inputs, macro inputs, other inputs
     - 4,059, 642, 1,142
     - 7, 271, 1,053
   * - hold cells at the tree stage, global routing, ECO stage
     - 5,775, 5,794, 5,843
     - 953, 1,046, 1,331
   * - hold cells' own power at TT, workload
     - 0.208 mW
     - 0.165 mW
   * - cells, standard-cell area
     - 84,134, 11,466 um2
     - 79,817, 11,032 um2
   * - routed wire length (sign-off)
     - 567,023 um
     - 561,848 um
   * - power at TT, workload
     - 61.25 mW
     - 61.44 mW
   * - clock, sequential, combinational, macros
     - 6.21, 6.13, 4.30, 44.60 mW
     - 6.44, 6.13, 4.27, 44.60 mW
   * - setup: placement, tree stage, global routing, routed, final
     - +7.5, +8.3, +4.9, -13.1, +26.3 ps
     - +6.1, +0.4, +5.0, -23.3, +12.1 ps
   * - hold (flow's view): tree stage, global routing, routed
     - +14.7, +10.1, +1.5 ps
     - +8.0, +8.0, -9.1 ps
   * - hold at FF, sign-off, func and shift
     - +6.7 ps
     - +0.9 ps
   * - shift-mode setup at SS, sign-off
     - +657.8 ps
     - +587.8 ps
   * - ECO stage
     - 67 resized, 49 hold cells, 190 nets rerouted
     - 282 resized (45 up, 237 in threshold), 5 pin swaps, 2 setup buffers
       splitting loads, 285 hold cells, 732 nets rerouted, five routing
       passes to no violations; no slew or load buffer
   * - clock report: insertion, skew, port registers
     - 320.0, 30.7, 11.6 ps
     - 383.2, 66.1, 35.4 ps
   * - sign-off port skew
     - 18.9 ps
     - 72.0 ps (62.0 ps at SS)
   * - static IR drop (sign-off)
     - 1.31%
     - 1.44%
   * - SLVT share
     - 2.36%
     - 2.88%

The hold cells and the cell area fell as intended, but the power did not:
the hold cells saved 0.04 mW of their own, and the clock's power rose by
0.22 mW. Whether that comes from the lead buffer and its wire or from run
r23's deeper tree was not separated.

The tree is the main miss. On the tree stage's placement estimate run r23
reached its latest register at 357.1 ps, with the output buffer's port
registers 39.2 ps after the mean, where the same flow on the netlist of
commit d824069 (the first form of the depth window, stopped run r22 and
a working build) gave 329.8 and 23.5 ps. The tree builder hung the leaf
of ``spare_data`` (x = 96 um) on a buffer at x = 41 um below a branch at
x = 79 um. The flow has no step that holds port registers to the mean,
and the project's clock report is only run on the final design.

Not run
-------

- a clean run of commit e054923 (the loop's margin restored);
- ``make hold-correlation`` and ``make correlation`` as make targets on
  run r23's build; the hold comparison above ran the same scripts by
  hand on it;
- the macros' lead against a fast view of the macros, which the kit does
  not ship;
- a repair of the late port registers, on the routed database or in the
  tree stage.
