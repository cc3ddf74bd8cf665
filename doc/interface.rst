Algoma-RIP interface
====================

Algoma-RIP has two AXI4-Stream ports on the core clock, an AHB-Lite
subordinate on the fabric clock, and clock, reset and scan pins. This
document gives what is seen at the ports and in the registers, and the
outcome wherever two requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     -
     - core clock, 937.5 ps
   * - ``core_rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low, at least 40 ns
   * - ``fab_clk``
     - in
     - 1
     - west
     -
     - fabric clock, 2.5 ns
   * - ``fab_rst_n``
     - in
     - 1
     - west
     - async
     - fabric reset, active low, at least 40 ns
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift enable, and test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - bypasses the reset synchronisers with the reset ports
   * - ``scan_in``
     - in
     - 8
     - west
     -
     - chain inputs, chains 0 to 6 on ``core_clk``, 7 on ``fab_clk``
   * - ``scan_out``
     - out
     - 8
     - west
     -
     - chain outputs
   * - ``pt_tvalid``
     - in
     - 1
     - north
     - core
     - point valid
   * - ``pt_tready``
     - out
     - 1
     - north
     - core
     - point ready
   * - ``pt_tdata``
     - in
     - 64
     - north
     - core
     - point beat
   * - ``pt_tlast``
     - in
     - 1
     - north
     - core
     - last point of a revolution
   * - ``px_tvalid``
     - out
     - 1
     - south
     - core
     - pixel valid
   * - ``px_tready``
     - in
     - 1
     - south
     - core
     - pixel ready
   * - ``px_tdata``
     - out
     - 64
     - south
     - core
     - pixel beat
   * - ``px_tlast``
     - out
     - 1
     - south
     - core
     - last pixel of a revolution
   * - ``ahb_hsel``
     - in
     - 1
     - south
     - fabric
     - select
   * - ``ahb_haddr``
     - in
     - 12
     - south
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - south
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - south
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - south
     - fabric
     - size, only 2 (32-bit) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - south
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - south
     - fabric
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - south
     - fabric
     - subordinate ready
   * - ``ahb_hrdata``
     - out
     - 32
     - south
     - fabric
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - south
     - fabric
     - response, 1 for ERROR

Point beat
----------

A point transfers when ``pt_tvalid`` and ``pt_tready`` are high on a
``core_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - azimuth code, unsigned
   * - 31:16
     - range in 1/256 m, 0 for no return
   * - 39:32
     - intensity
   * - 47:40
     - tag
   * - 53:48
     - beam
   * - 63:54
     - reserved, ignored

A revolution starts at azimuth code 0, and ``pt_tlast`` is set on its last
point, at the azimuth wrap. Within a revolution the column must not move
back beyond the open window. A point that does is dropped as late.

Pixel beat
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - depth, 0 when empty
   * - 19:16
     - refined label
   * - 23:20
     - network label
   * - 29:24
     - row
   * - 45:30
     - image column
   * - 46
     - empty
   * - 63:47
     - 0

Pixels leave in column order, rows 0 to 63 in each column, for every column
0 to W-1 of each revolution, W being ``col_scale``. ``px_tlast`` is set on
row 63 of column W-1, and is low whenever ``px_tvalid`` is low. An empty pixel has depth 0 and its labels as the
network gives them.

``pt_tready`` and ``px_tvalid`` are low while the core is in reset. A pixel
beat, once valid, holds its data until it transfers or the core is reset.

AHB-Lite subordinate
--------------------

Only 32-bit transfers to word-aligned addresses are served. A transfer with
``ahb_hsize`` other than 2, with ``ahb_haddr[1:0]`` not 0, or to an address
outside the map gets ERROR, a two-cycle response with ``ahb_hresp`` high.
IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer crosses
the bridge, so the data phase has wait states, typically five to eight
``fab_clk`` cycles, and ends with OKAY or ERROR from the core.

Register map
------------

