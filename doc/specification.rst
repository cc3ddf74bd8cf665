Algoma-RIP specification
========================

Algoma-RIP turns the point stream of one 64-beam lidar into a labelled range
image. Each point is projected to a row and a column, the nearest return of
each pixel is kept in a z-buffer ring of 16 columns, a small INT8 network
labels every pixel, and a vote of the nearest neighbours in a 5x5 window
refines the label. Pixels leave column by column on an AXI4-Stream port.
The block is hardened flat in ASAP7 as the level ``algoma_rip`` and runs at
937.5 ps (1.067 GHz) on the core clock at the slow corner.

The ports, beats and registers are given in the interface description
(Algoma-RIP interface). This document gives the function, the pipeline and
the physical plan, and derives the sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``core_clk``
     - clock
     - 937.5 ps. Setup uncertainty 28 ps, hold 8 ps
   * - ``fab_clk``
     - clock
     - 2.5 ns, asynchronous to ``core_clk``. Setup uncertainty 75 ps, hold 8 ps
   * - ``core_rst_n``
     - reset
     - active low, synchronised to ``core_clk`` on assertion and release
   * - ``fab_rst_n``
     - reset
     - active low, synchronised to ``fab_clk`` on assertion and release
   * - ``func``
     - mode
     - both clocks at speed, ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - mode
     - both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1

Each reset input goes only into a two-flop synchroniser of its own domain.
The synchroniser has no asynchronous clear, so assertion is synchronised
as well as release. Its output drives every synchronous reset of the domain
and the gates on the stream ports, so a port changes only on its own clock
edge. A transfer that completes on the edge where the synchronised reset
rises completes into logic that is still out of reset. With ``scan_mode`` at
1 the synchroniser output is replaced by the reset port. Every other
register has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one.

The fabric domain holds only the AHB-Lite subordinate and its half of the
bridge. Configuration, status, counters and all memories are in the core
domain.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the ingest pipeline, the ring state, the network and kNN
state, the output buffer, the counters and the configuration registers.
Weight memory contents are kept. ``pt_tready`` and ``px_tvalid`` are low from
the first core edge after the synchronised reset asserts, so an output packet
is cut short and the NoC port must be reset with the core. While the core is
in reset, every AHB access ends with ERROR.

After release the ring is cleared, 128 writes in each of the four banks in
parallel, and ``run`` is 0. ``pt_tready`` rises only after software writes
``run`` 1 and the clear has finished.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset returns the subordinate and its half of the bridge to idle.
The subordinate sees the synchronised reset at every ``fab_clk`` edge from
the third after ``fab_rst_n`` falls to the second after it rises, and starts
no bridge transfer at these edges. A data phase that ends by the third edge
after the fall completes normally.

A NONSEQ or SEQ transfer whose data phase is still pending at that edge, or
whose address phase is taken at any of these edges, is not performed. A
transfer whose address phase was taken before ``fab_rst_n`` fell may already
be in the core, which completes it, so a write can take effect although its
data phase ends with ERROR. The data phase of each such transfer ends with
ERROR at once: ``ahb_hresp`` is high with ``ahb_hreadyout`` low in the cycle
after the edge that finds it pending or takes its address phase, and both
are high in the next. This pair is driven only for such a transfer.
An ERROR response already in its first cycle when the reset is seen ends in
the next cycle as usual. IDLE and BUSY transfers get a zero-wait OKAY in
every cycle, so with no transfer pending ``ahb_hreadyout`` stays high
through the reset.

Whatever state the subordinate held before the reset has ended by the
third edge that sees it, so no transfer is held past the release and no
ERROR is driven there. These outcomes are the same for the block alone on
the bus and for a bus on which other subordinates drive ``ahb_hready``. An
address phase taken at the first or second edge after ``fab_rst_n`` rises is
taken during the reset and gets the ERROR above, and one taken at the third
edge or later is served normally. The ERROR's first cycle holds
``ahb_hready`` low, so the next address phase is taken at the edge that ends
the ERROR, under the rule for that edge. A bridge transfer already in the core completes there. Its acknowledge is
not used.

