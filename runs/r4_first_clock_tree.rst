Run r4: first clock tree
========================

``make cts`` at 4 threads on the placed database of run r3 (RTL of commit
1d30938, flow scripts of commit 864439a). The stage takes the 11 macro
clock pins off the tree, builds it with clock wires estimated on M5, hangs
the macro pins back on the register tree, reads the SDC again with the
tree built, and repairs setup and hold. The tool's lines::

   [INFO FLW-0050] cts: 11 macro clock pins taken off the tree
   [INFO CTS-0036]  inserted 15 delay buffers
   [INFO RSZ-0032] Inserted 7623 hold buffers.
   [INFO FLW-0001] 6_cts: wns -156.9 ps, tns -90853.3 ps, hold 14.7 ps
   [INFO FLW-0040] loop: 276 registers, worst slack -29.8 ps, see build/algoma_rip/reports/6_cts_loop.rpt

From ``reports/6_cts_latency.rpt`` and ``6_cts_skew.rpt``::

   Clock core_clk
    179.60         network latency u_backend.u_tile_b.write_data_q[39]$_DFF_P_/CLK
            527.88 network latency u_ingest.u_zbuf.u_bank1.u_macro/rclk
            348.28 skew
   Clock fab_clk
     50.21  109.04 latency, 58.83 skew

Worst setup by unit after the tree: tile window A -104.9 ps and B
-94.1 ps from ``end_count``, array -80.4 ps at the activation broadcast,
argmax -53.2 ps and kNN -46.9 ps from ``end_count``, z-buffer -29.0 ps at
the bank read data, and the compare-select loop -29.8 ps. Control, bridge
and AHB keep over 390 ps.

Diagnosis
---------

The tree misses every clock target of the plan: the insertion delay runs
to 528 ps against 350, and the spread between registers that share paths
is 348 ps against 50. The latest sinks are the ring banks' clock pins,
which hang on the register tree after the build and so come after the
deepest leaf, and the earliest are ungated tile registers. The bank read
data registers then launch late into the compare-select loop, which is
why the loop lost 63 ps between placement and the tree. ``end_count`` is
one register of ring control that feeds the border and end tests of every
back-end unit, so it carries the worst wire after the tree as
``cfg_col_scale`` did before it.

Next, from these reports: hang the macro clock pins on a leaf of their own
beside their channel, ahead of the register leaves, and let the builder
balance the gated branches; give each back-end unit a registered copy of
``end_count``; and read the array broadcast path again after that. Hold
was repaired at 14.7 ps with 7,623 buffers, most at the macro inputs, as
the plan budgeted.

Not run: routing, extraction, sign-off.