Offsets are byte addresses. Every register is 32 bits wide. Bits not listed
read 0 and are dropped on writes before the range check, so ``CLOSE_DIST``
written 0x9 is taken as 1. ``STATUS`` bit 3 shows during the ring clear
after a core reset, whatever bits 0 to 2 show. ``CONTROL`` written 1 during
the clear is accepted, and ``STATUS`` then reads 0x1A until the clear ends,
then 0x12.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CONTROL``
     - 0
     - RW
     - 0
     - ``run``
   * - 0x004
     - ``STATUS``
     - 4:0
     - RO
     - 0x09, then 0x01
     - 0 idle, 1 running, 2 stopping, 3 ring clear in progress,
       4 synchronising
   * - 0x008
     - ``COL_SCALE``
     - 15:0
     - RW, idle
     - 2048
     - columns per revolution W, 1 to 65535
   * - 0x00C
     - ``CLOSE_DIST``
     - 2:0
     - RW, idle
     - 2
     - closing distance, 1 to 4
   * - 0x010
     - ``KNN_CUTOFF``
     - 15:0
     - RW, idle
     - 512
     - kNN depth cutoff in 1/256 m
   * - 0x014
     - ``CLASS_COUNT``
     - 4:0
     - RW, idle
     - 16
     - number of classes, 1 to 16
   * - 0x018
     - ``ERRORS``
     - 1:0
     - RW1C
     - 0
     - sticky: 0 a point was dropped as late, 1 a point waited at the
       ring's limit
   * - 0x020
     - ``POINTS_ADMITTED``
     - 31:0
     - RO
     - 0
     - points admitted to the z-buffer
   * - 0x024
     - ``POINTS_NO_RETURN``
     - 31:0
     - RO
     - 0
     - points dropped for range 0
   * - 0x028
     - ``POINTS_LATE``
     - 31:0
     - RO
     - 0
     - points dropped as late
   * - 0x02C
     - ``REVOLUTIONS``
     - 31:0
     - RO
     - 0
     - points with ``pt_tlast`` taken after synchronising
   * - 0x030
     - ``PIXELS_OUT``
     - 31:0
     - RO
     - 0
     - pixel beats transferred
   * - 0x100 + 4 b
     - ``ROW_TABLE[b]``
     - 5:0
     - RW, idle
     - b
     - row of beam b, b 0 to 63
   * - 0x200 + 4 c
     - ``QUANT[c]``
     - 24, 20:16, 15:0
     - RW, idle
     - 0x0000_0001
     - channel c: ``relu``, ``shift``, ``scale``
   * - 0x800 + 4 n
     - ``WEIGHTS[n]``
     - 31:0
     - RW, idle
     - kept
     - weight bytes 4 n to 4 n + 3, byte 4 n in bits 7:0

Channels ``c`` 0 to 7 are layer 1's outputs, 8 to 15 layer 2's, 16 to 23
layer 3's, and 24 to 39 the class scores 0 to 15. Weight byte ``32 m + b``
is byte ``b`` of weight memory word ``m`` (the specification, section
Weights). The weight memory is not reset and powers up undefined.

Counters count from core reset and wrap at 2^32. A counter that would
increment in the cycle of an AHB read of it returns the value before that
increment. ``STATUS`` bits 0, 1 and 2 are exclusive. Bit 4 is set only
together with bit 1, while points are discarded up to the first
``pt_tlast``. When ``run`` 0 is written during synchronising, points are
still discarded but bit 4 clears with bit 1, and ``STATUS`` reads 0x04
(0x0C during the ring clear).

``ERRORS`` bit 1 is set in every cycle in which a point with a return,
neither late nor discarded, is held at P3 because its column is at or past
the ring's limit, ``base + 16`` (the specification, section Ring admission
and closing). The limit follows ``base`` one cycle after a slot's clear
ends, so a point can wait one cycle after ``base`` has moved. A point
dropped as late, a point without a return and the points discarded while
the block synchronises never set it. Bit 1 exists from release 1.4 on, and
earlier releases read it as 0.

Access rules
~~~~~~~~~~~~

