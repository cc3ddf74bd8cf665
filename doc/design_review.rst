Design review
=============

The plan was reviewed against the requirements before design work, and
again later from a second reading of the plan. Each row gives the failing
case, its severity, the fix in the specification, and the bench run or flow
run that covers it. Bench runs are named by their plusargs, flow runs by
their record in runs/. A row marked open has no covering result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A same-pixel burst P0, P1, P2 at (5, 10) then P3 at (5, 11): P0's
       write of word 37 in bank 1 lands on P3's read edge, so a pixel match
       finds nothing and P3 compares against undefined data
     - high
     - Forwarding matches on bank and word, carries the merged word, and
       takes the three results whose writes land on or after the read edge.
       The macro model returns X for a word read on the edge that writes it
     - ``test=stream,case=forward``, ``test=workload,case=workload``
   * - O2
     - The class layer at (c-2, r-2) needs layer 3's channels 4 to 7 before
       the requantiser has finished them, and layer 2 reads tile A while
       layer 1 writes it
     - high
     - Two-row lags between layers, one row between layer 3 and the class
       layer, and a buffer of class sums ahead of the requantiser
     - ``test=workload,case=workload`` (all pixels and ``column_cycles``)
   * - O3
     - ``close_dist`` 8 deadlocks the ring (as L5)
     - high
     - As L5
     - ``test=stream,case=closedist4``
   * - O4
     - Rounding ``(acc * scale) >> shift`` as an integer truncates, so 3
       with shift 1 gives 1 where round half to even gives 2
     - medium
     - Round half to even on the bits shifted out, with shift 0 stated and
       worked values in the specification
     - ``test=stream,case=requant_knn`` and the model's own test
   * - O5
     - A revolution cut at azimuth 0x8000 makes columns 0 to 1023 look
       older than the window after the wrap
     - medium
     - A revolution starts at azimuth 0 and ends with ``pt_tlast`` at the
       wrap. A backward column beyond the window is dropped with a sticky
       error
     - ``test=stream,case=revolution``
   * - L1
     - Both handshakes complete on the edge where the core reset arrives,
       into logic in reset
     - medium
     - Port gates driven by the synchronised reset. Assertion is synchronised
       too (see S3)
     - ``test=core_reset,case=basic``
   * - L2
     - Admission by slot state aliases columns 16 apart after a reset in
       mid-revolution, a blanked sector or a late point
     - high
     - Admission by column number against ``base`` and ``open``, skipped
       columns closed and empty, synchronising to ``pt_tlast`` on start
     - ``test=core_reset,case=basic``, ``test=stream,case=revolution``
   * - L3
     - The last point of a revolution has range 0, is dropped, and the
       revolution never closes
     - high
     - A dropped point still carries ``pt_tlast``
     - ``test=stream,case=revolution``
   * - L4
     - ``col_scale`` written while a revolution is still in the back end, or
       set to 0
     - high
     - Configuration writes get ERROR unless idle, out-of-range values get
       ERROR, ``run`` 0 acts at a revolution boundary
     - ``test=config``
   * - L5
     - The kNN holds column c-6 while layer 1 waits for c+2 to close, so
       ``close_dist`` 8 needs 17 slots
     - high
     - ``close_dist`` 1 to 4, occupancy derived in the specification
     - ``test=stream,case=closedist4``
   * - B1
     - An own clock trunk with about 100 gates leaves gated branches
       unbalanced, near 84 ps of skew
     - high
     - The tool's tree builder with a designed set-up, about 40 gates, port
       registers on ungated leaves
     - open: needs the first clock-tree run
   * - B2
     - The 44 to 57% band held the kNN, both windows and the output at
       about 70% before buffers
     - high
     - Bands resized to 0-10, 10-35 and 35-57%
     - open: run r3 shows the placer not keeping the bands, and the density
       map has not been read
   * - B3
     - 5,000 um2 cannot hold about 6,500 flip-flops
     - medium
     - 0.3 um2 per scan flop and 0.09 um2 per other cell
     - run r1 (10,118 um2 of cells at synthesis, 11,734 placed in run r3)
   * - B4
     - Macro inputs need 50 ps of hold at every corner, about five buffers
       on each of about 988 inputs
     - medium
     - Channels of at least 12 um at each pin edge, HB delay cells freed
     - open: hold repair at FF after the tree
   * - B5
     - Layer 2 reads tile A at the pixel that layer 1 writes in the same
       step
     - medium
     - Two-row lags, about 4,000 cycles a column
     - ``test=workload,case=workload`` (``column_cycles``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``col_scale`` 1800, column 0 of the next revolution maps to slot
       0, which still holds column 1792, so both revolutions are wrong.
       Tiles addressed by column mod 4 have the same fault
     - high
     - A column sequence number that runs on across revolutions addresses
       slots, tiles and labels and drives every ring comparison
     - ``test=stream,case=revolution`` (W = 18)
   * - S2
     - With the ring full, a point waiting for column 116 is admitted as
       soon as column 100 is freed, before its slot is cleared, and meets
       the old depth
     - high
     - ``base`` advances only after the 32 clear writes of the freed slot
     - ``test=backpressure,case=basic``
   * - S3
     - An asynchronously asserted core reset pulls ``pt_tready`` low at any
       time, untimed, into a DSP that is not in reset
     - high
     - Assertion is synchronised as well as release, so the port gate is a
       register output timed against the port budget
     - ``test=core_reset,case=basic``, setup of ``pt_tready`` in ``func``
   * - S4
     - A fabric reset alone returns the subordinate to idle with ready high,
       so a cut read or write completes with OKAY
     - high
     - A transfer pending at the reset, or taken during it, ends at once
       with a two-cycle ERROR, and the reset leaves the subordinate idle
       whatever state it held, so the first reset after power-up holds
       nothing past the release. IDLE and BUSY get a zero-wait OKAY
       throughout
     - ``test=fab_reset,case=basic``, ``scripts/ahb_powerup.sh``
   * - S5
     - A weight read while running takes the weight memory's only port from
       the array
     - medium
     - Weight reads get ERROR unless idle, as weight writes do
     - ``test=config``

Review of the two-column change
-------------------------------

``COLUMNS`` went from 4 to 2 after trial synthesis. The change was first
reviewed by reading. Each row below was then tested: the case was run on the
design and on a copy of it with the fault put back (local Verilator builds of
commit 6ca99aa, with the one line changed), and the fault's copy failed where
the row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The requantiser's buffer of four groups has no full check. At two
       columns the eight class groups arrive one a cycle and leave one every
       two cycles, so groups 6 and 7 overwrite groups 2 and 3. With a
       four-group buffer and no assertion the class-6 case gives label 0
       where 6 is expected
     - high
     - The buffer holds ``16 / COLUMNS + 1`` groups (9), derived in the
       specification with its peak of 5. An assertion fires on a push into a
       full buffer. With four groups it fired in every run tried
     - ``test=stream,case=class_buffer``, and the assertion in every run
   * - T2
     - The array took the low 128 bits of the weight word only, so outputs 2
       and 3 used the weights of outputs 0 and 1. Put back, the case gives
       label 2 where 12 is expected
     - high
     - The word is read once for each output pair, and a part select
       travels with the issue to a select at the array's input
     - ``test=stream,case=weight_halves``
   * - T3
     - A four-bit group code wraps at group 16, so class channels 32 to 39
       never appear and no label is written. Put back, the case gives label 0
       where 15 is expected
     - high
     - A five-bit group code from the sequencer to the requantiser
     - ``test=stream,case=upper_classes``
   * - T4
     - The workload run paced points for a 4,096-cycle column, twice the
       two-column rate, so its figures did not measure the plan
     - low
     - The testbench derives the pace from the row step (8,192 cycles)
     - ``test=workload,case=workload`` (1000 cycles a kpoint, 8,192 column
       cycles)
   * - T5
     - The step start was a combinational term of the window's and the
       kNN's ready flags, with about 700 loads and several clock-gate
       enables, and was the one setup miss of run r10
     - medium
     - The start is a register set one cycle ahead, from the values that
       its terms take in the next cycle. An assertion checks the
       combinational terms at every start
     - every bench run (the assertion), ``column_cycles`` of 8,192 with
       steps back to back
   * - T6
     - At four columns the buffer reached its full four groups on
       back-to-back steps with no stall, so one more group would have been
       lost unseen
     - medium
     - As T1: five groups at four columns, and the overflow assertion
     - every bench run, also run once at four columns in a local copy
   * - T7
     - ``window_ready`` did not check reads still in flight, so a read
       granted for a target that the run's end then dropped could land after
       the window moved on
     - low
     - Ready waits for every read in flight. An assertion fires on a step
       start with a read in flight
     - every bench run (the assertion)
   * - T8
     - When the kNN's depth reads wait for ingest, its label reads can meet
       the class layer's label of the same step. An assertion that no label
       is written during the label reads fired in the workload run
     - low
     - None needed: that label is the pixel after the window's last one.
       The assertion now fires only on a label written inside the window
       while it is read
     - every bench run (the assertion)

Review of the ERRORS bit 1 change
---------------------------------

Release 1.3 adds ``ERRORS`` bit 1 as a metal-only ECO on spare cells. The
change was read against the requirements, the locked files and the sign-off
command's help before the patch and the ECO script were written. Each row
names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The locked testbench compares ``ERRORS`` with the case's expected
       word in every run, and its backpressure run fills the ring. The
       patched RTL then reads 2 where the case expects 0, so the bench fails
     - high
     - The patched copy's testbench changes that comparison alone. Bit 1 is
       compared where a wait under rule 2 is certain or impossible and left
       free elsewhere
     - ``test=backpressure,case=basic`` in the ECO configuration's ``bench``
       and ``gatesim``
   * - E2
     - The design file already has the twelve bench runs allowed, and a
       bench outside them runs in neither ``bench`` nor ``gatesim``
     - medium
     - The new checks go into existing runs (the backpressure, workload and
       configuration runs)
     - ``gatesim`` of the ECO configuration on the ECO's netlist
   * - E3
     - A ``[frozen]`` table without ``clock_tree`` would not see the new
       clock sink, and an ``except`` entry that matches no change fails
     - medium
     - ``clock_tree`` is kept, and the new flip-flop's clock pin is the only
       exception
     - ``frozen`` of the ECO configuration
   * - E4
     - The ring waits against a limit that follows ``base`` one cycle late,
       so a definition of bit 1 against ``base`` disagrees with the RTL in
       the cycle after a clear, and the model has no cycle timing to
       predict the bit
     - medium
     - Bit 1 is set by the wait itself (a valid point held at P3). The
       testbench checks it only where a wait is certain or impossible
     - ``test=config`` (the directed limit wait), ``test=backpressure``,
       ``test=workload``; ``equiv`` for the cycle-exact definition
   * - E5
     - Spare flip-flops on tied clocks stop the tree stage's restitch and
       fail the chain cover and CI's unclocked check, and the link nearest
       the ``ERRORS`` flip-flops may be on the ``fab_clk`` chain
     - medium
     - Unused ``spare_*`` cells are left out by name, with failing cases for
       a functional flip-flop. The ECO stitches the new flip-flop between
       two flip-flops on the ungated ``core_clk`` tree
     - CI's floorplan, spare and restitch cases, and the scan shift
       simulation of the ECO's netlist
