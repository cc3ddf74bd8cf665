Run r30: release 1.5
====================

Commit c359af6, ``make -j3 signoff`` in a clean clone beside the locked
files, with empty build and home folders, the Makefile's defaults
(``NUM_THREADS=8``, ``CLOCK_EDITS=1``, ``ECO=1``, ``SWAP=1``) and no stage
started by hand. It started at 17:16 UTC and ended after 89 minutes with
status 0. Sign-off gave

.. code-block:: text

   SIGNOFF PASS algoma_rip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed, each with its failing case. Release 1.5 is
this commit and this run.

What the release changes
------------------------

The AHB subordinate's state, and the two registers that drive
``ahb_hreadyout`` and ``ahb_hresp``, have no reset. In release 1.4 a
fabric reset took FIRST, WAIT and HOLD to HOLD and kept HOLD, so that a
transfer pending at the reset waited with OKAY through it and ended with
ERROR after release. A state that powered up as any of the three was held
the same way through the first reset: alone on the bus with the manager
parked IDLE, ``ahb_hreadyout`` stayed low through the reset and the IDLE
data phase ended with ERROR after release, and with another subordinate on
the bus a read taken at the third edge after the release got that ERROR.

In release 1.5 the reset ends a pending data phase with the ERROR pair at
once, an address phase taken while the reset is seen gets the same pair,
and every other state goes to IDLE, so whatever the subordinate held
before the reset has ended by the third edge that sees it (Algoma-RIP
specification, Fabric reset alone). HOLD is gone. The RTL change is in
``rtl/ahb_subordinate.sv`` alone (commit 3d6ffba).

Commit c359af6 adds one line to the Makefile: the KLayout technology rule
makes the log folder itself. The first start of run r30, on commit 3d6ffba,
stopped at its first step with ``cannot create
build/algoma_rip/logs/klayout_tech.log``, since under ``-j3`` that rule
ran before any stage had made the folder. Earlier runs had not met the
race.

Run r30p, started before run r30 on a copy of the working tree with commit
3d6ffba's RTL and flow and an earlier state of the testbench, was a
preview and not a commit. Its stages gave exactly run r30's figures below.
Its ``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed on the
testbench alone: ``fab_reset_first_cycle`` read the release edge before the
monitor had counted it, since a transfer taken in reset now ends before
release ("address phase taken 25 cycles after release, expected at -7").
Commit 3d6ffba waits one edge there.

Tests
-----

``scripts/ahb_powerup.sh`` (``make check-ahb-powerup``, in CI and in
``make signoff``) powers the block up with the subordinate's state at each
of its eight codes and the fabric reset synchroniser's flops at each of
their four values, every other register random, and applies the
requirements' reset: both resets low for 40 ns from power-up,
``core_rst_n`` first and ``fab_rst_n`` eight ``fab_clk`` cycles later.

.. code-block:: text

   POWERUP 64 of 64 starts passed; 4 starts not OKAY from the third edge
   POWERUP 50 of 64 starts passed; 10 starts not OKAY from the third edge   (release 1.4's subordinate)

On release 1.4's subordinate (``tests/cases/ahb_subordinate_release_1_4.sv``,
``make check-ahb-powerup-bad``) the check fails with "ahb_hreadyout 0
ahb_hresp 0 ... with the manager parked IDLE" and "read of CLOSE_DIST
ended with hresp 1". The four starts of release 1.5 that are not OKAY at
the third edge power up with the state FIRST or WAIT and the
synchroniser's second flop released, so the reset is first seen at the
second or third edge and the ERROR pair ends at the fifth ``fab_clk`` edge
at the latest (release record, Known weaknesses).

