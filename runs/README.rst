Runs
====

Each run that decided something has a record in this folder. Figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and ideal clocks unless
a record says otherwise.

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
