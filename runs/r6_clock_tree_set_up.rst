Run r6: clock tree set-up
=========================

Tree builds alone, each from the placed database of run r5 (commit
7c29055) at 3 threads, with no timing repair after the build, to choose the
tree set-up before the clock stage runs. Every build takes the 11 macro
clock pins off the tree and afterwards gives each its own buffer beside the
pin, fed from the input of the leaf buffer of the nearest register (in r4
the pins hung on that leaf net itself and arrived last, at 528 ps). Clock
wires are estimated on M5. Figures are clock arrivals at SS with placement
parasitics, over the 11,625 core_clk registers, and at the macro pins.

.. list-table::
   :header-rows: 1

   * - Set-up
     - Registers min / median / max (ps)
     - Spread (ps)
     - Macro pins (ps)
   * - LVT BUFx4 to x12, root x12, clusters of 20 within 40 um
     - 340 / 375 / 418
     - 78
     - 399 to 415
   * - the same with ``-no_insertion_delay``
     - 308 / 464 / 504
     - 196
     - 347 to 364
   * - LVT, clusters of 30 within 60 um
     - 344 / 375 / 427
     - 83
     - 397 to 418
   * - LVT up to BUFx16f, root BUFx24
     - 333 / 363 / 407
     - 74
     - 373 to 395
   * - SLVT BUFx4 to x12, root x16f
     - 296 / 328 / 366
     - 70
     - 346 to 360
   * - the same, 80 um between buffers
     - 305 / 332 / 361
     - 56
     - 344 to 355
   * - SLVT up to BUFx16f, root BUFx24, 80 um
     - 301 / 331 / 357
     - 56
     - 327 to 347
   * - the same, 100 um
     - 303 / 332 / 362
     - 59
     - 328 to 349
   * - the same, 80 um, clusters of 30 within 50 um
     - 302 / 329 / 348
     - 46
     - 319 to 330

The builder puts the 38 clock gates on a tree of their own, as it does with
macros, and balances it against the register tree by inserted delay. Each
gated group comes out within 5 ps of itself. Between groups, in the first
set-up, the means ran from 343 ps (layer-1 window A) to 391 ps (bank 0
write gate), and the ungated registers from 359 to 418 ps, so that the late
tail is ungated registers at the far east end of the die. SLVT buffers take
about 45 ps off every arrival, and the longer spacing and larger clusters
shorten the east end's chain.

The last set-up, the only one under the plan's 350 ps at every register,
went into the clock stage (``flow/cts.tcl``). Not measured here: clock
slew, hold, and the spread between registers that share a path, which the
clock stage reports.