After power-up, the subordinate's state and the synchroniser's two flops
hold arbitrary values until the reset is seen, at the third ``fab_clk`` edge
at the latest, and until then the subordinate runs from its power-up state.
A state that reads as a pending data phase at the first edge that sees the
reset gets the ERROR pair, as a transfer pending at any later reset must,
since the two cannot be told apart. With no transfer issued,
``ahb_hreadyout`` is therefore high and ``ahb_hresp`` low in every cycle from
the second edge after the first that sees the reset: from the third edge
after power-up when the synchroniser powers up in reset, and from the fifth
at the latest.

Bridge
~~~~~~

The bridge is a four-phase request and acknowledge. The fabric half holds
address, write flag, write data and a one-bit sequence tag stable, then
raises the request. The core half synchronises the request, captures the
held fields, performs the access, and raises the acknowledge with the echoed
tag, its error flag and read data held stable. The fabric half completes the
AHB data phase when it sees the acknowledge with its own tag, then lowers the
request. The core half lowers the acknowledge when it sees the request low.
A new request is raised only while the synchronised acknowledge is low, and
its tag is the inverse of the last tag that the core echoed, so an
acknowledge left over from a transfer cut off by a fabric reset never
completes the next one. The synchronisers have no reset and track their
inputs through either reset.

The fabric half also synchronises the core's reset state. While it reads
the core as in reset, a new access gets ERROR without a request, and a
request already raised is dropped and its data phase ends with ERROR.

Reset length
~~~~~~~~~~~~

Each reset must be held low for at least 16 ``fab_clk`` cycles (40 ns).
The longest requirement is the fabric reset cut during a weight write.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - fabric synchroniser asserts, request falls
     - 3 ``fab_clk`` cycles, 7.5 ns
   * - core finishes the longest access (weight read, modify and write)
     - 12 ``core_clk`` cycles, 11.3 ns
   * - core sees the request low and lowers the acknowledge
     - 3 ``core_clk`` cycles, 2.8 ns
   * - fabric synchroniser shows the acknowledge low
     - 3 ``fab_clk`` cycles, 7.5 ns
   * - total
     - 29.1 ns

A core reset must reach the fabric half's view of it: 3 ``core_clk`` cycles
to assert, then 3 ``fab_clk`` cycles, 10.3 ns. 40 ns covers both with
margin, and covers each domain's own pipeline, which resets synchronously in
one edge.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - two-entry skid buffer on ``pt_``
   * - P1
     - row lookup, the column product reduced to a sum row and a carry row
   * - P2
     - carry-propagate add giving the column, slot and bank of the point
   * - P3
     - window decision (admit, drop, stall), pointer updates, read port
       held for the next cycle
   * - R
     - read address registered beside the selected bank
   * - D
     - read data registered beside the bank, forwarding match
   * - C
     - compare-select with forwarding, merged word registered
   * - W
     - masked write of the winning half

Projection
~~~~~~~~~~

The row is ``row_table[beam]``. The column is ``(azimuth * col_scale) >> 16``
with both operands unsigned 16-bit, so the column lies in 0 to W-1 where W
equals ``col_scale``. A point with range 0 carries no return. It is dropped
and counted, and its ``pt_tlast`` still acts.

Revolutions and column sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A revolution starts at azimuth code 0, and ``pt_tlast`` marks its last point.
Each column gets a sequence number that runs on across revolutions: the
sequence number of image column ``c`` is ``rev_start + c``, and ``pt_tlast``
adds W to ``rev_start``. Sequence numbers are 19 bits wide and wrap. Ring
admission keeps every sequence number in use within 2^18 of ``base`` (Ring
admission and closing), so the order of two of them is the sign of their
19-bit difference. Slot, tile and label addresses use the low bits. The
image column is kept only for the output beat and the image borders. A W that is not a multiple
of 16 therefore never maps the first column of a revolution onto a slot that
the last one still holds.

When ``run`` is written 1 while the block is idle, the sequence restarts at
0 and the block synchronises: points are taken and discarded, uncounted,
up to and including the first point with ``pt_tlast``. The next point starts
revolution 0. This also covers a start, or a reset, in the middle of a
revolution.

