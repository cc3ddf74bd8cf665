Run r3: placement after the path fixes
======================================

``make ci`` and then ``make place``, at 8 threads, on commit 1d30938. The
outline computed from the netlist was 351.00 x 87.75 um at 53.0%. The
tool's lines::

   84133 1.44E+04 cells
   [INFO FLW-0020] floorplan: cells 11259 um2, macros 4084 um2, die 351.00 x 87.75 um, utilisation 53.0%
   [INFO FLW-0001] 4_gplace: wns -1257.6 ps, tns -1938928.1 ps, hold -16.2 ps
   [INFO FLW-0001] 5_place: wns 3.6 ps, tns 0.0 ps, hold -16.2 ps
   [INFO FLW-0040] loop: 276 registers, worst slack 33.7 ps, see build/algoma_rip/reports/5_place_loop.rpt

As in run r2, the global placement figure is set by the free scan inputs.
After repair every unit meets setup at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Unit
     - r2 slack (ps)
     - r3 slack (ps)
   * - tile window B
     - -103.3
     - 3.6
   * - tile window A
     - -95.3
     - 5.7
   * - requantiser
     - -95.2
     - 11.2
   * - array
     - -92.9
     - 8.9
   * - control registers
     - -90.0
     - 21.1
   * - sequencer
     - -89.9
     - 68.7
   * - kNN
     - -68.4
     - 7.0
   * - z-buffer
     - 28.1
     - 7.5
   * - compare-select loop
     - 33.2
     - 33.7

The worst paths now start at ``end_count`` in ring control, which fans out
to every unit of the back end, and at the array's activation broadcast.
Hold before repair is -16.2 ps, at the ring banks' write data (the
macros' 50 ps hold). Global placement ended with an overflow of 0.099.
After repair 85,735 cells are placed (3,795 taps besides), 98.0% LVT, 0.8%
SLVT and 1.2% RVT, 55% utilisation.

The placement picture (doc/placement.png, from ``make picture``) shows
that the placer does not keep the plan's bands. The control registers
gather at 40 to 55% of the width, where the plan puts the kNN, because
their 1,547 configuration flops fan out to the whole block. The kNN spreads
over both sides of the ring banks. Timing is met this way, but the bands
are open until they are fenced or the configuration is fanned out by local
copies, and the density map of review case B2 is still to be read.

Not run: clock tree, routing, hold repair.
