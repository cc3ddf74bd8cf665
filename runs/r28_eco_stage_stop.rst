Run r28: the ECO stage stopped by rebuffering
=============================================

Commit 156cc4f, ``make -j3 signoff`` in a clean clone beside the locked
files, with empty build and home folders and the Makefile's defaults. It
was the first build of release 1.4's RTL: ``ERRORS`` bit 1 in the RTL, the
drain at a revolution's start, sequence numbers of 19 bits with the wait of
a far ``pt_tlast``, and the AHB subordinate's held transfer in a fabric
reset. Run r26 (commit e8dd1a8, release 1.3's base) is the reference.

Synthesis gave 76,908 cells (r26: 75,924) and the floorplan 53.3%
utilisation (52.9%). The stages up to detailed routing were close to run
r26's:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS r28 (ps)
     - WNS r26 (ps)
     - Hold r28 (ps)
     - Loop r28 (ps)
   * - placement
     - +7.6
     - +6.1
     - -16.4
     - +83.1
   * - tree
     - -1.0
     - +10.0
     - +8.1
     - +59.6
   * - global routing
     - +5.1
     - +5.2
     - +8.2
     - +74.8
   * - detailed routing
     - -3.7 (TNS -4.0)
     - -26.2 (TNS -73.6)
     - +3.0
     - +79.6

Detailed routing ended with no violation, 57 minutes after the start. The
ECO stage then stopped in its setup repair, on the first rebuffering move:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove BufferMove SplitLoadMove
   [INFO RSZ-0094] Found 203 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingest.u_ring._259_/Y' and net '_68493_' at grid (56715, 69255): found route to 1 pins, expected 5

The net joins an AO21 of ring control to five loads in two groups 6.5 um
apart. Its 15 guides in the routed database cover every pin's gcell and
join them on M3 and M4, so the resizer's reading of them, not the guides,
is at fault. The cause inside the resizer was not traced. The 203 endpoints
lie under the stage's 30 ps setup margin, with 4.0 ps of TNS, so the stage
needs sizing and threshold swaps rather than buffers. Commit 2e637b5 runs
the stage's setup repair without rebuffering (``-skip_buffering``).

Probe r28b ran that stage on run r28's routed database in the same clone,
at 8 threads, and then the swaps, the final stage, the views and a sign-off
without ``--record``:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0051] Resized 63 instances: 14 up, 0 up match, 0 down, 49 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0076] eco: 239 nets rerouted
   [INFO FLW-0069] eco: routing pass 2 leaves 0 violations
   [INFO FLW-0001] 9_final: wns 25.9 ps, tns 0.0 ps, hold 8.8 ps

In that sign-off, lock, size, structure, placement, design, grid, bench,
crossings, coverage, equiv, lvs, constrained, clocks, sdc, power, ir, drc,
rtl, routing and mutants passed. It was stopped before gatesim, corners,
parasitics, slack and electrical had ended, to leave the machine to run
r29's sign-off, and the project's checks were not run on it.

Run r29 is the clean run of commit 2e637b5.
