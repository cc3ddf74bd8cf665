Run r17: one make signoff at the new defaults
==============================================

Commit ddf273a, ``make -j3 signoff`` in a clean clone with an empty build
folder and an empty home folder, at the Makefile's defaults
(``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``, ``SWAP=1``). No stage
was started by hand.

The skew of run r16b
--------------------

Run r16b's clock report failed on skew: 50.6 ps against the plan's 50 ps.
Its 400 largest pairs, printed by a copy of ``scripts/clock_report.tcl``
with a longer list on run r16b's final database and SPEF, fall in two
groups: 197 setup pairs from the sequencer's step start to the second
window's rows (45.2 to 50.6 ps), and then every other pair at 28.8 ps or
less. The clock path of each end, read with the same SPEF and on the
placement estimate of the tree stage (``set_wire_rc -clock -layer M5``):

.. list-table::
   :header-rows: 1

   * - Register, clock arrival at SS
     - Run r16, tree stage estimate
     - Run r16b, routed
     - Probe, tree stage estimate
   * - ``u_sequencer.step_start``, ungated tree, behind two delay buffers
     - 329.7 ps
     - 331.8 ps
     - 328.5 ps
   * - ``u_window_b.g_column[0].rows[2][39]``, behind the window's gate
     - 303.2 ps
     - 281.2 ps
     - 316.4 ps

In run r16 the window's gate had lost its root buffer (its root drove two
buffers) and drove them itself as an ICGx4, which took 13.2 ps off every
register of the window on the estimate. Routing then took a further 22 ps
off the window's branch, whose upper nets run on M6 and M7 and are slower
on the M5 estimate, while the ungated branch to the step start, behind
its two delay buffers, routed within 2.1 ps of its estimate.

The gate's root came out by a rule of structure alone (a root that drives
at most four buffers). Taking a root out moves the whole branch earlier,
which serves the insertion delay only where that branch is later than the
ungated tree; the window's branch ended at 321.5 ps on the estimate,
against 351.2 ps for the ungated tree. Commit ddf273a therefore keeps a
gate's root unless the branch below ends after the ungated tree's latest
register, and judges that after the delay buffers come off, since they
set the ungated tree's end.

The probe column is the tree stage of commit ddf273a up to the end of the
edits, run on run r16's placed database at 4 threads: one delay buffer
came off as in run r16, and no gated branch ended after the ungated tree
(latest 350.3 ps, the labels' third column, against 351.2 ps), so all 17
gates that qualify by structure keep their roots. Sinks then arrived from
300.0 to 351.2 ps on the estimate, against 294.2 to 352.4 ps in run r16.

Run r17 stage by stage
----------------------

The placed database came out byte for byte as run r16's (and so as run
r14's placement). Figures are the flow's, at its corners, as each stage's
log prints them:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
     - Notes
   * - 5_place
     - 6.6
     - 0
     - -14.9
     - 
     - as runs r14 and r16
   * - 6_cts
     - -6.5
     - -6.5
     - 14.1
     - -6.5
     - 2,569 hold buffers (run r16: 54)
   * - 7_1_groute
     - 5.1
     - 0
     - 10.3
     - 8.2
     - no overflow; 15 hold buffers
   * - 7_route
     - -66.6
     - -3,183.5
     - 1.7
     - -66.6
     - no router violations, 47 minutes
   * - 8_eco
     - 11.9
     - 0
     - 10.0
     - 
     - 30 minutes, below
   * - 9_final
     - 11.9
     - 0
     - 10.0
     - 
     - no threshold swap needed

With every gate keeping its root, the gated branches arrive about 13 ps
later than in run r16, and the tree stage's hold repair at FF (15 ps
margin) then needed 2,569 buffers on paths from the ungated tree into gated
registers, where run r16 needed 54; run r14, with no edits, needed 3,423.
Global routing had no overflow and detailed routing left no violation.

The ECO stage found 8 slew misses on routed nets and mended them with 13
buffers, resized 235 cells (48 up, 187 in threshold), split one load,
swapped pins on 11 cells and added 40 hold buffers; 70 pins had a wire
split on them at a gcell edge, 297 nets got new wires, and the incremental
detailed route left 2,177, 117, 7 and 0 violations after its passes.

