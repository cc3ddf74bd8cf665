Run r5: placement of the frozen RTL
===================================

``make place`` at 8 threads on the RTL of commit 7c29055, which became the
RTL freeze. The first attempt of this session, on the RTL of commit ad62957,
placed at -62.0 ps, and its worst paths asked for the last RTL changes.

The tool's lines from the attempt on ad62957::

   [INFO FLW-0020] floorplan: cells 11202 um2, macros 4084 um2, die 351.00 x 87.75 um, utilisation 52.9%
   [INFO FLW-0001] 5_place: wns -62.0 ps, tns -33160.5 ps, hold -14.8 ps

and from the run on 7c29055::

   [INFO FLW-0010] scan: 11728 flops swapped to mux-d scan flops
   [INFO FLW-0020] floorplan: cells 11409 um2, macros 4084 um2, die 353.16 x 88.29 um, utilisation 52.9%
   [INFO FLW-0001] 4_gplace: wns -1348.1 ps, tns -1600257.8 ps, hold -15.0 ps
   [INFO FLW-0001] 5_place: wns 6.1 ps, tns 0.0 ps, hold -15.0 ps
   [INFO FLW-0040] loop: 276 registers, worst slack 12.6 ps, see build/algoma_rip/reports/5_place_loop.rpt

Diagnosis
---------

The attempt on ad62957 missed the placement target (-47 ps) in three
places, each a path that r3 had passed by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at ad62957 (ps)
     - Cause
     - Change in 7c29055
   * - ``end_count_q`` to window B
     - -57.7
     - 17-bit end comparisons feed the step start, which is then
       broadcast to about 700 registers
     - each unit's end test is registered against the sequence it holds
       after the edge
   * - ``l1_seq`` to the feature window grant
     - -62.0
     - two 17-bit increments ahead of the closed test
     - ``l1_seq + 1`` and ``+ 2`` kept in registers
   * - ``activation`` to the array products
     - -61.8
     - one register drove 32 multipliers across four columns
     - each column loads its own copy

Result
------

.. list-table::
   :header-rows: 1

   * - Unit
     - ad62957 slack (ps)
     - 7c29055 slack (ps)
   * - array
     - -61.8
     - 6.1
   * - feature window
     - -62.0
     - 67.6
   * - tile window B
     - -57.7
     - 6.7
   * - kNN
     - -57.2
     - 46.4
   * - ring control
     - -6.8
     - 9.7
   * - z-buffer
     - -6.2
     - 10.5
   * - compare-select loop
     - 31.8
     - 12.6

The bench passes on 7c29055 with unchanged figures (1000 cycles per
kpoint, 4161 column cycles). The worst path now starts at ``l1_column``,
whose compare with the last column feeds the step start. Global placement
ended at an overflow of 0.0985. The outline computed from this netlist,
353.16 x 88.29 um, is the frozen outline.

Not checked here: routing, extraction and hold after the tree.
