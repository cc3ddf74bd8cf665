Algoma-RIP integration
======================

Algoma-RIP is hardened flat as the level ``algoma_rip``, one block for each
lidar, with no supply of its own beyond ``VDD`` and ``VSS`` and no level
shifter. This document gives what the SoC needs to place the block, feed
it, clock it and test it. The function and the registers are in the
specification and the interface description (Algoma-RIP specification,
Algoma-RIP interface). Figures named below come from the run that the README
names as the block's current result, run r30 (release 1.5, commit c359af6),
unless a figure names another run.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 340.20 x 85.05 um (28,934 um2), a 4:1 rectangle
   * - core
     - 2.16 um inside each edge
   * - signal routing
     - M2 to M7, the clock on M4 to M7
   * - supply
     - M1 and M2 rails, M5 to M7 straps, an M8 and M9 mesh
   * - pins
     - M4 on the west edge, M5 on the north and south edges, supplies on M9
   * - obstruction
     - M1 to M9 over the block, as the LEF gives

The macros have no layout of their own in the kit, so their cells are empty
in the GDS and must be merged from the SoC's memory views.

Pins
----

Pins lie in bands of the core width (335.88 um, from x = 2.16 um).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``core_clk``
     - west
     - M4
     - within 2.5 um of the middle (y = 42.5)
   * - ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
     - west
     - M4
     - anywhere on the edge
   * - ``pt_*``
     - north
     - M5
     - x = 35.75 to 119.72
   * - ``ahb_*``
     - south
     - M5
     - x = 2.16 to 35.75
   * - ``px_*``
     - south
     - M5
     - x = 119.72 to 193.61

The LEF view gives every pin's exact place. ``make check-views`` compares
them with the GDS and with these edges and layers.

Supplies
--------

The supply pins are the M9 straps, 1.6 um wide, one ``VDD`` and one ``VSS``
strap in each 5.4 um pitch across the whole width. M8 under them runs the
same way, so the SoC's bumps or its own M9 must feed the straps from above.
The block was analysed under bumps every 21.6 um along its length, supplies
alternating, in two rows 43.6 um apart about the middle, each bump a 14 um
pad that feeds the straps of its supply lying under it. Under those feeds
the static drop inside the block is 1.29% on ``VDD`` and 1.12% on ``VSS`` at
61.33 mW (typical corner, activity from the workload run). That drop is the block's share of the
SoC's budget, since drops add in a hierarchy: the SoC's grid and bumps come
on top. A feed at one point of one strap gave about 2% in an earlier run, so
the bumps should cover several straps each.

Power
-----

Sign-off reports the power of run r30 at the typical corner in the
functional mode, with the activity of the workload run and the extracted
parasitics. Glitches are not counted.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - macros (seven)
     - 44.60
   * - clock
     - 6.08
   * - sequential
     - 6.21
   * - combinational
     - 4.22
   * - total
     - 61.11

The macro figure is the sum of two parts. Each macro's typical Liberty view
gives its power at the workload's activity, 32.50 mW for the seven, and
sign-off adds to every instance the figure that the specification gives for
its macro (Algoma-RIP specification, Power), 12.10 mW for the seven. The
split into internal, switching and leakage power (42.69, 5.22 and 1.10 mW)
covers the Liberty part alone, 49.01 mW in all. The table of macros below
is run r25's, whose macro total was the same 44.60 mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty (mW each)
     - Added (mW each)
     - Total (mW)
   * - ``fakeregfile_128x64`` (ring bank)
     - 4
     - 5.86
     - 1.5
     - 29.46
   * - ``fakeram_256x64`` (tile)
     - 2
     - 3.00
     - 1.8
     - 9.59
   * - ``fakeram7_64x256`` (weights)
     - 1
     - 3.05
     - 2.5
     - 5.55

The static drop under Supplies is taken at this total, so the macros enter
it at 44.60 mW, well above the 12.10 mW that the specification states for
them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``core_clk``
     - 937.5 ps
     - 274.9 ps
     - 195.3 ps
   * - ``fab_clk``
     - 2,500 ps
     - 76.8 ps
     - 51.5 ps

The mean arrival is taken over the registers, as sign-off reports it, in
run r30 (release 1.5). The latest ``core_clk`` register is reached
315.4 ps after the pin at SS, and registers that share a path lie within
22.7 ps of each other (``scripts/clock_report.tcl``). Release 1.1 (run
r21) had mean arrivals of 273.1 and 196.8 ps for ``core_clk`` and its
latest register at 320.0 ps.

The seven SRAM macros are clocked ahead of the registers that launch
into them, from a buffer of their own two buffers up the ``core_clk``
trunk, so that the 50 ps hold of their inputs is met by the clock. In run
r25 (``scripts/macro_paths.tcl`` on its final database) each macro's
clock pin arrived 37 to 93 ps at SS before the mean of the registers that
launch into it, and every input path into a macro kept at least 345.6 ps
of setup. Release 1.1 clocks the macros with their nearest registers.