"RW, idle" registers and the weight memory are written, and the weights
read, only while ``STATUS`` shows idle. At any other time the access gets
ERROR and changes nothing. A write of a value out of range (``COL_SCALE`` 0,
``CLOSE_DIST`` outside 1 to 4, ``CLASS_COUNT`` 0 or above 16) gets ERROR and
changes nothing. A write to a read-only register gets ERROR.

Writes to ``CONTROL``:

.. list-table::
   :header-rows: 1

   * - State
     - ``run`` written
     - Outcome
   * - idle
     - 1
     - OKAY. The sequence restarts and the block synchronises, then runs
   * - idle
     - 0
     - OKAY, no change
   * - running
     - 1
     - OKAY, no change
   * - running
     - 0
     - OKAY. Stops at the first point with ``pt_tlast`` taken after the
       write
   * - stopping
     - 0
     - OKAY, no change
   * - stopping
     - 1
     - ERROR, no change

``CONTROL`` reads 1 from a start until ``run`` 0 is written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two points on one pixel, at any distance
     - the nearer depth is kept, the earlier point on a tie, and the stream
       does not stall
   * - two points in one 64-bit word, at any distance
     - both halves keep their own winner
   * - a point for a column whose slot is still being cleared
     - the point waits at P3 with ``pt_tready`` low until the clear is done
   * - a point with a return below the oldest open column
     - dropped, ``POINTS_LATE`` and ``ERRORS`` bit 0 set
   * - a point at P3 at or past the ring's limit
     - the point waits with ``pt_tready`` low once the pipeline behind it is
       full, and ``ERRORS`` bit 1 is set
   * - ``ERRORS`` written with a bit at 1 in a cycle that sets that bit
     - the bit stays set
   * - a point with ``pt_tlast`` that is dropped (range 0 or late)
     - the revolution still ends there
   * - no point after a revolution's ``pt_tlast``
     - every pixel of the revolution leaves. With ``px_tready`` high and the
       earlier revolutions out, the last leaves within
       ``(64 W + 265) x 128`` core cycles of the ``pt_tlast``
   * - a point with ``pt_tlast`` while ``rev_start + W`` is 2^17 or more
       columns past the ring's oldest column
     - the point waits at P3 with ``pt_tready`` low until the back end has
       freed enough columns
   * - ``run`` 0 written during synchronising
     - the synchronising ``pt_tlast`` ends the run with no revolution when
       it is taken after the write. When it was taken before, the run ends
       at the ``pt_tlast`` of revolution 0
   * - configuration write or weight read while not idle
     - ERROR, no change
   * - AHB access while the core is in reset
     - ERROR
   * - AHB access whose address phase falls within 4 ``fab_clk`` cycles
       after ``core_rst_n`` rises
     - either ERROR or the normal outcome, the order of the two clocks
       being free
   * - data phase that ends by the third ``fab_clk`` edge after ``fab_rst_n``
       falls
     - the normal outcome
   * - NONSEQ or SEQ data phase pending at that edge, or address phase taken
       there or later during the fabric reset, alone on the bus or shared
     - not performed, except that one whose address phase was taken before
       ``fab_rst_n`` fell may have been performed in the core. ERROR at once,
       with ``ahb_hresp`` high and ``ahb_hreadyout`` low in the cycle after
       that edge and both high in the next
   * - address phase taken at the first or second ``fab_clk`` edge after
       ``fab_rst_n`` rises, alone on the bus or shared
     - as taken during the fabric reset
   * - address phase taken at the third edge after ``fab_rst_n`` rises or
       later
     - served normally
   * - IDLE or BUSY transfer during a fabric reset
     - zero-wait OKAY in every cycle, and no ERROR at release
   * - first fabric reset after power-up, with no transfer issued
     - zero-wait OKAY in every cycle from the second edge after the first
       that sees the reset, the fifth ``fab_clk`` edge at the latest, and no
       ERROR at release. Before that, a state that powered up as a pending
       data phase gets one ERROR pair
   * - point handshake on the core edge where the synchronised core reset
       asserts
     - the point is taken into the skid buffer and then cleared with it
   * - pixel handshake on that edge
     - the pixel has left. No pixel is offered after it until the core is
       out of reset and running again
