Run r29: release 1.4
====================

Commit 2e637b5, ``make -j3 signoff`` in a clean clone beside the locked
files, with empty build and home folders, the Makefile's defaults
(``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``, ``SWAP=1``) and no stage
started by hand. It started at 14:08 UTC and ended after 93 minutes with
status 0. Sign-off gave

.. code-block:: text

   SIGNOFF PASS algoma_rip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed, each with its failing case. Release 1.4 is
this commit and this run.

What the release changes
------------------------

Release 1.4's RTL holds ``ERRORS`` bit 1 (release 1.3's patch, now in the
tree) and the mends of three defects at the ports:

- a revolution's last four columns and eight rows waited for the next
  revolution's points. The sequencer now drains to layer 1's revolution
  start when layer 1 waits there while the kNN owes earlier revolutions,
  and restarts the wavefront at that column;
- sequence numbers were compared modulo 2^17 and lost their order 2^16 or
  more apart. They are 19 bits wide, and a point with ``pt_tlast`` waits
  at P3 while the next revolution would start 2^17 or more columns past
  ``base``;
- the AHB subordinate loaded the first cycle of an ERROR in every fabric
  reset. A transfer pending at the reset, or taken during it, now waits
  with OKAY and ends with the two-cycle ERROR after release, and IDLE and
  BUSY get a zero-wait OKAY.

The flow is that of release 1.3's base (720 spare cells) with one change
from run r28: the ECO stage's setup repair runs without rebuffering
(``-skip_buffering``), which had stopped run r28 on RSZ-0074 (record of
run r28). The stages up to detailed routing gave exactly run r28's figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Loop (ps)
   * - placement
     - +7.6
     - 0
     - -16.4
     - +83.1
   * - tree
     - -1.0
     - -1.0
     - +8.1
     - +59.6
   * - global routing
     - +5.1
     - 0
     - +8.2
     - +74.8
   * - detailed routing
     - -3.7
     - -4.0
     - +3.0
     - +79.6
   * - final (flow's report)
     - +25.9
     - 0
     - +8.8
     - +79.5

.. code-block:: text

   [INFO RSZ-0051] Resized 63 instances: 14 up, 0 up match, 0 down, 49 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0076] eco: 239 nets rerouted
   [INFO FLW-0069] eco: routing pass 2 leaves 0 violations

Detailed routing left no violation, and the ECO stage's three routing
passes ended with none. Routed WNS before the ECO stage is -3.7 ps, inside
the -20 ps bound, where release 1.3's base had -26.2 ps (runs r26 and r27)
on the configuration registers' read multiplexer. The worst endpoint is
still ``u_control.u_registers.access_rdata[2]``.

Against earlier releases
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r25 (release 1.2)
     - Run r26 (release 1.3 base)
     - Run r29 (release 1.4)
   * - cells at synthesis (sign-off)
     - 75,924
     - 75,924
     - 76,901
   * - placed cells, standard-cell area
     - 79,433, 10,992 um2
     - 80,243, 11,089 um2
     - 81,254, 11,213 um2
   * - setup at SS, sign-off
     - +29.1 ps
     - +27.5 ps
     - +23.2 ps (``u_core_rst.stage2_n`` to ``px_tvalid``)
   * - hold at FF, both modes, sign-off
     - +5.9 ps
     - +9.7 ps
     - +7.4 ps (``pt_tdata[36]`` into the skid buffer)
   * - routed WNS before the ECO stage
     - +10.6 ps
     - -26.2 ps
     - -3.7 ps
   * - loop, route stage and final
     - +63.3, +63.4 ps
     - +72.3, +72.3 ps (flow)
     - +79.6, +79.5 ps
   * - clock insertion, skew, port registers
     - 332.1, 37.6, 24.8 ps
     - not recorded
     - 328.2, 36.0, 28.5 ps
   * - hold cells
     - 951
     - not recorded
     - 963
   * - power at TT, IR drop VDD and VSS
     - 61.15 mW, 1.29%, 1.13%
     - 61.12 mW, failed
     - 61.33 mW, 1.29%, 1.12%
   * - routed wire
     - not recorded
     - not recorded
     - 558,370 um

Function
--------

Sign-off's ``bench`` passed its twelve runs (22.0 s of simulation), and
``gatesim`` the same runs on the synthesised and the final netlists. The
config run's new tests gave:

.. code-block:: text

   revolution tail, no later point: 320 pixel beats by 74686 core cycles
   revolution tail, stopped run: 640 pixel beats by 74711 core cycles
   far sequence, one wide revolution: 128 pixel beats by 49989 core cycles
   far sequence, empty revolutions: 128 pixel beats by 49816 core cycles
   far sequence, stop two revolutions on: 128 pixel beats by 49979 core cycles

against bounds of 74,880 and 50,176 cycles. Coverage is 100% of lines and
branches, and mutants 96.7% (29 of 30) and 90% of control (18 of 20), with
the three survivors of release 1.2. The ``rtl`` check passed at its
conflict limit of 3,000 (32 of 35,404 compare points rest on 20,000 random
cycles).

Project checks
--------------

.. code-block:: text

   SCAN PASS build/algoma_rip/9_final.odb, 11429 flops, chain lengths 1619/1618/1618/1619/1618/1618/1618/101, seed 1, 373 s
   XCHECK PASS
   PASS floorplan checks on build/algoma_rip/9_final.odb
   PASS core_clk_insertion: insertion delay 328.2 ps, limit 350.0 ps
   PASS skew: largest 36.0 ps over 1223 pairs, limit 50.0 ps
   PASS port_registers: 305 registers, worst -28.5 ps at u_ingest.u_skid.out_data[52]$_DFFE_PP_/CLK, limit 30.0 ps
   PASS slvt_share: SLVT 2.58% of 81254 standard cells (4.21% of their area), limit 25.0%
   PASS utilization: starting utilisation 53.33%, target 53.0% +- 1.0
   LOOP PASS: 276 registers, 1397 paths, worst slack 79.6 ps, no exception of func or shift on a loop path
   LOOP PASS: 276 registers, 1397 paths, worst slack 79.5 ps, no exception of func or shift on a loop path
   VIEWS PASS: 6 figures of algoma_rip_slow.lib within 2.0 ps of STA at slow
   VIEWS PASS: 6 figures of algoma_rip_fast.lib within 2.0 ps of STA at fast
   PINS PASS: 244 pins of build/algoma_rip/views/algoma_rip.lef match build/algoma_rip/9_final.gds and the floorplan

The typical view passed as well, and each check failed on its bad case.
The port registers come within 1.5 ps of the clock report's 30 ps bound
(``u_ingest.u_skid.out_data[52]``), against 24.8 ps in run r25; sign-off's
port skew is 26.8 ps against its 46.9 ps. ``scripts/hold_cells.py`` counts
963 hold cells (98.3 um2): 5 on scan inputs, 261 on macro inputs and 697
on other inputs.

Not run: ``make correlation`` and ``make hold-correlation``, which are
reports outside sign-off, and ``scripts/macro_paths.tcl``.