``core_clk`` and ``fab_clk`` are asynchronous to each other and every
crossing between them goes through a two-flop synchroniser, so the SoC must
not balance them or time paths between them. Port budgets are measured from
the mean arrival of the registers that face the ports, not from the clock
pin, and the Liberty views give each arc from the clock pin with the
insertion included. Scan shift runs both clocks at 10 ns.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each must
be held low for at least 40 ns (16 ``fab_clk`` cycles). Either may be
asserted alone. A core reset clears the ring, the network, the kNN, the
counters and the configuration, keeps the weights, and pulls ``pt_tready``
and ``px_tvalid`` low from the first core edge after it is synchronised, so
an output packet is cut short. The NoC port that takes ``px_`` must therefore
be reset with the core. A fabric reset alone ends an AHB transfer pending at
the reset, or taken during it, with ERROR at once and leaves the subordinate
idle, so nothing is held past the release, while IDLE and BUSY transfers get
a zero-wait OKAY. After power-up the subordinate answers IDLE with a
zero-wait OKAY from the fifth ``fab_clk`` edge at the latest; before that, a
state that powered up as a pending data phase gets one ERROR pair, so a
manager that runs during the first reset must not use a response sampled at
the first five ``fab_clk`` edges (Algoma-RIP specification, Fabric reset
alone). With ``scan_mode`` high the reset pins bypass their synchronisers
and must be driven in step with the shift clock.

Port budgets
------------

Each budget is the external part of the period, at SS, against the mean
arrival of the block's registers on that clock. The outputs are timed into
10 fF (4 fF on ``pt_tready``), and the inputs are driven by a
``BUFx4_ASAP7_75t_L`` in the sign-off constraints.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - point stream ``pt_*``
     - ``core_clk``
     - 375 ps
     - 375 ps (``pt_tready``)
   * - pixel stream ``px_*``
     - ``core_clk``
     - 470 ps (``px_tready``)
     - 470 ps
   * - AHB-Lite ``ahb_*``
     - ``fab_clk``
     - 1,250 ps
     - 1,250 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - ``core_clk`` (chain 7 on ``fab_clk``)
     - 300 ps
     - 300 ps

Minimum delays are 0 on every port, so hold is met inside the block for any
external path of positive delay.

Scan
----

Scan is mux-D with eight chains, inverted along the chain since the scan
flop has only ``QN``. ``scan_en`` high shifts and also opens every clock
gate. ``scan_mode`` high bypasses the reset synchronisers. They and the 72
spare flip-flops, whose clock and inputs are tied low, are the only
registers outside the chains.

The chains are stitched twice. Global placement stitches them in a
serpentine of 10 um stripes, so that the placer sees their wires. Once the
clock tree is built, the tree stage stitches them again in the order of
the tree: each clock's flip-flops are taken depth first from its port,
with the sinks of every clock net in nearest-first order, so that a chain
passes through all flip-flops of one leaf buffer before it moves to the
next leaf under the same buffer or clock gate. The ``core_clk`` order is
cut into seven chains of equal length and the ``fab_clk`` flip-flops form
chain 7. The two stages of a synchroniser stay next to each other, and no
chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 3
     - ``core_clk``
     - 1,619 each
   * - 1, 2, 4 to 6
     - ``core_clk``
     - 1,618 each
   * - 7
     - ``fab_clk``
     - 101

These are the chains of run r30 (commit c359af6, release 1.5), the same
lengths as run r29's (release 1.4), and a full
shift takes 1,619 cycles. Release 1.2 (run r25) has chains of 1,609 and
1,608 flip-flops, and release 1.1 (run r21) chains of 1,610 (1,609 in chain
6) in placement order. ``make check-scan`` shifts a
pattern through every chain of the final netlist in simulation.

Views
-----

``make views`` writes the hand-off views from each final database, each
Liberty corner in an openroad session of its own so that no corner's delays
leak into another's. They are written from the final database under
``build/algoma_rip``.

.. list-table::
   :header-rows: 1

   * - View
     - File (under ``build/algoma_rip``)
   * - layout
     - ``9_final.gds``
   * - abstract
     - ``views/algoma_rip.lef``
   * - timing at SS, TT and FF
     - ``views/algoma_rip_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``views/algoma_rip.v``
   * - parasitics
     - ``views/algoma_rip.spef``
   * - constraints of both modes
     - ``views/algoma_rip_func.sdc``, ``views/algoma_rip_shift.sdc``

The Liberty views are written from the functional constraints with no
driving cell and no load on any port, so every arc is the block's own.
``make check-views`` compares one input setup arc, one output arc and the
clock insertion of each of the three views with STA of the same database at
that view's corner, within 2 ps.

Input transition
~~~~~~~~~~~~~~~~

Sign-off drives every input, ``core_clk`` and ``fab_clk`` included, from a
``BUFx4_ASAP7_75t_L``. The views are written with a 15 ps transition on every
input in its place, about what that buffer gives a data port at SS, and the
same 15 ps applies at TT and FF. Each setup and hold arc is a single value
taken at that edge, and each output arc is a table of load alone, so the
views do not change with the edge that the SoC delivers.

A slower edge at a data input delays the block's input stage. The real setup
time is then longer and the hold time shorter than the view states, so the
view is optimistic for setup. A slower edge at ``core_clk`` or ``fab_clk``
lengthens the insertion, so the clock to output and the hold times grow
while the input setup times shrink, and the view is then optimistic for the
outputs and for hold. On run r20's database at SS, a 45 ps edge on
``pt_tvalid`` lengthens its setup time by 10.7 ps (rising data) and shortens
its hold time by as much, and a 45 ps edge on ``core_clk`` adds 6.4 ps to
the insertion and to the clock to output of ``px_tvalid``. The SoC should
therefore deliver an edge of 15 ps or faster at SS on every pin, with a driver at least as
strong as ``BUFx4_ASAP7_75t_L`` close to the pin. Where a pin gets a slower
edge, the difference must be budgeted on that pin's paths, or the views must
be written again at the SoC's edge.

Estimates
---------

The kit gives the memories a typical view only. Every timing figure that
passes through a macro therefore rests on that view with a 10% derate at
each corner, and the macros' power is that view's with the specification's
figure added, as given under Power. The block's leakage at SS is about seven
times its typical value, which the power figures above do not include.
