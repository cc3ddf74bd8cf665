Run r8: detailed route, GDS and the sign-off run
================================================

``make route`` at 8 threads on the global route of run r7, then ``make
final views ECO=0`` (the ECO stage passed the routed database on
unchanged), then ``signoff run signoff/algoma_rip.toml`` in six groups side
by side, each with ``--only`` and its own ``--out`` (function, logic,
timing, layout, decks, project), and the project's own checks. RTL of
commit 7c29055, flow scripts of commit 68a312f.

The first full detailed route (71 minutes, no violations left) was lost:
fill stopped with ``DPL-0050 No fillers found for RVTN`` before the
database was written. Fill now has fillers for each flavour, and the stage
writes ``7_2_droute.odb`` before fill. The second route::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:01:45, elapsed time = 01:11:06, memory = 14003.84 (MB), peak = 15661.46 (MB)
   Total wire length = 667846 um.
   Total number of vias = 1008578.
   [INFO DPL-0001] Placed 414018 filler instances.
   [INFO FLW-0001] 7_route: wns -75.9 ps, tns -5787.4 ps, hold 0.1 ps
   [INFO FLW-0040] loop: 276 registers, worst slack -75.9 ps

Flow figures at SS from the routed database with extracted parasitics,
worst slack by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - 7_1_groute (ps)
     - 7_route (ps)
   * - z-buffer (compare-select to bank write data)
     - 11.5
     - -75.9
   * - array
     - -80.4
     - -35.2
   * - control registers
     - 32.9
     - -3.6
   * - kNN (from ``px_tready``)
     - -7.2
     - -0.9
   * - every other unit
     - 5.8 or more
     - 1.9 or more

The project's own checks on ``9_final.odb`` with its SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_loop.tcl``
     - FAIL, 206 of 1,400 endpoint paths through the loop negative, worst
       -75.9 ps
   * - ``scripts/clock_report.tcl``
     - FAIL, insertion 445.3 ps (347.6 at the tree with wires estimated on
       M5), skew 91.5 ps on the worst paths, port registers within
       19.0 ps (pass)
   * - ``scripts/cell_report.tcl``
     - PASS, SLVT 1.82% of 94,731 cells, starting utilisation 52.89%
   * - ``scripts/check_floorplan.tcl``
     - PASS, after its chain trace learnt to pass through the buffers and
       hold cells that repair puts on a scan link (it failed every chain at
       first)

Diagnosis
---------

With routed wires the clock tree runs about 100 ps later than the
placement estimate on M5 that it was built against, and its spread grows
from 45 to 92 ps, so the estimate does not hold for the routed tree. The
loop's worst paths start at ``history2_data`` in the compare-select
cluster and end at the banks' write-data registers, whose gated write
clock arrives earlier than the ungated cluster: a 119 ps clock-to-output
into 10 fF and a 110 ps gate driving a long wire to the bank lie on each.
The ECO stage, which removes hold buffers on failing setup paths and
repairs on the extracted design, was not run before this record, for lack
of time in the session.

Sign-off's own timing (extraction of its own, slow corner with maximum RC
and fast with minimum RC) agrees with the flow's on setup, -75.9 ps at the
same path in both. For hold it reads -1.4 ps at one array product register
(``activation_q[40]`` to ``product_q[80]``) where the flow reads +0.1 ps,
because the flow times both corners with the one set of RC rules that
``7_route.spef`` carries. In shift mode sign-off also finds ``core_rst_n``
missing setup by 2.57 ns into the fabric-side core-reset synchroniser and
hold by 84 ps into ``u_core_rst``; the flow, which times ``func`` only,
does not see them.

The sign-off verdict of each group is in the README. Not run: the ECO
stage, and a single whole ``signoff run`` in one process.