Ring admission and closing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds 16 columns, column ``q`` in slot ``q mod 16``. Three pointers
describe it.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Meaning
   * - ``base``
     - oldest column whose slot is not yet free and cleared for reuse
   * - ``open``
     - oldest open column. Every column below it is closed
   * - ``freed``
     - columns below it have been released by the kNN

A point with range 0 is counted in ``POINTS_NO_RETURN`` whatever its column,
never as late. Only its ``pt_tlast`` acts on the ring, as for any point with
``pt_tlast`` below.

A point is admitted by its column number, never by slot state. At P3 a point
of sequence number ``q``:

1. is dropped as late, counted and flagged in the sticky error register when
   ``q < open``,
2. stalls with ``pt_tready`` falling when ``q >= base + 16``,
3. is admitted otherwise.

Whether it stalls or is admitted, ``open`` moves to
``max(open, q - close_dist + 1)``. A waiting point must close columns,
because ``base`` can only follow columns that the network has finished, and
the network finishes a column only after the next one has closed. Without it
a jump of more than about eight columns, a blanked sector for instance,
would stall ingest for good.

A point with ``pt_tlast``, admitted or dropped, then closes every column of
the revolution: ``open`` becomes ``rev_start + W``, which is the new
``rev_start``. Columns skipped by a jump close with no points and are empty,
because every slot is cleared before reuse.

A point with ``pt_tlast`` also waits at P3, with or without a return, while
``rev_start + W`` is 2^17 or more columns past ``base``. Every sequence
number in use therefore stays below ``base + 2^17 + W``, within 2^18 of
``base``. The wait needs no later point, because every column before
``rev_start`` is closed and the back end frees them. It is reached only when
many revolutions without returns arrive while the output is held, or at a W
close to 65,535.

