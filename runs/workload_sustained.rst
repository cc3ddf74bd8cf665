Sustained workload at two columns
=================================

The workload test of ``tb/algoma_rip_tb.sv`` sends one burst of 128 points
per column, every 8,192 core cycles, and measures two figures. The
bench's own run uses the short ``workload`` case, which must finish inside
the bench's time bar. The ``workload_long`` case is built by the same
generator with four times the columns and two revolutions, and runs only
under ``make workload``, which is part of neither ``ci`` nor ``signoff``.

Both runs were made with ``make workload`` at commit 146f89f, with the
generator change, the new case, the clock-gate model and the Makefile
targets in the working tree. The testbench was built by Verilator 5.046
with ``-j 4`` (243.7 s wall time) and run at ``+period_ns=0.9375``, seed 1.
The RTL instantiates ``ICGx1_ASAP7_75t_L``, which is simulated by the
behavioural latch model ``tb/icg_model.sv``.

Cases
-----

Both cases come from ``workload_stream()`` in ``model/gen_cases.py``. Every
column holds exactly 128 points in azimuth order, two returns for each of
the 64 beams. Beams 60 to 63 share rows with beams 7, 20, 33 and 46, so four
pixels in every column take a burst of four points. Two beams whose rows
share a word are sent as one burst of four on that word with a chance of
0.6 in each column. A burst of four at every seventh place in a column is
split, so its last point arrives three points later. The back-to-back
counts below are printed by ``python3 model/gen_cases.py``. The scene's
object tags now repeat after ten objects to stay within a byte at W 64, and
every existing case file was byte-identical after the cases were
regenerated.

.. list-table::
   :header-rows: 1

   * - Case
     - W
     - Revolutions
     - Columns sent
     - Points
     - Pixels
     - Pixels hit four times
     - Back to back on one pixel
     - Back to back on the other pixel of a word
   * - ``workload``
     - 16
     - 1
     - 16
     - 2,052
     - 1,024
     - 64
     - 1,036
     - 232
   * - ``workload_long``
     - 64
     - 2
     - 128
     - 16,388
     - 8,192
     - 512
     - 8,327
     - 1,903

The point counts include the 4 synchronising points at the start of each
file. In both cases ``run`` 0 is written before the burst of the last
column, and ``pixels.hex`` holds every pixel of every revolution.

Results
-------

The testbench fails a run if a point waits inside a burst, if
``point_cycles_per_kpoint`` exceeds 1000 or if ``column_cycles`` exceeds
26,000. The target also fails a run that does not print ``BENCH PASS`` and
both ``FIGURE`` lines. Output ready was held high in both runs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``point_cycles_per_kpoint``
     - ``column_cycles``
     - Pixel beats checked
     - Core cycles
     - Simulated time
     - Wall time
   * - ``+test=workload +case=workload``
     - 1000
     - 8,192
     - 1,024, none mismatched
     - 204,869
     - 192 us
     - 1.4 s
   * - ``+test=workload +case=workload_long``
     - 1000
     - 8,192
     - 8,192, none mismatched
     - 1,122,372
     - 1.05 ms
     - 6.6 s

Both runs took one point per cycle across every burst. After the first
five columns, no output column took longer than 8,192 cycles, the period of
64 row steps at two columns. The long run kept both figures over 128
columns and a revolution boundary. From its log::

   case workload_long: 620 configuration writes, 16388 points, 8192 pixels, stop at point 16260, W 64
   workload: 8192 pixel beats checked, 0 mismatched, core cycle 1122273
   FIGURE point_cycles_per_kpoint 1000
   FIGURE column_cycles 8192
   BENCH PASS

Sign-off's power check takes its switching activity from the first run of
the bench in ``design.json`` (``+test=workload +case=workload``), not from
the long run.

Failure on a bad input
----------------------

``make workload-bad`` copies ``workload_long`` into the build folder with
``scripts/workload_bad_case.py``, flipping bit 0 of pixel beat 6,000 in the
expected list, and runs the same pass criteria on the copy. The run failed
as expected::

   BENCH FAIL at 789197.087 ns: pixel beat 6000 at core cycle 841362: got depth 4543 refined 4 network 8 row 48 column 29 empty 0 rest 0 last 0, expected depth 4542 refined 4 network 8 row 48 column 29 empty 0 rest 0 last 0
   BENCH FAIL at 1052691.630 ns: workload: 1 of 8192 pixel beats mismatched
   BENCH FAIL 2 failures

Not run or unchecked
--------------------

The runs used one seed, the nominal core period and no output
backpressure. They are two-state Verilator runs of the RTL with a
behavioural clock gate, not of the netlist or the kit's cell model. No power
figure was taken from the long run's activity. The bench itself
(``make bench-signoff``) was not run after the new case was added, and its
runs and 40 s bar are unchanged.
