Run r26: spare cells in the base
================================

Commit e8dd1a8, ``make -j3 signoff`` in a clean clone beside the locked
files, with empty build and home folders and the Makefile's defaults. It
was the first build with spare cells in the base layers and the ECO
stage's endpoint delay cells. Run r25 (commit a587a75, release 1.2) is the
reference. The run was stopped during the project's checks, whose scripts
at that commit did not yet know the spare cells, and its ECO was tried by
hand on its final database (below).

Spare cells
-----------

``place_spares`` (``flow/spares.tcl``) ran at the end of global placement:

.. code-block:: text

   [INFO FLW-0091] spares: grid point 44.1 15.6 moved to 41.8 15.6
   ...
   [INFO FLW-0093] spares: 720 cells in 36 clusters, pitch 28.0 x 26.9 um, farthest point 21.7 um from a cluster (at 79 48)

Nine of the 36 grid points lay on a macro, its halo or the compare-select
region and moved to the nearest free point. Legalisation then placed every
spare, and placement ended at +6.1 ps of WNS, as in run r25.

Sign-off failed ``grid`` and ``ir`` on the spares: 1,296 supply pins of
the 648 spare gates and tie cells were on no net. ``global_connect``
passes over dont_touch cells, and ``place_spares`` set dont_touch as it
created each gate. Commit 9e62fb1 joins the supplies first. On run r26's
grid database no spare pin is then left loose, and CI's flow check, which
had failed on the same pins, passes.

Sign-off also failed ``gatesim``: the run ``test=resets,seed=7`` gave no
verdict within 20 minutes, while the ECO trial below and a CI run shared
the machine. Every other gate-level run passed. Run r25 passed the same
check on a machine left to itself.

Stages against run r25
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS r26 (ps)
     - WNS r25 (ps)
     - Hold r26 (ps)
   * - placement
     - +6.1
     - +6.1
     - -15.7
   * - tree
     - +10.0
     - +9.8
     - +7.9
   * - global routing
     - +5.2
     - +4.9
     - +8.0
   * - detailed routing, before the ECO stage
     - -26.2
     - +10.6
     - +1.6
   * - final (flow)
     - +27.5
     - +29.1 (sign-off)
     - +8.1

Sign-off read setup +27.5 ps and hold +9.7 ps at FF in the final design
(run r25: +29.1 and +5.9 ps). The tree stage put 833 hold cells in (781),
global routing 65 and the ECO stage 10.

Routed WNS before the ECO stage
-------------------------------

Detailed routing left -26.2 ps, against the -20 ps that release 1.2 kept.
Every unit gained from global to detailed routing except the
configuration registers, which fell from +5.5 to -26.2 ps:

.. code-block:: text

   u_control.u_bridge_core.access_address[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)  119.2  439.7
   u_control.u_registers._5927_/Y (BUFx2_ASAP7_75t_L)   18.4 fF  120.7 ps slew   74.2  726.9
   u_control.u_registers._6536_/Y (BUFx2_ASAP7_75t_L)   31.6 fF  200.9 ps slew  130.5  857.4
   u_control.u_registers._6561_/Y (BUFx2_ASAP7_75t_L)   25.7 fF  168.5 ps slew  109.2  966.6
   u_control.u_registers.access_rdata[10]$_DFFE_PP_/D                            1211.2
   slack (VIOLATED)                                                               -26.2

The path is the read multiplexer of the configuration registers, fed by
the synthesis buffer tree of ``access_address[0]``. Its BUFx2 buffers of
fanout 10 drive nets of 77 to 90 um half perimeter between x = 135 and
203 um, away from the spare clusters (the nearest at x = 128 and 156 um,
y = 69 um). This is the gap between the global-routing estimate and the
extraction that the pending item ``estimate_correlation`` names for the
configuration registers (-43.0 ps at worst in run r21). The ECO stage
repaired it (+27.5 ps final). No change was made to the flow for it, so
the next build repeats the figure.

Hold repair in the ECO stage
----------------------------

On probe r24b's routed database (release 1.2's tree stage on run r24's
placement) the ECO stage's hold repair stayed on
``u_backend.multiply_first``'s D pin from its 10th to its 150th
iteration, at +7.7 ps and 788 ps of setup slack, inserting buffers
elsewhere, and then gave up (RSZ-0064). The stage now puts a delay cell on
the pin of each endpoint that the repair leaves under 10 ps where setup has
60 ps of room. On probe r24b's routed database this took one cell. In run r26
the repair itself reached its margin and the step added none
(FLW-0065). Hold at FF is +9.7 ps in sign-off.

ECO trial
---------

The ECO of ``ERRORS`` bit 1 (``eco/ring_full.tcl``) ran on run r26's
final database with the make rule of commit e766238 and
``BASE_OUT`` pointed at this run. It took nine gates from clusters 27 and
28 and the flip-flop ``spare_c27_sdfh_0``, stitched between
``u_backend.u_sequencer.lead[8]`` and ``u_backend.u_sequencer.class_q``
on the leaf ``clknet_leaf_69_core_clk_regs``, and routed its 24 nets
with no violation. Sign-off of that database passed ``equiv`` against the
resynthesised patched RTL, and ``frozen`` passed the base layers, ports,
pins, pin order and outline; its clock-tree item named the new sink as
``spare_c27_sdfh_0``, which the configuration now lists, and 65 nets were
rerouted. The new paths had +219.9 ps of setup into the flip-flop and
+72.2 ps into the read register at SS, and +60.8 and +49.0 ps of hold at
FF.

A full sign-off of that database, with a copy of the ECO configuration
pointed at it, passed 25 checks, among them ``gatesim`` (the patched
testbench's twelve runs on the ECO's netlist), ``rtl`` against the
patched RTL, ``drc``, ``lvs``, ``slack`` and ``mutants``. It failed
``grid`` and ``ir`` on the base's loose spare supplies (1,278 pins, the
used gates being joined by the ECO), ``frozen`` and ``goals`` on the
copy's first exception name and rerouting bound, since corrected in commit
e766238, and ``record``, which the copy had no row for. Release 1.3's run
repeats all of this from a clean checkout.
