Runs
====

Each run that decided something has a record in this folder. Figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and ideal clocks unless
a record says otherwise. The RTL was frozen at commit 7c29055 (run r5) and,
at two columns, again at commit 6ca99aa (run r12). Run r14 is release 1.0,
runs r21 and r21b are release 1.1, and run r25 is release 1.2. Runs r26
and r27 build release 1.3's base with spare cells and its ECO, and release
1.3 was never established. Run r28 was the first build of release 1.4's
RTL and stopped in the ECO stage, run r29 is release 1.4, and run r30 is
release 1.5 (run r30p was its preview on an uncommitted copy). Run r23
was the first candidate for release 1.2 and did not sign off; run r24
signed off and missed the release on the clock report's insertion delay
alone.
The sustained workload runs of ``make workload`` have a record of their
own (``workload_sustained.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r1 first synthesis
     - 57039ab (working tree)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 10,118
   * - r2 first placement
     - 57039ab (working tree)
     - placement
     - -103.3
     - -104,681
     - -14.8
     - 0.099
     - not routed
     - 11,481
   * - r3 placement
     - 1d30938
     - placement
     - 3.6
     - 0
     - -16.2
     - 0.099
     - not routed
     - 11,734
   * - r4 first clock tree
     - 1d30938 (RTL), 864439a (flow)
     - clock tree
     - -156.9
     - -90,853
     - 14.7
     - 0.099
     - not routed
     - 11,734 before hold buffers
   * - r5 placement at freeze
     - 7c29055
     - placement
     - 6.1
     - 0
     - -15.0
     - 0.0985
     - not routed
     - 11,409 at floorplan
   * - r6 clock tree set-up
     - 7c29055 (RTL), 98d23e6 (flow)
     - tree builds only
     - not timed
     - not timed
     - not timed
     - 0.0985
     - not routed
     - 
   * - r7 clock tree and global route
     - 7c29055 (RTL), 98d23e6 (flow)
     - global route
     - -80.8
     - -517.7
     - 10.1
     - 0
     - not routed
     - 17,026 with macros, 58%
   * - r8 route and sign-off
     - 7c29055 (RTL), 68a312f (flow)
     - GDS, sign-off in groups
     - -75.9 (sign-off)
     - -5,808 (sign-off)
     - -1.4 (sign-off, FF)
     - 0
     - 0 router violations; drc passes
     - 17,026 with macros, 58%
   * - r9 grid, ports and the ECO trial
     - 7c29055 (RTL), 50e6353 (flow, old synthesis)
     - detailed route
     - -102.4 (flow, routed)
     - -8,942.8
     - -13.9
     - 0
     - 0 router violations
     - 17,035 with macros, 58%
   * - r10 renamed netlist to GDS
     - 7c29055 (RTL), d0371fd (synthesis), 706ff5f (flow)
     - GDS, sign-off in one process
     - -10.9 (sign-off)
     - -10.9 (sign-off)
     - 0.6 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 16,872 with macros, 58%
   * - r11 two columns, stage by stage
     - 6ca99aa (RTL), 13c057c (flow)
     - global route, stopped
     - 5.1
     - 0
     - 10.2
     - 0 (global route)
     - not routed
     - same as r12
   * - r12 two columns, one make signoff
     - 13c057c
     - GDS and sign-off from a clean clone
     - 6.6 (sign-off)
     - 0 (sign-off)
     - 5.4 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 15,539 with macros, 57.7%
   * - r13 clock set-up, one make signoff
     - 146f89f
     - global placement, stopped in placement once r14 started from the same stage inputs
     - -1,132.7
     - -1,374,272
     - -15.1
     - not routed
     - not routed
     - same as r14
   * - r14 release 1.0, one make signoff
     - 8670937
     - GDS and SIGNOFF PASS from a clean clone
     - 6.3 (sign-off)
     - 0 (sign-off)
     - 2.0 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 15,609 with macros, 58.0%
   * - r15 ECO=1 on release 1.0's routed design
     - 27689ab
     - GDS and SIGNOFF PASS, restarted at the ECO stage
     - 16.5 (sign-off)
     - 0 (sign-off)
     - 7.9 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,531 (cells)
   * - r16 clock edits, clean clone
     - ecb6c8a
     - detailed routing and swaps, stopped on a hold miss
     - 5.4 (after swaps)
     - 0
     - -7.4
     - 0
     - 0 router violations
     - same placement as r14
   * - r16b r16 finished with ECO=1
     - 3e12ca7
     - GDS and SIGNOFF PASS, restarted at the ECO stage
     - 8.9 (sign-off)
     - 0 (sign-off)
     - 8.1 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,508 (cells)
   * - r17 one make signoff at the new defaults
     - ddf273a
     - GDS and SIGNOFF PASS from a clean clone; clock report fails on insertion (354.8 ps)
     - 11.9 (sign-off)
     - 0 (sign-off)
     - 9.7 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,506 (cells)
   * - r18 delay-buffer trim, stopped (record in r20)
     - 8e80673
     - detailed routing, stopped; its probe from run r17's placement routed 353.7 ps of insertion
     - -89.8 (probe, routed)
     - -9,565 (probe, routed)
     - 1.9 (probe, routed)
     - 0 (probe)
     - not checked
     - not recorded
   * - r19 core_clk's trees resized, stopped (record in r20)
     - 2899ae4
     - tree stage, stopped; its probe kept delaybuf_17 (362.4 ps on the estimate)
     - -4.2 (probe, tree stage)
     - -6.7 (probe, tree stage)
     - 7.3 (probe, tree stage)
     - not routed
     - not routed
     - not recorded
   * - r20 one make signoff, clock targets met
     - 5be617a
     - GDS and SIGNOFF PASS from a clean clone; every project check passes, clock insertion 332.2 ps
     - 15.5 (sign-off)
     - 0 (sign-off)
     - 9.8 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,509 (cells)
   * - r21 release 1.1, estimate and loop by design (record ``r21_release_1_1.rst``)
     - 707948c
     - GDS and SIGNOFF PASS from a clean clone; every project check passes but the loop check, whose recipe failed
     - 26.3 (sign-off); -13.1 before the ECO stage
     - 0 (sign-off); -71.8 before the ECO stage
     - 6.7 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,466 (cells)
   * - r21b release 1.1, sign-off and checks at 3f4fbca on run r21's build (record ``r21_release_1_1.rst``)
     - 3f4fbca
     - no stage rerun; SIGNOFF PASS and every project check passes, loop +62.5 ps before the ECO stage
     - 26.3 (sign-off)
     - 0 (sign-off)
     - 6.7 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,466 (cells)
   * - r22 release 1.2 attempt (record ``r23_release_1_2.rst``)
     - d824069
     - stopped in detailed routing: the landing test of its commit failed on the depth window's first form
     - 5.5 at global routing
     - 0
     - 8.0 at global routing
     - 0
     - not routed
     - not recorded
   * - r22a probe: chains stitched on the tree, on run r21's placement, 4 threads
     - c1e3c6b (working tree)
     - tree stage; 1,894 hold cells against 5,775, scan shift simulation passes
     - 8.8
     - 0
     - 14.9
     - not routed
     - not routed
     - not recorded
   * - r22b probe: tree stage of commit d824069 without the macros' lead, 6 threads
     - d824069 (working tree)
     - tree stage; 1,505 hold cells against 599 with the lead
     - 6.3
     - 0
     - 8.0
     - not routed
     - not routed
     - not recorded
   * - r22c working build of commit d824069, stage by stage, sign-off with the next commit's RTL
     - d824069
     - GDS; setup, hold, clocks, electrical, drc and lvs pass; gatesim, rtl, power and ir fail on the depth window's first form
     - 29.8 (flow); -8.7 before the ECO stage
     - 0; -18.0 before the ECO stage
     - 5.7 (flow)
     - 0
     - 0 router violations; drc and lvs pass
     - not recorded
   * - r23 release 1.2 candidate, chains stitched on the tree, hold margins from measurement, macros clocked ahead (record ``r23_release_1_2.rst``)
     - 2c34302
     - GDS; SIGNOFF FAIL on clocks (port skew 62.0 ps against 46.9 ps); clock report and final loop check fail; scan shift ended without a result (work folder shared with a copy started by hand), passes run again alone
     - 12.1 (sign-off); -23.3 before the ECO stage
     - 0 (sign-off); -504.5 before the ECO stage
     - 0.9 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,032 (cells)
   * - r23a probe: the ECO stage at a hold margin of 15 ps on run r23's routed database, 8 threads
     - 2c34302, ECO margin 15 ps (working tree)
     - ECO stage stopped: hold cells on 1,953 endpoints, 3,685 nets rerouted, global routing overflowed (GRT-0116)
     - not timed
     - not timed
     - not timed
     - overflow
     - not routed
     - not recorded
   * - r23b probe: the tree stage on run r23's placement with the branch buffers at their pins' median and far registers on a nearer leaf of their gate, 8 threads
     - ea8109c (working tree)
     - tree stage; latest sink 339.5 ps against 354.7 ps in run r23, port registers' latest +23.0 ps against +42.5 ps, 54 hold cells against 186; the clock report passes on its estimate
     - 10.0
     - 0
     - 7.8
     - not routed
     - not routed
     - not recorded
   * - r23c probe: as r23b with the branch buffers moved alone, 8 threads
     - ea8109c, without rehome_far_registers (working tree)
     - tree stage; latest sink 343.6 ps, port registers' latest +27.0 ps (six output-buffer registers 46 um from their leaf), 52 hold cells
     - 10.0
     - 0
     - 7.8
     - not routed
     - not routed
     - not recorded
   * - r23d probe: as r23c with a leaf buffer of their own for registers over 20 um from their leaf, fed from the old leaf's parent net, 8 threads
     - ea8109c, first form (working tree)
     - tree stage; 124 registers on 29 new leaf buffers, latest sink 351.8 ps, port registers' latest +40.2 ps, 843 hold cells; not taken
     - 9.9
     - 0
     - 7.9
     - not routed
     - not routed
     - not recorded
   * - r23e probe: r23b's rehoming in a first form that did not tell core_clk's ungated tree from fab_clk's, 8 threads
     - ea8109c, first form (working tree)
     - tree stage; two fab_clk registers moved onto core_clk leaves, 819 hold cells; the domain is now the clock port's net
     - -1,407.2
     - -3,566.4
     - 7.8
     - not routed
     - not routed
     - not recorded
   * - r24 release 1.2 candidate, branch buffers at their pins' median and far registers on a nearer leaf, loop margin 35/60 ps (record ``r24_release_1_2.rst``)
     - ea8109c
     - GDS; SIGNOFF PASS with the lock (28 passed); every project check passes but the clock report, insertion 352.0 ps against 350 ps
     - 29.7 (sign-off); -7.3 before the ECO stage
     - 0 (sign-off); -45.0 before the ECO stage
     - 10.4 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 10,989 (cells)
   * - r24a probe: the 173 clock nets above the leaves at twice the width and spacing on M6 and M7 (create_ndr, assign_ndr) ahead of global routing, on run r24's tree-stage database, 6 threads
     - 8246efb, global-routing stage with the rule (working tree)
     - global routing; still removing overflow at extra iteration 45 of 50 after 15 minutes (run r24 needed a few), stopped; not taken
     - not timed
     - not timed
     - not timed
     - overflow
     - not routed
     - not recorded
   * - r24b probe: the tree stage of commit a587a75 (the register tree's root moved along its trunk, FLW-0087) on run r24's placement at 8 threads, global and detailed routing at 8 and 6 threads
     - a587a75 (its flow files in a clone of 1b21416)
     - detailed routing; the root 20 um west, latest sink 333.3 ps at the tree stage (run r24: 339.5 ps) and 332.2 ps routed (352.0 ps), skew 37.4 ps, port registers +24.7 ps routed, 781 hold cells at the tree stage (814); taken
     - 10.6 before the ECO stage
     - 0 before the ECO stage
     - 4.5 (flow, FF)
     - 0
     - 0 router violations
     - not recorded
   * - r25 release 1.2, the register tree's root moved along its trunk (record ``r25_release_1_2.rst``)
     - a587a75
     - GDS; SIGNOFF PASS with the lock (28 passed); every project check passes, clock insertion 332.1 ps
     - 29.1 (sign-off); +10.6 before the ECO stage
     - 0 (sign-off); 0 before the ECO stage
     - 5.9 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 10,992 (cells)
   * - r26 spare cells in the base, the ECO stage's endpoint delay cells (record ``r26_spare_cells.rst``); the ECO of ERRORS bit 1 tried on its final database
     - e8dd1a8 (ECO trial at e766238)
     - GDS; SIGNOFF FAIL on grid and ir (the spares' supply pins on no net) and gatesim (a time-out on a shared machine), 24 checks pass; the ECO trial passes equiv, rtl, gatesim, drc and lvs
     - 27.5 (sign-off); -26.2 before the ECO stage
     - 0 (sign-off); -73.6 before the ECO stage
     - 9.7 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,089 (cells)
   * - r27 release 1.3 candidate, ``make -j3 signoff`` in a clean clone
     - e766238
     - base and ECO to GDS with the same figures as run r26; stopped in the base's sign-off, every check that had ended passing (grid among them), gatesim, ir, drc and the ECO's sign-off not run
     - +27.5 (flow, final); -26.2 before the ECO stage
     - 0 (flow, final)
     - 8.1 (flow, FF)
     - 0
     - 0 router violations
     - not recorded
   * - r28 release 1.4's RTL, ``make -j3 signoff`` in a clean clone (record ``r28_eco_stage_stop.rst``); probe r28b ran the ECO stage of commit 2e637b5 on its routed database
     - 156cc4f (probe r28b at 2e637b5)
     - detailed routing; the ECO stage stopped on RSZ-0074 in rebuffering. Probe r28b: GDS, 20 sign-off checks passed before it was stopped
     - -3.7 before the ECO stage; +25.9 (probe r28b, flow, final)
     - -4.0 before the ECO stage; 0 (probe r28b, flow, final)
     - 3.0 before the ECO stage; 8.8 (probe r28b, flow, FF)
     - 0
     - 0 router violations
     - not recorded
   * - r29 release 1.4, ``make -j3 signoff`` in a clean clone (record ``r29_release_1_4.rst``)
     - 2e637b5
     - GDS; SIGNOFF PASS with the lock (28 checks), every project check passes
     - 23.2 (sign-off); -3.7 before the ECO stage
     - 0 (sign-off); -4.0 before the ECO stage
     - 7.4 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,213 (cells)
   * - r30p preview of release 1.5, ``make -j3 signoff`` on a copy of the working tree with commit 3d6ffba's RTL and flow and an earlier testbench, not a commit (record ``r30_release_1_5.rst``)
     - none (working tree)
     - GDS; the flow's figures equal run r30's; bench, coverage, mutants and gatesim failed on the testbench's release-edge count in ``test=fab_reset``, the other 24 checks passed
     - 29.3 (sign-off); -4.4 before the ECO stage
     - 0 (sign-off); -18.7 before the ECO stage
     - 8.5 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,190 (cells)
   * - r30 release 1.5, ``make -j3 signoff`` in a clean clone (record ``r30_release_1_5.rst``); its first start, on 3d6ffba, stopped at its first step on the log folder
     - c359af6
     - GDS; SIGNOFF PASS with the lock (28 checks), every project check passes
     - 29.3 (sign-off); -4.4 before the ECO stage
     - 0 (sign-off); -18.7 before the ECO stage
     - 8.5 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 11,190 (cells)