The whole ``make -j3 signoff`` took 169 minutes at 8 threads (from 09:50
to 12:39 UTC), with the CI run of the same commit beside it for its first
20 minutes.

Sign-off
--------

``signoff run signoff/algoma_rip.toml --record`` inside the run gave
``SIGNOFF PASS algoma_rip: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``, and wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14 (release 1.0)
     - Run r16b
     - Run r17
   * - setup at SS, func
     - +6.3 ps
     - +8.9 ps
     - +11.9 ps
   * - hold at FF, func and shift
     - +2.0 ps
     - +8.1 ps
     - +9.7 ps
   * - hold at SS and TT, func
     - +7.7 and +8.8 ps
     - +23.6 and +17.7 ps
     - +28.3 and +17.6 ps
   * - setup at SS, shift
     - +669.1 ps
     - +669.3 ps
     - +668.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 34.9 ps
     - 34.0 ps
     - 36.4 ps
   * - port registers against the mean arrival, SS, func (limit 46.9 ps)
     - 38.9 ps
     - 27.5 ps
     - 22.7 ps
   * - mean ``core_clk`` arrival at SS and FF
     - 331.8 and 233.9 ps
     - 291.7 and 206.8 ps
     - 298.7 and 212.5 ps
   * - worst slew at SS (limit 320 ps)
     - 299.6 ps
     - 283.0 ps
     - 289.9 ps
   * - static IR drop, VDD and VSS
     - 1.30% and 1.13%
     - 1.30%
     - 1.30% and 1.13%
   * - power at TT
     - 61.8 mW
     - 61.6 mW
     - 61.6 mW
   * - placed cells, cell area
     - 84,815, 11,525 um2
     - 84,712, 11,508 um2
     - 84,633, 11,506 um2

Worst paths at sign-off (``build/signoff/algoma_rip/timing/``)::

   func, SS, setup +11.9 ps: u_ingest.u_zbuf.u_cstage.c_select_low[5] to u_ingest.u_zbuf.u_bank3.u_gate_write.u_icg
   func, SS, hold +28.3 ps: u_control.u_registers.points_late[11] to u_control.u_registers.cfg_row_table[240]
   func, FF, hold +9.7 ps: u_backend.u_tile_a.read_data[32] to u_backend.collect[10]
   shift, SS, setup +668.8 ps: u_control.u_bridge_core.ack_error to u_control.u_ahb.hreadyout_reg
   shift, FF, hold +9.7 ps: as in func
   func, SS, slew 289.9 ps: u_backend.u_knn.u_depth._849_/A

The project's own checks
------------------------

Run by the same ``make signoff`` after sign-off, three at a time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``scripts/scan_shift.sh --full``)
     - pass: 11,370 flops on 8 chains (1,610 x 6, 1,609, 101), 573 s;
       fails on swapped links
   * - four-state reset simulation (``scripts/xcheck.sh``)
     - pass
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - pass
   * - clock report (``scripts/clock_report.tcl``)
     - fail: insertion 354.8 ps against 350; skew 37.5 ps and port
       registers 15.6 ps pass; fails on a late port register
   * - cell report (``scripts/cell_report.tcl``)
     - pass: SLVT 2.80% of 84,633 cells, starting utilisation 52.85%;
       fails on an SLVT back end
   * - loop report (``scripts/check_loop.tcl``)
     - pass: 276 registers, 1,395 paths, worst +11.9 ps, no exception of
       either mode on a loop path; fails on a bar of one period and a
       multicycle path
   * - views (``scripts/check_views.tcl``, ``scripts/check_view_pins.py``)
     - pass: slow and fast Liberty within 1.1 ps of STA, 244 LEF pins match
       the GDS and the floorplan; fail on a changed setup value and moved
       pins

The clock report on the final database::

   core_clk   11282     11    282.0    320.3    354.8     72.8   8-11
   FAIL core_clk_insertion: insertion delay 354.8 ps, limit 350.0 ps
   PASS skew: largest 37.5 ps over 1335 pairs, limit 50.0 ps
   PASS port_registers: 80 registers, worst -15.6 ps at u_backend.u_knn.u_output.u_buffer.out_data[4]$_DFFE_PP_/CLK, limit 30.0 ps