The readers see ``closed = min(open', base + 16)``, where ``open'`` is
``open`` delayed by six cycles, longer than P3 to the landed write. A column
is therefore read only once no point of it remains in flight and its slot
has been cleared of the column 16 before it. ``open`` itself may run far
ahead of ``base + 16`` after a jump or a ``pt_tlast``.

The point at P3 holds its bank's read port for the next cycle unless it
waits, so a reader is granted a bank exactly when ingest leaves it free.

When the kNN has finished with a column it moves ``freed`` past it. The
clear engine then writes zeros to the 32 words of slot ``base mod 16``, in
cycles when ingest does not write that bank, and only then advances
``base``. A point waiting at P3 for that slot keeps waiting until the clear
is done, so a reused slot always starts empty.

Z-buffer
~~~~~~~~

Column ``q`` lives in bank ``q mod 4``, at word ``{q[3:2], row[5:1]}``, half
``row[0]`` (half 0 is bits 31:0). Each bank is a ``fakeregfile_128x64``
(128 words of 64 bits, one read and one bit-masked write port). A pixel is
depth in bits 15:0, intensity in 23:16 and tag in 31:24, and depth 0 means
empty. A new point wins if the stored depth is 0 or the new depth is
smaller, so the earlier point wins a tie. A winning point writes its half
with a 32-bit mask. A losing point writes nothing.

The read address is registered at the end of P3, the macro reads on the next
edge, the data is registered at D, the merged word at C, and the macro
writes on the next edge: read to write is three cycles, inside the five
allowed. The macro gives no data for a word read on the edge that writes it,
and its model returns X for the whole word in that case.

Forwarding matches on bank and word, and carries the merged 64-bit word. A
point at C takes, in this order of preference, the merged word of the point
one ahead (now in the write register, the one-cycle loop), two ahead, or
three ahead, whichever is youngest and matches. These are exactly the
writes that land on or after its own read edge. Otherwise it takes the read
data. The three match flags are computed at D, so the C-stage loop is a
register, a four-way select on precomputed flags, a 16-bit compare and a
32-bit half merge, back into the register. Ingest has priority on each
bank's read and write ports. Readers and the clear engine use the cycles
that ingest leaves.

Ring occupancy
~~~~~~~~~~~~~~

The network reads ring column ``s + 1`` while it works on column ``s``, and
the kNN reads columns down to ``s - 6`` and holds ``s - 7`` until its first
eight rows of the next column are done. Column ``s + 1`` closes only when a
point of column ``s + 1 + close_dist`` has been admitted. The ring
therefore must hold columns ``s - 7`` to ``s + 1 + close_dist`` at once,
``9 + close_dist`` slots, 13 at the largest ``close_dist`` of 4, against 16.
With ``close_dist`` at 8 it would need 17, and ingest would stall for good,
which is why ``close_dist`` is limited to 1 to 4.

Network
-------

The array has ``COLUMNS`` output-channel columns, 2 in this design. Each
cycle it multiplies the 8 INT8 activations of one pixel and one tap, shared
by all columns, by 8 INT8 weights per column, and adds the sum into that
column's INT32 accumulator. The schedule follows from ``COLUMNS``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - At 2 columns
   * - output groups of a 3x3 layer
     - ``8 / COLUMNS``
     - 4
   * - cycles of a 3x3 layer (9 taps a group)
     - ``72 / COLUMNS``
     - 36
   * - cycles of the class layer (1x1, one a group)
     - ``16 / COLUMNS``
     - 8
   * - multiply cycles of a step
     - ``232 / COLUMNS``
     - 116
   * - row step
     - ``256 / COLUMNS``
     - 128
   * - groups of a step, numbered by the group code
     - ``40 / COLUMNS``
     - 20

The schedule supports ``COLUMNS`` of 2 and 4, the values in the allowed
range that divide the four outputs of a weight word. Other values are not
supported. The functional result does not depend on ``COLUMNS``.

Features
~~~~~~~~

Layer 1 reads its input from the ring through a 3x3 pixel window. Each
pixel of depth ``d``, intensity ``i`` and tag ``g`` gives eight INT8
features. A pixel with ``d`` 0 gives eight zeros.

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
   * - 0
     - ``d[15:9]``
   * - 1
     - ``d[8:2]``
   * - 2
     - ``i[7:1]``
   * - 3
     - ``g[7:1]``
   * - 4
     - 64
   * - 5
     - ``i - 128``
   * - 6
     - ``d[15:8] - 128``
   * - 7
     - ``g - 128``

Features 0 to 4 are zero-extended 7-bit values. Features 5 to 7 are the
unsigned byte with its top bit inverted, read as signed.

Layers
~~~~~~

Tap ``k`` (0 to 8) of a 3x3 layer covers the pixel at row offset
``k / 3 - 1`` and column offset ``k mod 3 - 1``. For layer ``L`` (1 to 3),
output ``o`` of pixel ``p`` is

``y[L][p][o] = requant(L, o, sum over k, i of w[L][k][o][i] * x[L][p + off(k)][i])``

where ``x[1]`` are the features, ``x[2] = y[1]`` and ``x[3] = y[2]``. Any
pixel outside the image (row below 0 or above 63, column below 0 or above
W-1 of the same revolution) contributes zeros. The revolution does not
wrap. The class layer gives ``score[p][o] = requant(class, o, sum over i of
wc[o][i] * y[3][p][i])`` for ``o`` below the class count, and the network
label is the index of the largest score, the lowest index on a tie. There is
no bias. Sums wrap at 32 bits, which no input reaches (72 products of at
most 2^14).

Requantisation
~~~~~~~~~~~~~~

Each of the 40 channels (8 per 3x3 layer, 16 class scores) has an unsigned
16-bit ``scale``, a ``shift`` of 0 to 31 and a ``relu`` bit. With ``acc`` the
signed 32-bit sum:

1. ``prod = acc * scale``, signed 48-bit, exact.
2. ``q = prod >> shift`` (arithmetic, rounding towards minus infinity), and
   ``rem = prod - (q << shift)``, which lies in 0 to ``2^shift - 1``.
3. With ``shift`` above 0 and ``half = 2^(shift-1)``, ``q`` is incremented
   when ``rem > half``, or when ``rem == half`` and ``q`` is odd. With
   ``shift`` 0 nothing is rounded.
4. ``q`` is saturated to -128 to 127.
5. With ``relu`` set, a negative ``q`` becomes 0.

Worked values, all with ``scale`` 1:

.. list-table::
   :header-rows: 1

   * - ``acc``
     - ``shift``
     - Result
   * - 3
     - 1
     - 2
   * - 1
     - 1
     - 0
   * - 5
     - 1
     - 2
   * - -3
     - 1
     - -2
   * - -1
     - 1
     - 0
   * - -5
     - 1
     - -2
   * - 6
     - 2
     - 2
   * - -6
     - 2
     - -2
   * - 7
     - 2
     - 2
   * - 300
     - 0
     - 127
   * - -300
     - 0
     - -128

Weights
~~~~~~~

The weight memory is one ``fakeram7_64x256``: 64 words of 32 bytes, 2,048
INT8 weights, of which words 0 to 57 are used. Word ``18 (L - 1) + 9 g + k``
holds tap ``k`` of outputs ``4 g`` to ``4 g + 3`` of layer ``L``. Word
``54 + g`` holds outputs ``4 g`` to ``4 g + 3`` of the class layer. Within a
word, byte ``8 j + i`` is the weight from input ``i`` to output ``4 g + j``.

A word holds ``4 / COLUMNS`` output groups. The sequencer reads it once for
each of them, with a part select that travels with the issue and gives the
array the ``64 COLUMNS`` bits of its group. At two columns the words of a
layer are read in the order 0 to 8 for outputs 0 and 1, 0 to 8 again for
outputs 2 and 3, then 9 to 17 twice, so the memory makes 116 reads in a
128-cycle step. The group code carried with each result has five bits and
counts the step's groups, so output channel ``c`` of a result is
``COLUMNS x group + column``.

Wavefront
~~~~~~~~~

Pixels are numbered in column-major order over the sequence,
``P = 64 q + row``. Row step ``P`` does this work, with the cycles given at
two columns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Pixel
     - Cycles of the step
   * - tile reads for layers 2 and 3
     - new window rows
     - 0 to 5
   * - layer 1
     - ``P``
     - 0 to 35
   * - layer 2
     - ``P - 66`` (column ``q - 1``, row ``r - 2``)
     - 36 to 71
   * - layer 3
     - ``P - 132``
     - 72 to 107
   * - class layer
     - ``P - 133``
     - 108 to 115
   * - kNN centre
     - ``P - 264`` (column ``q - 4``, row ``r - 8``)
     - depth reads from 1, label reads from 33

Each layer lags the one before by two rows and the class layer lags layer 3
by one, so every input a unit reads was written in an earlier step and the
requantiser, tile write and tile read latencies stay hidden. The lags are
counted in rows and do not depend on ``COLUMNS``. The kNN needs labels up to
row ``r + 2`` of column ``k + 2``, which the class layer finished in the step
before. Layer 1 writes tile A at ``{q mod 4, row}``, layer 2 reads A and
writes tile B, and layer 3 reads B. Each tile is a ``fakeram_256x64`` holding
four columns of 64 pixels of 8 channels. A write takes the tile's single port
in its cycle, and at two columns the writes fall near cycles 48 (tile A) and
84 (tile B), well clear of the reads in cycles 0 to 5. The class layer reads
layer 3's last result from a register, which the requantiser writes in cycle
120, three cycles after the class layer loads its last operand. The testbench runs an
assertion against a read and a write of one tile in the same cycle.

One requantiser serves all channels, one a cycle, 40 a step. The groups of
sums wait in a buffer ahead of it, and the eight class groups set its depth,
since they arrive one a cycle and leave one every ``COLUMNS`` cycles. The
buffer holds ``16 / COLUMNS + 1`` groups, 9 at two columns. Counted cycle by
cycle over back-to-back steps, at most 5 groups wait at once (in cycle 121,
with the last group of layer 3 and the class groups), a margin of 4 groups.
The last class channel leaves the buffer in cycle 3 of the next step and its
label is written in cycle 10, before the kNN's label reads from cycle 33.
When the kNN's depth reads wait for ingest, its label reads can meet the
class layer's label of the same step. That label is the pixel after the
last one of the kNN's window (``P - 133`` against ``P - 134``) and is not
read. In every testbench run, an assertion fires on
a push into a full buffer and another on a label written inside the kNN's
window while it is read.

A step starts when its layer-1 column and the next column are closed (the
next is not needed when the column is the last of its revolution), when the
layer-1 window holds its words with no read in flight, when the kNN's depth
reads of the step before are done, and when the output buffer can take a
pixel. Steps whose pixels lie before the start of the run, or after the last
column of a stopped run, do no work in that unit. A column of the image takes
``64 x 256 / COLUMNS`` cycles when nothing waits, 8,192 at two columns.

The steps that emit a revolution's last four columns and eight rows have
their layer-1 pixel in the next revolution. When layer 1 waits for a column
of the next revolution to close while the kNN still has pixels of an earlier
revolution, the sequencer drains. Every unit ends at the first column of
layer 1's revolution, as at the end of a stopped run, and the steps go on
with layer 1 idle until the kNN has passed that column. The wavefront then
restarts there as it does at the start of a run, with the units' lags built
up again, and layer 1 repeats any rows of the new revolution that it had
done. A drain costs 264 steps, and a continuous stream whose next columns
are already closed never causes one. Once a revolution's ``pt_tlast`` is
taken, its pixels therefore need no later point. With ``px_tready`` high,
nothing else using the ring's ports and the earlier revolutions already
out, its last pixel leaves at most ``(64 W + 265) x 256 / COLUMNS`` cycles
after the ``pt_tlast``, 74,880 at W 5 and two columns.

The step start is a register. It is set from the values that its terms take
in the next cycle: the readiness flags of the window and the kNN, which rise
only between step starts, and the run's end tests, taken from the value that
the end register loads. Steps therefore follow each other with no idle
cycle, as a combinational start would give, and an assertion checks the
combinational terms in every cycle in which a step starts.

The back end learns the end of a stopped run through a register of its own,
one cycle after ring control sets it, and registers each unit's test against
it. No step starts in a cycle in which the end changes or is about to change,
because the tests then still hold the old value. Each array column loads its
own copy of the activations in the cycle before the multiply.

kNN refinement
--------------

The centre pixel ``(k, r)`` has depth ``dc`` and network label ``lc``. Its
neighbours are the 24 other pixels of the 5x5 window. A neighbour takes part
when it lies inside the image (as for the layers), its depth ``d`` is not 0,
and ``|d - dc| <= knn_cutoff``. Taking part neighbours are ranked by
``|d - dc|``, then by row, then by column, lowest first, and the first five
vote with their network labels. The label with the most votes is the refined
label. A tie for the most votes, or no voter, keeps ``lc``. An empty centre
(``dc`` 0) gets no vote and keeps ``lc``.

Depths come from the ring, five word reads a step through four banks, into
a 5x5 window of registers. Labels come from a window of eight columns of 64
labels in flip-flops, addressed by sequence number modulo 8.

Output
------

Each step emits the kNN's pixel into a two-entry skid buffer on ``px_``.
Pixels leave column by column, rows 0 to 63, for every column 0 to W-1 of
each revolution, and ``px_tlast`` marks the last pixel of a revolution.
Backpressure on ``px_tready`` holds the step, which holds the kNN, the array
and the readers. The ring then fills, and ``pt_tready`` falls.

Control
-------

Writing ``run`` 1 while idle starts the block. Writing ``run`` 0 ends the run
at the first point with ``pt_tlast`` that transfers on the point port once
the write has reached the core, at the latest the first one after the
write's OKAY. That point ends the run whether it is admitted or dropped.
``pt_tready`` falls on the edge of its transfer and stays low, so no point
follows it. A point with ``pt_tlast`` taken earlier does not end the run,
even one still waiting in the pipeline behind a point held at the ring's
limit, and the run goes on to the next revolution's ``pt_tlast``. The block
is idle once every pixel of the run has left and every slot has been
cleared. Configuration writes, and weight reads, get ERROR unless the
block is idle, so no tile of the weight memory's single port is ever shared
with the array. Writes of out-of-range values get ERROR and change nothing.
Weight writes merge one 32-bit word into the 256-bit memory word by read,
modify and write.

Configuration and status
------------------------

The register map, reset values and access rules are in the interface
description.

Size and floorplan
------------------

Planned size
~~~~~~~~~~~~

The planned size is the count of the synthesised netlist at two columns,
75,723 cells with 11,374 flip-flops and 13,411 um2 of cells and macros
(``flow/synth.tcl`` on commit 6ca99aa). It replaces the estimate of about
50,000 cells made before any synthesis. By the instance path of each cell:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - kNN, label and depth windows, output
     - 17,948
     - 3,215
   * - array (2 columns)
     - 10,770
     - 508
   * - requantiser
     - 10,212
     - 1,087
   * - configuration registers
     - 10,104
     - 1,546
   * - tile windows A and B
     - 6,994
     - 1,304
   * - layer-1 feature window
     - 3,358
     - 624
   * - z-buffer
     - 3,285
     - 950
   * - sequencer
     - 2,534
     - 369
   * - projection
     - 2,524
     - 135
   * - weight memory port
     - 2,181
     - 558
   * - ring control
     - 1,961
     - 277
   * - rest (back-end top, skid buffers, bridge, AHB, tile ports, argmax,
       resets)
     - 3,852
     - 801
   * - total
     - 75,723
     - 11,374

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
   * - ring banks 0 to 3
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
   * - feature tiles A, B
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
   * - weights
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1

The macros occupy 4,084 um2. Each sits behind a wrapper with every input and
output registered beside it. Their Liberty is typical only, so their timing
carries a 10% derate and figures that rest on them are estimates.

Outline
~~~~~~~

The outline is a 4:1 rectangle at 53% starting utilisation, from the
synthesised netlist with scan and the macros. It was fixed at the RTL
freeze at two columns (commit 6ca99aa) from that netlist: 10,246 um2 of
cells with scan and 4,084 um2 of macros give 52.8% in the core.

.. list-table::
   :header-rows: 1

   * - Die width
     - Die height
     - Die area
     - Core
   * - 340.20 um
     - 85.05 um
     - 28,934.0 um2
     - 2.16 um inside each edge

The floorplan takes the outline from ``DIE_AREA`` in the Makefile.

Placement
~~~~~~~~~

The long edges run north and south. From west to east:

.. list-table::
   :header-rows: 1

   * - Share of width
     - Contents
   * - 0 to 10%
     - AHB subordinate and bridge at the south-west under the ``ahb_`` pins,
       registers above. Clock, reset and scan pins on the west edge
   * - 10 to 35%
     - ingest and z-buffer. Banks along the south edge in two mirrored pairs,
       each pair facing a channel with its read and write registers.
       Projection and the C stage above, under the ``pt_`` pins
   * - 35 to 57%
     - layer-1 window, label window and kNN, output stage above the ``px_``
       pins
   * - 57 to 74%
     - tiles A and B on the south edge, facing a channel with the operand
       select, requantiser and argmax
   * - 74 to 100%
     - array columns, west of the weight macro in the north-east corner with
       its pins facing west

Macros stay R0 or MY, since their pins are all on one M4 edge, and each pin
edge faces a channel at least 12 um wide for its registers and hold buffers.
Signals route on M2 to M7. Pins on the north and south edges are on M5, on
the west edge on M4.

Spare cells
~~~~~~~~~~~

Spare cells are placed in the base layers so that a later change can be
made in metal alone. They form 36 clusters on a grid of 12 columns and
3 rows over the core, at a pitch of 28.0 x 26.9 um, one cluster in each
grid cell of the 335.9 x 80.7 um core. A grid point that falls on a macro,
its halo or the compare-select region is moved to the nearest free point.
Every point of the standard-cell area, which is the core less the macros
and their 1.08 um halos, must lie within 25 um of a cluster's centre (the
mean of its cells' centres). The reach bounds the wire that a net gains
when it is rewired to a spare, about 4 fF on M3. Every point of a grid cell
lies within 19.4 um of its grid point, which leaves room for the clusters
that are moved.

Each cluster contains exactly these cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Reason
   * - ``SDFHx1``
     - 2
     - 0.729
     - a register for a missed or added stage, with the scan input needed
       to join a chain
   * - ``NAND2x1``
     - 2
     - 0.175
     - a universal gate for any small function
   * - ``NOR2x1``
     - 2
     - 0.175
     - as ``NAND2x1``, for the other polarity
   * - ``AND2x2``
     - 2
     - 0.175
     - a product term without an inverter, with drive for a longer wire
   * - ``OR2x2``
     - 2
     - 0.175
     - a sum term without an inverter, with drive for a longer wire
   * - ``INVx1``
     - 2
     - 0.087
     - a polarity fix, and the select inverter of a multiplexer
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.117 each
     - an and-or or or-and term in one cell
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.146 each
     - two terms in one cell
   * - ``AO22x1``
     - 1
     - 0.131
     - a 2:1 multiplexer with an inverter, since the library has no
       multiplexer
   * - ``XOR2x1``
     - 1
     - 0.175
     - a compare or parity bit, or an inversion under control of a signal
   * - ``BUFx2``
     - 1
     - 0.073
     - a buffer to split a load or drive a long connection
   * - ``TIELOx1``
     - 1
     - 0.044
     - holds every input of its cluster low

A cluster holds 20 cells in 2.464 um2. The 36 clusters hold 720 cells in
88.7 um2, 0.9% of the placed cells and 0.8% of the standard-cell area of
release 1.2. Spare cells must stay between 0.5% and 2% of the placed cells,
enough for a change of a few gates in any region without taking the
placement's room.

Every input of an unused spare, the flip-flops' clock, data, scan input and
scan enable included, is on its own cluster's tie net, driven by that
cluster's ``TIELOx1`` alone, and every output is left open. A spare is in
use once its output drives a net. An unused spare flip-flop is neither in a
chain nor a clock sink. A spare flip-flop in use must be clocked from a
``core_clk`` leaf and stitched into a chain like any other flip-flop. The
spare gates and tie cells are marked dont_touch so that repair leaves them
alone. The flip-flops are not, because the tree builder stops on a
dont_touch flip-flop.

Power
~~~~~

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um where the vias from M6 to M8 pass, and an M8 and M9 mesh of 1.6 um
straps with a pair every 5.4 um, whose M9 straps are the supply pins. M8 and
M9 carry no signals, so the mesh is made dense to spread each bump's current
before it reaches the thin lower layers. Each macro has M5 pairs of its own
every 2.16 um across its M4 supply bars, because the core's M5 straps cross an
8 um ring bank only once or twice.

Static drop is at most 2% per rail, with 1.5 mW per ring bank, 1.8 mW per
tile and 2.5 mW for the weight memory. The block is analysed under a bump
array with a bump every 21.6 um along the block, supplies alternating, in
two rows 43.6 um apart about the die's middle (y = 20.7 um and 64.3 um). A 14 um pad feeds the M9 straps of its
own supply that lie under it, three for each ``VDD`` bump and two for each
``VSS`` bump. A feed at a single point of one strap, as analysed before this
grid, concentrated a bump's current in one 1.6 um strap and gave a drop of
about 2% across the whole block (run r8).

Clock, scan and cells
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the west edge. The tree builder runs
with clock wires estimated on M5, a chosen buffer list and sink clustering.
The macros' clock pins are taken off before the build and joined to the
register tree after it. Targets at the slow corner are an insertion delay
under 350 ps, skew under 50 ps between related registers, and port registers
within 30 ps of the mean arrival. Clock gates sit in a wrapper around an
``ICGx*`` cell with the test enable on ``scan_en``, one per unit or register
block. Port registers stay on ungated leaves.

Scan is mux-D, swapped in after synthesis and stitched by placement into
eight chains: 0 to 6 on ``core_clk`` and 7 on ``fab_clk``. The reset
synchronisers and the unused spare flip-flops are the only registers
outside the chains. LVT is the main
flavour, SLVT at most 25% of cells, RVT for hold and leakage.

Throughput
----------

A 64-beam lidar at 20 Hz with 2,048 columns gives 26,000 cycles a column at
937.5 ps. The row step of 128 cycles at two columns gives 8,192 cycles a
column, a margin of 3.2 times. Ingest takes one point a cycle, including
back-to-back points on one pixel, so a column of 128 points (dual returns)
takes 128 cycles of the 8,192.
