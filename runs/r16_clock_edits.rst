Run r16: clock edits for the insertion target, and the ECO stage by default
==========================================================================

Run r16 is ``make signoff`` at commit ecb6c8a in a fresh clone with an
empty build folder, at the Makefile's 8 threads. It was stopped after the
threshold swaps, since the routed design ended with a hold miss that the
swaps cannot mend (below). Commit 3e12ca7 then made ``ECO=1`` the default,
and run r16b is ``make signoff`` at 3e12ca7 in the same clone and build
folder: the stages up to detailed routing kept run r16's databases, since
their inputs had not changed, and the ECO stage and every stage after it
ran again. Run r16b is therefore not one ``make signoff`` from a clean
checkout.

Where run r14's insertion went
------------------------------

Run r14's latest register (``u_ingest.u_zbuf.u_cstage.result_data[16]``,
398.6 ps at SS, late) was traced stage by stage on its final database with
its SPEF, and on its tree-stage database with the placement estimate:

- the port took 52.1 ps routed (36.8 ps estimated): the SDC's BUFx4 driver
  sees 24.7 fF, the 85 um of wire to the builder's first repeater
  (``wire1276``, 85 um from the pin);
- the register hangs on the ungated tree, behind three delay buffers
  (67 ps); its root sits at x = 157 um and the register's leaf at x = 93 um,
  and the nets on the way took 26, 13 and 34 ps of wire delay routed;
- the rest of the difference between estimate and route (+27 ps) was wire,
  most of it on the upper tree nets and the leaf's input net.

The gated branches that wait behind no delay buffer (the window, weight
and configuration gates, east of the middle) ended at 333 to 353 ps, so
the balance itself overshoots by the ungated tree's 45 ps. Each clock
gate's tree starts with a root buffer that drives two to four buffers
beside it, one stage that the gate itself can drive.

Attempts on run r14's placement
-------------------------------

Each started from run r14's placed database (tree stage at 6 or 8
threads; figures are the project's clock report at SS):

.. list-table::
   :header-rows: 1

   * - Set-up
     - Latest register, placement estimate
     - Routed
     - Kept
   * - run r14 (no edits)
     - 368.6 ps, skew 37.8 ps
     - 398.6 ps, skew 49.4 ps
     - release 1.0
   * - A: buffer at the port before the builder, clock wires estimated on
       M6, upper tree nets on M6 and M7
     - 390.5 ps (372.8 ps on the M6 estimate), 9 to 13 levels
     - 387.6 ps, skew 38.3 ps, loop -55.5 ps after routing
     - no
   * - B: edits after the builder (below), upper tree nets on M6 and M7
     - 352.4 ps, skew 32.3 ps, 54 hold buffers (run r14: 3,423)
     - as run r16
     - yes
   * - B with every gate root taken out, however many buffers it fed
     - 373.2 ps (a gate driving 16 buffers took 71.5 ps)
     - not routed
     - no
   * - B with the clock gates clustered 10, 8 or 16 to a leaf (150, 100,
       200 um)
     - 352.2, 353.0 and 360.6 ps
     - not routed
     - no

In A the clock gates stayed where placement had put them, while run r14's
tree stage had moved each beside the root of its own tree; the port buffer
was the only change ahead of the builder, and the gates' nets grew (one
gate 137 um from the leaf that drives it). So in B the port buffer goes in
after the build. The edits of B, in ``flow/clock_edits.tcl`` (``CLOCK_EDITS=1``,
the default from commit ecb6c8a), are:

- a BUFx24 SLVT beside the ``core_clk`` pin, so that the port's driver
  loads one pin;
- each clock gate whose root buffer drives at most four buffers drives them
  itself, as an ICGx4 SLVT (17 of 41 gates);
- delay buffers come off one at a time where the branch below ends more
  than 5 ps after the latest register that waits behind none, and neither
  its latest register falls more than 5 ps under that nor its earliest
  under the tree's earliest (one came off, ahead of the ungated tree);
- the upper tree nets route on M6 and M7, whose resistance is 0.0119 and
  0.0125 against 0.0180 and 0.0190 (kilo-ohm a micron) on M4 and M5 in the
  kit's extraction rules.

Run r16 to detailed routing
---------------------------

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
     - -5.7
     - -5.7
     - 11.0
     - -5.7
   * - 7_1_groute
     - 5.0
     - 0
     - 10.2
     - 8.0
   * - 7_route
     - -69.2
     - -6,048
     - -7.4
     - -65.1
   * - 8_2_swap (ECO=0)
     - 5.4
     - 0
     - -7.4
     - not read

Placement is run r14's to the figure. The tree stage inserted 54 hold
buffers and global routing 31. On the routed design, read with the routing
stage's SPEF, the project's clock report passes::

   core_clk   11282     11    271.6    312.7    345.8     74.2   8-11
   PASS core_clk_insertion: insertion delay 345.8 ps, limit 350.0 ps
   PASS skew: largest 49.3 ps over 1326 pairs, limit 50.0 ps
   PASS port_registers: 80 registers, worst +10.1 ps at u_backend.u_knn.u_output.u_buffer.out_data[20]$_DFFE_PP_/CLK, limit 30.0 ps

