Run r7: clock tree and global route
===================================

``make cts`` and ``make groute`` at 8 threads on the placed database of run
r5 (RTL freeze, commit 7c29055), with the tree set-up chosen in run r6
(flow scripts of commit 98d23e6). The tool's lines::

   [INFO FLW-0050] cts: 11 macro clock pins taken off the tree
   [INFO CTS-0036]  inserted 12 delay buffers
   [INFO RSZ-0032] Inserted 6428 hold buffers.
   [INFO FLW-0001] 6_cts: wns -41.2 ps, tns -1074.4 ps, hold 10.7 ps
   [INFO FLW-0040] loop: 276 registers, worst slack -0.8 ps
   [INFO GRT-0096] Final congestion report: ... Total 29.67% ... 0 / 0 / 0
   [INFO RSZ-0032] Inserted 149 hold buffers.
   [INFO FLW-0001] 7_1_groute: wns -80.8 ps, tns -517.7 ps, hold 10.1 ps
   [INFO FLW-0040] loop: 276 registers, worst slack 12.2 ps

The clock report of the project's own (``scripts/clock_report.tcl`` on
``6_cts.odb``, placement parasitics with clock wires on M5) gives:

.. list-table::
   :header-rows: 1

   * - Target at SS
     - Plan
     - r4 (first tree)
     - r7
   * - insertion, latest register or macro pin
     - under 350 ps
     - 528 ps
     - 347.6 ps
   * - spread over all core_clk sinks
     - 
     - 348 ps
     - 45.1 ps
   * - skew on the worst 500 setup and 500 hold paths
     - under 50 ps
     - not measured
     - 32.1 ps
   * - port registers against the mean
     - within 30 ps
     - not measured
     - 15.0 ps
   * - hold buffers
     - 
     - 7,623
     - 6,428 + 149

Global routing on M2 to M7 ends with no overflow (M2 57.6%, M3 47.5%, M4
33.4% used). Setup after the repair on routed estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - 6_cts (ps)
     - 7_1_groute (ps)
   * - array
     - -37.0
     - -80.4
   * - kNN (from ``px_tready``)
     - -27.4
     - -7.2
   * - z-buffer
     - -20.2
     - 11.5
   * - compare-select loop
     - -0.8
     - 12.2
   * - every other unit
     - 12.1 or more
     - 5.8 or more

Diagnosis
---------

Both remaining misses carry a hold buffer on their setup path. Hold repair
at the tree put an ``HB4xp67`` (128 ps at SS) on the output of
``activation_q[8]`` in array column 1, whose net feeds both the scan input
of ``product_q[30]`` and the buffer ahead of the column's multipliers, so
the scan path's delay lies on the multiply path. ``px_tready`` carries a
176 ps hold buffer ahead of the output skid buffer's load enable. Of the
6,577 hold buffers, five lie on paths that fail setup after global routing.

The ECO stage therefore removes hold buffers on failing setup paths on the
routed database before its own repair, so that hold repair places its delay
where setup allows. Detailed routing started on this database, since it has
no overflow and every unit but these two paths meets setup.
