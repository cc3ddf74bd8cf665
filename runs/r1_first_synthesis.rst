Run r1: first synthesis at full size
====================================

The first synthesis of the whole design, with ``COLUMNS`` at 4, was run by
``flow/synth.tcl`` on the RTL of the working tree that became commit
57039ab (the kNN select changed slightly before that commit). Yosys
reported::

   82341 1.42E+04 cells
   10984  3.2E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\algoma_rip': 14202.627340

Counted by instance name in the netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - array (4 columns)
     - 20,954
     - 495
   * - kNN, label and depth windows, output
     - 17,861
     - 3,155
   * - control registers
     - 10,122
     - 1,547
   * - requantiser
     - 8,323
     - 829
   * - tile windows A and B
     - 6,562
     - 1,304
   * - z-buffer
     - 3,252
     - 950
   * - layer-1 feature window
     - 3,035
     - 624
   * - projection
     - 2,522
     - 135
   * - sequencer
     - 2,244
     - 269
   * - weight memory port
     - 2,181
     - 558
   * - ring control
     - 2,015
     - 277
   * - rest (skid buffers, bridge, AHB, tiles, argmax, top)
     - 3,523
     - 845
   * - total
     - 82,594
     - 10,984

The plan estimated 40,000 cells at synthesis and 6,500 flip-flops. The
count is twice that. The array is a quarter of it, and the kNN with its
eight-column label window and the configuration registers most of the rest.

Choice of ``COLUMNS``
---------------------

At 2 columns the array would shrink by about 10,500 cells, to about 72,000
at synthesis, which is nearer the planned 50,000 placed cells than 4
columns but still 44% above them, since most of the excess lies outside the
array (the kNN with its windows, the configuration registers and the
requantiser). Two columns need 116 multiply cycles a row step, so the row
step would grow from 64 to 128 cycles and a column from 4,096 to 8,192
cycles, still inside the 26,000 allowed. That is another schedule for the
sequencer, the requantiser and the label lag, a change of the architecture
that would need its own review.

``COLUMNS`` stays at 4, the planned value, and the RTL was frozen with it
(commit 7c29055, run r5). The choice does not follow the rule of the
nearest count to 50,000 cells. It keeps the planned schedule and its margin
of 6.3 times on the column rate, and it trades about 13% of the cells
against a second schedule that no run has tested.