The latest register moved from 398.6 to 345.8 ps and the mean from 354.9
to 312.7 ps; skew stays at 49.3 ps against 50, between the sequencer's
step start and the second window's rows, as in run r14.

Detailed routing left a hold miss of -7.4 ps at the flow's corners (run
r14: +1.2 ps). The threshold swaps closed setup (80 cells, +5.4 ps) but
repair no hold, so run r16 was stopped there and the ECO stage, which adds
delay cells on the routed design and routes them (run r15), became the
default.

Run r16b: the ECO stage and sign-off
------------------------------------

From run r16's routed database and its routing-stage SPEF (setup -69.2 ps,
hold -7.4 ps), the ECO stage removed no hold buffers, repaired ten slew
misses with 15 buffers, repaired setup by resizing 172 cells (40 up, 132 in
threshold), one load-splitting buffer and 9 pin swaps, and hold with 58
delay cells. It found 64 pins with a wire split on them at a gcell edge and
gave 304 nets new wires; the incremental detailed route left 1,960, 65, 7,
3, 3 and 0 violations after its passes. The stage took 27 minutes. Setup
and hold were then +8.9 and +8.9 ps at the flow's corners, and the swap
stage had nothing to change.

``signoff run --record`` inside run r16b gave ``SIGNOFF PASS algoma_rip:
27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14 (release 1.0)
     - Run r16b
   * - setup at SS, func
     - +6.3 ps
     - +8.9 ps
   * - hold at FF, func and shift
     - +2.0 ps
     - +8.1 ps
   * - hold at SS and TT, func
     - +7.7 and +8.8 ps
     - +23.6 and +17.7 ps
   * - clock-pin slew at TT
     - 34.9 ps
     - 34.0 ps
   * - port registers against the mean arrival, SS
     - 38.9 ps
     - 27.5 ps (limit 46.9)
   * - mean clock arrival at SS
     - 331.8 ps
     - 291.7 ps
   * - worst slew at SS (limit 320 ps)
     - 299.6 ps
     - 283.0 ps
   * - static IR drop, VDD
     - 1.30%
     - 1.30%
   * - power at TT
     - 61.8 mW
     - 61.6 mW
   * - placed cells, cell area
     - 84,815, 11,525 um2
     - 84,712, 11,508 um2

Worst paths at sign-off::

   func, SS, setup +8.9 ps: u_ingest.u_zbuf.u_cstage.c_select_low[5] to u_ingest.u_zbuf.u_bank2.u_gate_write.u_icg/ENA
   func, FF, hold +8.1 ps: u_backend.u_argmax.pixel_row[2] to u_backend.u_argmax.label_row[2]
   shift, SS, setup +669.3 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
   shift, FF, hold +8.1 ps: as in func
   func, SS, slew 283.0 ps: u_backend.u_knn.u_select._125_/A

Clock report on the final database
----------------------------------

Read by ``scripts/clock_report.tcl`` with the final SPEF of run r16b
(the same script that ``make signoff`` runs after sign-off)::

   core_clk   11282     11    271.6    312.9    345.8     74.2   8-11
   PASS core_clk_insertion: insertion delay 345.8 ps, limit 350.0 ps
   FAIL skew: largest 50.6 ps over 1295 pairs, limit 50.0 ps
   PASS port_registers: 80 registers, worst +10.0 ps at u_backend.u_knn.u_output.u_buffer.out_data[20]$_DFFE_PP_/CLK, limit 30.0 ps

Insertion now meets the plan's 350 ps, but the skew between registers that
share a path went from 49.3 ps after routing to 50.6 ps on the final
database, 0.6 ps over the plan's 50. Every pair over the limit launches at
the sequencer's step start (ungated tree) and captures in the second
window's rows, whose clock gate now drives its tree's first level itself
and so reaches them about 20 ps earlier than before the edits. The next
step is to keep that gate's root buffer or to hold the step start's leaf
earlier. The first is in the flow from commit ddf273a, and run r17 is its
``make signoff`` (``runs/r17_clean_make_signoff.rst``).

Not run or unchecked
--------------------

Run r16b restarted ``make signoff`` at the ECO stage in run r16's folder;
a ``make signoff`` from a clean checkout at the new defaults
(``CLOCK_EDITS=1``, ``ECO=1``) has not been run. ``runs/signoff.csv``,
the routed picture, the loop report and the views in the README remain
run r14's (release 1.0). Of the project's own checks of run r16b, the
floorplan check, the scan shift through every chain (551 s) and the
four-state reset simulation passed, the cell report passed (SLVT 2.94% of
84,712 cells, starting utilisation 52.85%) and the clock report failed as
above; the loop and view checks were still running when this record was
written, so their results are not recorded.