The step start's pairs into the second window fell from 50.6 to 37.5 ps,
as the probe predicted. The latest register is now
``u_feature_window.g_next[1].fetched[62]``, behind the window's
next-word gate, whose root drives 16 buffers, and behind two delay
buffers. The same register's clock path, read the same way in runs r16b
and r17:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Run r16 tree stage, estimate
     - Run r17 tree stage, estimate
     - Run r16b, routed
     - Run r17, routed
   * - ``delaybuf_11`` output
     - 244.8 ps
     - 244.1 ps
     - 241.3 ps
     - 239.6 ps
   * - next-word gate, clock input
     - 251.7 ps
     - 251.0 ps
     - 249.1 ps
     - 254.7 ps
   * - register
     - 343.1 ps
     - 342.4 ps
     - 345.8 ps
     - 354.8 ps

The tree stage built this branch the same in both runs to within 0.7 ps.
After routing, the net from ``delaybuf_11`` to the gate (58.8 x 18.1 um,
two loads) took 15.1 ps against 7.8 ps in run r16b, and the gate's tree
below took 1 to 2 ps more; the rest of the 9 ps is spread along the path.
The insertion target held in run r16b by 4.2 ps and is missed here by
4.8 ps, so the margin that the tree stage leaves at 350 ps is smaller than
the difference that routing makes on one net of the latest branch. The
ungated tree, which the tree stage's estimate saw as the latest
(351.2 ps), routed at 339.8 ps.

Probe after the run: a wider trim tolerance
-------------------------------------------

From run r17's placed database, the tree stage of commit c8c5c79 with
``trim_delay_buffers core_clk 20 60`` in place of a 5 ps tolerance, then
global and detailed routing by hand at 8 threads (not in the flow). Two
delay buffers came off (``delaybuf_17`` as in run r17, and ``delaybuf_14``
ahead of the kNN's label columns); the ungated tree still ended latest on
the estimate (351.2 ps), and the feature window's branch kept both of its
delay buffers, since without either its earliest register would fall
under the tree's earliest. Global routing: setup +5.1 ps, hold +10.0 ps,
loop +7.5 ps, no overflow; detailed routing: setup -77.5 ps (the loop),
hold +3.2 ps, no violations. The clock report on the routing stage's
SPEF::

   core_clk   11282     11    285.6    318.7    349.9     64.3   8-11
   PASS core_clk_insertion: insertion delay 349.9 ps, limit 350.0 ps
   PASS skew: largest -34.1 ps over 1333 pairs, limit 50.0 ps
   PASS port_registers: 80 registers, worst -12.3 ps at u_backend.u_knn.u_output.u_buffer.out_data[4]$_DFFE_PP_/CLK, limit 30.0 ps

The latest register is again behind the feature window's next-word gate
(``g_next[0].fetched[60]``, 349.9 ps). There the net from ``delaybuf_11``
to the gate took 8.8 ps (run r17: 15.1 ps), but the branch's upper buffer
``clkbuf_1_0__f_core_clk`` now also drives the loads of the removed
``delaybuf_14`` and ended 5.6 ps later. A pass by 0.1 ps is no margin, so
the change is not in the flow; the probe shows that this branch sets the
insertion delay and moves by about 5 ps from one routing to the next.

Not run or unchecked
--------------------

- No fix for the insertion delay is in the flow after this run. The
  feature window's next-word branch passes through ten stages, two of
  them delay buffers that the builder added when the ungated tree was
  later; the trim rule keeps both, since either removal takes 29 ps off
  registers that are already among the earliest. Giving such a buffer a
  smaller size, or moving the early registers off its branch, has not
  been tried. The tree stage also judges every branch on the M5 estimate
  while the upper nets route on M6 and M7, so branches move by different
  amounts after routing (window -22 ps, ungated tree -11 ps, this branch
  +12 ps in run r17).
- The ECO stage still buffers 8 routed nets for slew, where the closure
  plan asks that no routed net need new buffers.
- The record does not give the router's per-layer wire growth of the
  loop between global and detailed routing for this run; the loop's
  -66.6 ps after routing was mended by the ECO stage (+11.9 ps).
