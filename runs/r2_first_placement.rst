Run r2: first placement
=======================

The first placement ran ``make place`` at 8 threads on the netlist of run
r1, on an outline computed from it: 348.84 x 87.21 um, 52.9% starting
utilisation. The tool's lines::

   [INFO FLW-0020] floorplan: cells 11009 um2, macros 4084 um2, die 348.84 x 87.21 um, utilisation 52.9%
   [INFO FLW-0001] 4_gplace: wns -1493.2 ps, tns -556377.0 ps, hold -15.3 ps
   [INFO FLW-0001] 5_place: wns -103.3 ps, tns -104681.0 ps, hold -14.8 ps
   [INFO FLW-0040] loop: 276 registers, worst slack 33.2 ps, see build/flow/real/reports/5_place_loop.rpt

The global placement figure of -1493 ps is not a functional path. The flow
leaves ``scan_en`` and ``scan_mode`` free so that shift paths get hold
repair, and the worst path ran from ``scan_mode`` through the reset bypass
of the fabric synchroniser. Timed with the functional case analysis, the
same database gave -38.2 ps, in the array's product stage.

After placement and repair the worst paths by unit were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Start of the worst path
   * - tile window B
     - -103.3
     - ``cfg_col_scale``
   * - tile window A
     - -95.3
     - ``cfg_col_scale``
   * - requantiser
     - -95.2
     - ``scale_1`` (32x8 product)
   * - array
     - -92.9
     - ``activation`` broadcast into the 8x8 products and pair sums
   * - sequencer, control registers
     - -89.9, -90.0
     - ``px_tready`` port
   * - kNN
     - -68.4
     - ``cfg_col_scale``
   * - z-buffer, compare-select loop
     - +28.1, +33.2
     -

Diagnosis and fix
-----------------

The column count ``cfg_col_scale`` is one register in the control block at
the west end, and every border compare of the back end at the east end
reads it through a long wire. It is static while the block runs, so the
sequencer and the kNN now keep their own registered copies. The pixel
handshake from ``px_tready``, with its 470 ps port budget, went straight
into the sequencer's pixel count and the ``PIXELS_OUT`` counter, and now
passes a register first. The array's first stage held an 8x8 product and a
pair sum behind the broadcast wire, and now holds the product alone, the
second stage summing all eight. The requantiser's 32x8 products are now
formed from four 32x4 products in an extra stage. Commit 1d30938 carries
these changes. Run r3 measures them.

The compare-select fence made global placement diverge (GPL-0305) and the
legaliser crash in its group placement, so the loop cells are placed
without the fence and then moved into their box as a cluster. The loop met
timing with 33 ps to spare.

Not run: clock tree, routing and hold repair.
