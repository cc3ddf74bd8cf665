Run r12: two columns, from a clean clone by one make signoff
============================================================

Run r12 is ``make signoff`` at commit 13c057c in a fresh clone with an
empty build folder, at the Makefile's 8 threads, with no stage started by
hand. The RTL is the two-column design of commit 6ca99aa (the commits after
it change only the testbench, cases and documents), and the flow is that of
run r10 with the tie cells split in the floorplan stage and the outline of
the new freeze. Run r11, started stage by stage from the same files at 6
threads, gave the same figures through global routing and was stopped
there to leave memory to run r12.

Synthesis gave 75,723 cells and 11,374 flip-flops, against 85,121 at four
columns. The floorplan sized the die from the netlist with scan (10,246 um2
of cells and 4,084 um2 of macros) at 52.8%: 340.20 x 85.05 um, now the
outline in the Makefile. The tie fix gave 40 tie cells in place of one
shared ``TIELOx1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
   * - 4_gplace
     - -1,132.7
     - -1,374,272
     - -15.1
     - -0.8
   * - 5_place
     - 6.6
     - 0
     - -14.9
     - 55.6
   * - 6_cts
     - -5.5
     - -7.3
     - 14.8
     - -4.1
   * - 7_1_groute
     - 5.1
     - 0
     - 10.2
     - 5.8
   * - 7_route
     - -62.9
     - -2,780
     - 1.0
     - -52.1
   * - 8_2_swap, 9_final
     - 6.7
     - 0
     - 1.0
     - 8.0

Detailed routing took 52 minutes and ended with no violations. With
``ECO=0`` the routed database went straight to the threshold swaps, which
moved 81 cells to SLVT on a fresh extraction and closed setup and the loop.
The step start is now a register, and the weight memory's clock-gate
enable, the one setup miss of run r10, has 189.7 ps of slack.

Sign-off
--------

``signoff run`` inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10
     - Run r12
   * - setup at SS, func
     - -10.9 ps
     - +6.6 ps (``px_tready`` to the output buffer)
   * - hold at FF, func and shift
     - +0.6 ps
     - +5.4 ps (kNN depth window to select)
   * - clock insertion at SS (sign-off's latest arrival)
     - not recorded
     - 321.8 ps
   * - clock-pin slew at TT
     - 92.2 ps at 3 pins
     - 71.1 ps at 5 pins
   * - slew over 320 ps at SS
     - 43 pins
     - 1 pin (327.2 ps)
   * - static IR drop, VDD and VSS
     - 1.59%, 1.47%
     - 1.30%, 1.13%
   * - power
     - 65.3 mW
     - 61.4 mW
   * - placed cells, cell area
     - 94,143, 12,677 um2
     - 84,409, 11,455 um2
   * - die area
     - 31,180.5 um2
     - 28,934.0 um2

Its verdict was ``SIGNOFF FAIL``: 24 checks passed, clocks and electrical
were open under rows written for run r10, and two failures came from that
run's stale files. The pending row for slack failed because slack now
passes (``nothing fails under the pending row algoma_rip:slack: remove the
row``), and record failed because ``runs/signoff.csv`` still held run r10's
figures and the Makefile at 13c057c did not record. The remaining misses
are these:

::

   fail slew/func/TT: 71.084 ps (at most 60), u_control.u_registers.access_rdata[1]$_DFFE_PP_/CLK; 5 of 11374 pins over
   fail slew/func/SS: 1 pins over; worst u_control.u_bridge_core._98_/B 0.3272 ns (at most 0.32)

The pending list was then rewritten with these two rows and the slack row
removed, and ``signoff run --record`` was run once more on the same
database (64 minutes at ``-j 10``). It gave ``SIGNOFF OPEN``: 25 checks
passed, clocks and electrical stood open under their rows, and record was
not applicable while recording. ``runs/signoff.csv`` holds its figures.

Worst paths at sign-off, from its timing reports::

   func, SS, setup +6.6 ps: px_tready (input) to u_backend.u_knn.u_output.u_buffer.out_data[33]
   func, FF, hold +5.4 ps: u_backend.u_knn.u_depth.depths[386] to u_backend.u_knn.u_select.candidate_depth[2]
   shift, SS, setup +670.6 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
   shift, FF, hold +5.4 ps: as in func

The loop between global and detailed routing
--------------------------------------------

The loop lost 57.9 ps from global to detailed routing (+5.8 to -52.1 ps),
as it lost about 85 ps in runs r8 and r10. Run r10's databases were read
for the cause. The routed loop nets are no longer than the global routes
(5 to 15% shorter) and already run 73 to 95% on M5 to M7, so neither a
detour nor thin layers explain it. Their extracted capacitance is 1.20 to
1.26 times the estimate per micron, against 1.01 to 1.03 elsewhere, and
coupling is 62% of it. The loop's region is overfull: the placer fills it
with other logic (287 um2 of it in run r10, beside the loop's own 202 um2)
before the loop cells are moved in, so the region ends at 77.5% cells and
uses 47 to 64% of the tracks on M3 to M6. Each bit of the merged word is
also driven by one gate to its loop register and to the four bank masks
across both channels, 28.6 fF in the worst case. Re-estimating run r10's
global routes with every layer 1.2 times reproduced its routed loop slack
within 6.2 ps.

The next run's changes, each tried at placement or global routing on run
r10's databases but not yet through detailed routing: a blockage over the
loop's region while the placer runs (the region then held 0.3% other
logic, and the loop was +98.6 ps at placement), a buffer between each
merged-word bit and the bank masks, M7's capacitance raised to the
extracted value, and a setup margin on the loop's capture registers at
global routing, measured from the routed loss. Together these took the
loop at global routing from +5.3 to +79.9 ps in that trial. They are not
in the flow yet.

Not run or unchecked
--------------------

The ECO stage with new wires (``ECO=1``) was not run, so the leaf buffers
of the five slow clock pins and the one slow signal net stay as routed.
The flow's own loop report was read at each stage, and the project's own
checks ran inside ``make signoff``. The kNN's depth window and select were
placed west of the ring banks (x of 5 to 30 um) and its label window in the
middle of the die (108 to 158 um), with the configuration registers at 117
to 195 um. Every unit was positive at placement (kNN +35.9 ps, registers
+12.0 ps), so no region was added for them in this run.