The sign-off bench times the new responses: a data phase cut by the reset
must get ERROR in the next cycle and end two edges after the cut. On
release 1.4's subordinate its ``test=fab_reset`` run fails 101 times ("cut
by the fabric reset got a wait state, not ERROR at once"). Under
``scan_mode`` the cut ends two edges after the first low edge, so the
fabric synchroniser's bypass is checked on its own again: with the fabric
synchroniser's ``scan_mode`` input tied to 0, ``test=core_reset`` fails
("scan mode, fabric reset, delay 1: pending data phase ended 4 cycles
after the reset was seen"). Both were run on a bench built by hand from
sign-off's command, outside this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement
     - +7.8
     - 0
     - -15.9
   * - tree
     - +10.1
     - 0
     - +8.0
   * - global routing
     - +5.1
     - 0
     - +8.0
   * - detailed routing
     - -4.4
     - -18.7
     - +3.4
   * - final (flow's report)
     - +29.3
     - 0
     - +6.7

Detailed routing left no router violation. Routed WNS before the ECO stage
is -4.4 ps, inside the -20 ps bound.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29 (release 1.4)
     - Run r30 (release 1.5)
   * - cells at synthesis (sign-off)
     - 76,901
     - 76,949
   * - placed cells, standard-cell area
     - 81,254, 11,213 um2
     - 81,058, 11,190 um2
   * - setup at SS, sign-off
     - +23.2 ps
     - +29.3 ps (``u_backend.multiply_part[0]`` to column 0's ``product_q[125]``)
   * - hold at FF, both modes, sign-off
     - +7.4 ps
     - +8.5 ps (``u_backend.collect[14]`` to ``u_tile_a.write_data_q[14]``)
   * - routed WNS before the ECO stage
     - -3.7 ps
     - -4.4 ps
   * - loop, route stage and final
     - +79.6, +79.5 ps
     - +72.8, +75.8 ps
   * - clock insertion, skew, port registers (clock report)
     - 328.2, 36.0, 28.5 ps
     - 315.4, 22.7, 21.4 ps
   * - sign-off port skew, clock-pin slew, slew
     - 26.8, 38.2, 245.4 ps
     - 19.9, 39.9, 235.1 ps
   * - hold cells
     - 963
     - 765
   * - power at TT, IR drop VDD and VSS
     - 61.33 mW, 1.29%, 1.12%
     - 61.11 mW, 1.29%, 1.12%
   * - SLVT share, starting utilisation
     - 2.58%, 53.33%
     - 2.71%, 53.36%
   * - routed wire
     - 558,370 um
     - 555,057 um

The netlist differs from release 1.4's in the subordinate alone (48 more
cells at synthesis), and the placer, the tree and the router came out
differently from it: the tree's latest register is 12.8 ps earlier, and
the hold cells fell by 198, of which 255 fewer on macro inputs.

Function
--------

Sign-off's ``bench`` passed its twelve runs (20.4 s of simulation), and
``gatesim`` the same runs on the synthesised and the final netlists from
three random starts and from all ones. The config run's tests of release
1.4 gave the same cycles as in run r29 (a revolution's last pixel by
74,686 core cycles against 74,880, the far sequences by 49,816 to 49,989
against 50,176). Coverage is 100% of lines and
branches, and mutants 96.7% (29 of 30) and 90% of control (18 of 20), with
the three survivors of release 1.2. The ``rtl`` check passed at its
conflict limit of 3,000 (32 of 35,404 compare points rest on 20,000 random
cycles).

Project checks
--------------

.. code-block:: text

   SCAN PASS build/algoma_rip/9_final.odb, 11429 flops, chain lengths 1619/1618/1618/1619/1618/1618/1618/101, seed 1, 272 s
   XCHECK PASS
   POWERUP 64 of 64 starts passed; 4 starts not OKAY from the third edge
   PASS floorplan checks on build/algoma_rip/9_final.odb
   PASS core_clk_insertion: insertion delay 315.4 ps, limit 350.0 ps
   PASS skew: largest -22.7 ps over 1289 pairs, limit 50.0 ps
   PASS port_registers: 305 registers, worst -21.4 ps at u_backend.u_knn.u_output.u_buffer.spare_data[10]$_DFFE_PP_/CLK, limit 30.0 ps
   PASS slvt_share: SLVT 2.71% of 81058 standard cells (4.34% of their area), limit 25.0%
   PASS utilization: starting utilisation 53.36%, target 53.0% +- 1.0
   LOOP PASS: 276 registers, 1397 paths, worst slack 72.8 ps, no exception of func or shift on a loop path
   LOOP PASS: 276 registers, 1397 paths, worst slack 75.8 ps, no exception of func or shift on a loop path
   VIEWS PASS: 6 figures of algoma_rip_slow.lib within 2.0 ps of STA at slow
   VIEWS PASS: 6 figures of algoma_rip_fast.lib within 2.0 ps of STA at fast
   PINS PASS: 244 pins of build/algoma_rip/views/algoma_rip.lef match build/algoma_rip/9_final.gds and the floorplan

The typical view passed as well, and each check failed on its bad case.
``scripts/hold_cells.py`` counts 765 hold cells (78.1 um2): 2 on scan
inputs, 6 on macro inputs and 757 on other inputs.

Not run: ``make correlation`` and ``make hold-correlation``, which are
reports outside sign-off, and ``scripts/macro_paths.tcl``.
