diff -ruN a/model/algoma_rip_model.py b/model/algoma_rip_model.py
--- a/model/algoma_rip_model.py
+++ b/model/algoma_rip_model.py
@@ -20,6 +20,9 @@
 
 COUNTERS = ("points_admitted", "points_no_return", "points_late", "revolutions", "errors", "pixels_out")
 
+# ERRORS bit 0; bit 1 (ring full) depends on cycle timing, so the testbench checks it
+ERRORS_LATE = 0x1
+
 
 @dataclass
 class Config:
@@ -130,7 +133,7 @@
         elif sequence < open_column:
             outcome = "late"
             counters["points_late"] += 1
-            counters["errors"] = 1
+            counters["errors"] |= ERRORS_LATE
         else:
             outcome = "admitted"
             counters["points_admitted"] += 1
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -957,7 +957,7 @@
         "     - expected pixel beat, ``{3'b0, tlast, tdata[63:0]}``",
         "   * - ``meta.hex``",
         "     - stop index, then the expected ``POINTS_ADMITTED``, ``POINTS_NO_RETURN``,",
-        "       ``POINTS_LATE``, ``REVOLUTIONS`` and ``ERRORS``",
+        "       ``POINTS_LATE``, ``REVOLUTIONS`` and ``ERRORS`` bit 0",
         "",
         "The testbench holds ``pt_tvalid`` low before the point at the stop index,",
         "writes ``run`` 0 and waits for its response before it sends the rest. The",
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -80,7 +80,7 @@
     assert counters["points_no_return"] == 2
     assert counters["points_late"] == 3
     assert counters["revolutions"] == 2
-    assert counters["errors"] == 1
+    assert counters["errors"] == model.ERRORS_LATE
     assert [entry[1] for entry in trace] == [0, 0, 0, 0, 3, 2, 5, 14, 13]
 
     first, second = images
diff -ruN a/rtl/algoma_rip.sv b/rtl/algoma_rip.sv
--- a/rtl/algoma_rip.sv
+++ b/rtl/algoma_rip.sv
@@ -65,6 +65,7 @@
   logic         ing_sync;
   logic         ing_clearing;
   logic         ing_quiet;
+  logic         ing_ring_full;
   logic         be_idle;
   logic         cnt_admitted;
   logic         cnt_no_return;
@@ -110,6 +111,7 @@
     .ing_sync       (ing_sync),
     .ing_clearing   (ing_clearing),
     .ing_quiet      (ing_quiet),
+    .ing_ring_full  (ing_ring_full),
     .cnt_admitted   (cnt_admitted),
     .cnt_no_return  (cnt_no_return),
     .cnt_late       (cnt_late),
@@ -184,6 +186,7 @@
     .ing_sync        (ing_sync),
     .ing_clearing    (ing_clearing),
     .ing_quiet       (ing_quiet),
+    .ing_ring_full   (ing_ring_full),
     .be_idle         (be_idle),
     .cnt_admitted    (cnt_admitted),
     .cnt_no_return   (cnt_no_return),
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -29,6 +29,7 @@
   input  logic         ing_sync,
   input  logic         ing_clearing,
   input  logic         ing_quiet,
+  input  logic         ing_ring_full,
   input  logic         be_idle,
   input  logic         cnt_admitted,
   input  logic         cnt_no_return,
@@ -160,6 +161,7 @@
     .ing_sync        (ing_sync),
     .ing_clearing    (ing_clearing),
     .ing_quiet       (ing_quiet),
+    .ing_ring_full   (ing_ring_full),
     .be_idle         (be_idle),
     .cnt_admitted    (cnt_admitted),
     .cnt_no_return   (cnt_no_return),
diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -24,6 +24,7 @@
   input  logic         ing_sync,
   input  logic         ing_clearing,
   input  logic         ing_quiet,
+  input  logic         ing_ring_full,
   input  logic         be_idle,
   input  logic         cnt_admitted,
   input  logic         cnt_no_return,
@@ -56,6 +57,7 @@
   logic [31:0] revolutions;
   logic [31:0] pixels_out;
   logic        late_error;
+  logic        ring_error;
 
   logic        is_control;
   logic        is_status;
@@ -238,6 +240,7 @@
       revolutions      <= 32'd0;
       pixels_out       <= 32'd0;
       late_error       <= 1'b0;
+      ring_error       <= 1'b0;
     end else begin
       points_admitted  <= points_admitted + {31'd0, cnt_admitted};
       points_no_return <= points_no_return + {31'd0, cnt_no_return};
@@ -249,6 +252,11 @@
       end else if (write & is_errors & access_wdata[0]) begin
         late_error <= 1'b0;
       end
+      if (ing_ring_full) begin
+        ring_error <= 1'b1;
+      end else if (write & is_errors & access_wdata[1]) begin
+        ring_error <= 1'b0;
+      end
     end
   end
 
@@ -276,7 +284,7 @@
       read_value = {27'd0, cfg_class_count};
     end
     if (is_errors) begin
-      read_value = {31'd0, late_error};
+      read_value = {30'd0, ring_error, late_error};
     end
     if (access_address == 10'h008) begin
       read_value = points_admitted;
diff -ruN a/rtl/ingest.sv b/rtl/ingest.sv
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -20,6 +20,7 @@
   output logic         ing_sync,
   output logic         ing_clearing,
   output logic         ing_quiet,
+  output logic         ing_ring_full,
   output logic         cnt_admitted,
   output logic         cnt_no_return,
   output logic         cnt_late,
@@ -140,6 +141,7 @@
     .ing_sync       (ing_sync),
     .ing_clearing   (ing_clearing),
     .ing_quiet      (ing_quiet),
+    .ing_ring_full  (ing_ring_full),
     .cnt_admitted   (cnt_admitted),
     .cnt_no_return  (cnt_no_return),
     .cnt_late       (cnt_late),
diff -ruN a/rtl/ring_control.sv b/rtl/ring_control.sv
--- a/rtl/ring_control.sv
+++ b/rtl/ring_control.sv
@@ -35,6 +35,7 @@
   output logic        ing_sync,
   output logic        ing_clearing,
   output logic        ing_quiet,
+  output logic        ing_ring_full,
   output logic        cnt_admitted,
   output logic        cnt_no_return,
   output logic        cnt_late,
@@ -158,6 +159,10 @@
   assign issue_slot     = p3_slot;
   assign p2_advance     = ~p3_valid | leave;
 
+  // a point that does not close leaves at once, so a held point waits past the limit, or for its
+  // read port in the cycle after the limit steps
+  assign ing_ring_full = p3_valid & ~leave;
+
   // read port hold for next cycle's point, so rd_ready comes from a register
   assign slot_entry = (wrap ? rev_next[3:0] : rev_start[3:0]) + p2_column[3:0];
   assign hold_entry = p2_valid & ~p2_discard & ~p2_no_return;
diff -ruN a/tb/algoma_rip_tb.sv b/tb/algoma_rip_tb.sv
--- a/tb/algoma_rip_tb.sv
+++ b/tb/algoma_rip_tb.sv
@@ -141,6 +141,9 @@
   logic [31:0] weight_expect [0:511];
   bit          weight_known [0:511];
   logic [31:0] counter_base [0:5];
+  // ERRORS bit 1 follows the timing, which the cases do not carry, so each test says whether its
+  // runs must set it (1), must leave it clear (0) or may do either (-1)
+  int          ring_full_expect;
 
   // failure reporting
   int fail_count;
@@ -818,12 +821,25 @@
     ahb_read(ADDR_PIXELS_OUT, values[0], error);
   endtask
 
+  task automatic errors_expect(input logic [31:0] expected, input string what);
+    logic [31:0] mask;
+    logic [31:0] data;
+    logic error;
+    mask = ring_full_expect < 0 ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
+    if (ring_full_expect >= 0) expected[1] = ring_full_expect[0];
+    ahb_read(ADDR_ERRORS, data, error);
+    if (error) fail($sformatf("%s: read of 0x%03h got ERROR", what, ADDR_ERRORS));
+    else if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, ADDR_ERRORS,
+                     data, expected & mask, mask));
+  endtask
+
   task automatic check_counters(input string what);
     read_expect(ADDR_POINTS_ADMITTED, counter_base[1] + meta_data[1], {what, ", POINTS_ADMITTED"});
     read_expect(ADDR_POINTS_NO_RETURN, counter_base[2] + meta_data[2], {what, ", POINTS_NO_RETURN"});
     read_expect(ADDR_POINTS_LATE, counter_base[3] + meta_data[3], {what, ", POINTS_LATE"});
     read_expect(ADDR_REVOLUTIONS, counter_base[4] + meta_data[4], {what, ", REVOLUTIONS"});
-    read_expect(ADDR_ERRORS, counter_base[5] | meta_data[5], {what, ", ERRORS"});
+    errors_expect(counter_base[5] | meta_data[5], {what, ", ERRORS"});
     read_expect(ADDR_PIXELS_OUT, counter_base[0] + 32'(pixel_count), {what, ", PIXELS_OUT"});
   endtask
 
@@ -1160,6 +1176,7 @@
 
     load_case(case_name);
     strict_bursts = 1;
+    ring_full_expect = 0;
     stats_on = 0;
     px_mode = PX_HIGH;
     apply_config();
@@ -1210,6 +1227,7 @@
   task automatic test_backpressure();
     int stretch;
     load_case(case_name);
+    ring_full_expect = 1;
     px_mode = PX_MOSTLY;
     start_case(POINTS_BACK_TO_BACK, 1);
     while (pixel_index < 64) @(negedge core_clk);
@@ -1231,6 +1249,12 @@
     end
     px_mode = PX_MOSTLY;
     finish_case("backpressure");
+
+    // sticky once idle, cleared by bit 1 alone
+    write_expect(ADDR_ERRORS, 32'h1, 0, "backpressure, ERRORS write 1");
+    read_expect(ADDR_ERRORS, 32'h2, "backpressure, ERRORS after a write of 1");
+    write_expect(ADDR_ERRORS, 32'h2, 0, "backpressure, ERRORS write 2");
+    read_expect(ADDR_ERRORS, 32'h0, "backpressure, ERRORS after a write of 2");
   endtask
 
   task automatic test_core_reset();
@@ -1622,6 +1646,69 @@
     read_expect(ADDR_POINTS_ADMITTED, 32'd2, "POINTS_ADMITTED after the stop while synchronising");
     $display("config: small run %0d pixel beats checked", pixel_index);
     narrow_revolutions(NARROW_REVOLUTIONS, NARROW_LEAD);
+    ring_limit_wait();
+  endtask
+
+  // a jump of 17 columns waits at the ring's limit, with px_tready low so that no slot is freed and
+  // the wait lasts until a core reset; discarded, no-return and late points before it set no bit 1
+  task automatic ring_limit_wait();
+    logic [31:0] data;
+    logic error;
+    longint blocked_from;
+    int waited;
+    write_expect(ADDR_COL_SCALE, 32'd64, 0, "ring limit, COL_SCALE");
+    px_mode = PX_LOW;
+    pt_ready_allowed = 1;
+    px_quiet = 0;
+    stream_abort = 0;
+    write_expect(ADDR_CONTROL, 32'h1, 0, "ring limit, start");
+
+    // columns 40 (discarded), 40 (no return), 3 and 1 (late)
+    @(negedge core_clk);
+    offer_point({10'h0, 6'd1, 8'h0, 8'h0, 16'h0100, 16'hA000}, 1'b1);
+    offer_point({10'h0, 6'd2, 8'h0, 8'h0, 16'h0000, 16'hA000}, 1'b0);
+    offer_point({10'h0, 6'd3, 8'h0, 8'h0, 16'h0100, 16'h0C00}, 1'b0);
+    offer_point({10'h0, 6'd4, 8'h0, 8'h0, 16'h0100, 16'h0400}, 1'b0);
+    pt_tvalid = 0;
+    repeat (20) @(negedge core_clk);
+    read_expect(ADDR_ERRORS, 32'h1, "ring limit, ERRORS after discarded, no-return and late points");
+
+    // column 20, and more of it until pt_tready falls
+    pt_tdata = {10'h0, 6'd5, 8'h0, 8'h0, 16'h0100, 16'h5000};
+    pt_tlast = 0;
+    pt_tvalid = 1;
+    waited = 0;
+    while (pt_blocked_run < 20 && waited < 200) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (pt_blocked_run < 20) fail("ring limit: pt_tready did not fall behind a jump of 17 columns");
+    blocked_from = core_cycle - pt_blocked_run;
+
+    // a write of bit 1 meets a set in every cycle of the wait
+    read_expect(ADDR_ERRORS, 32'h3, "ring limit, ERRORS in the wait");
+    write_expect(ADDR_ERRORS, 32'h2, 0, "ring limit, ERRORS write 2 in the wait");
+    read_expect(ADDR_ERRORS, 32'h3, "ring limit, ERRORS after a write of 2 in the wait");
+    write_expect(ADDR_ERRORS, 32'h1, 0, "ring limit, ERRORS write 1 in the wait");
+    read_expect(ADDR_ERRORS, 32'h2, "ring limit, ERRORS after a write of 1 in the wait");
+    if (core_cycle - pt_blocked_run != blocked_from) fail("ring limit: pt_tready rose before the core reset");
+
+    // core reset in the wait, and ERRORS read from the first fabric cycle after release until the core answers
+    stream_abort = 1;
+    core_rst_n = 0;
+    #(RESET_LENGTH);
+    core_rst_n = 1;
+    pt_tvalid = 0;
+    waited = 0;
+    do begin
+      ahb_read(ADDR_ERRORS, data, error);
+      waited++;
+    end while (error && waited < 100);
+    if (error) fail("ring limit: ERRORS still answers ERROR long after the core reset");
+    else if (data !== 32'h0) fail($sformatf("ring limit: ERRORS 0x%08h in the first read after the core reset", data));
+    $display("ring limit: first ERRORS read after the core reset answered by attempt %0d", waited);
+    px_mode = PX_HIGH;
+    wait_idle("ring limit, after the core reset");
   endtask
 
   // one-column revolutions, each a single point with range 0 and pt_tlast; after the first few,
@@ -1712,6 +1799,7 @@
     burst_strict = 0;
     burst_waits = 0;
     strict_bursts = 0;
+    ring_full_expect = -1;
     stats_on = 0;
     stats_valid_cycles = 0;
     stats_points = 0;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -22,7 +22,7 @@
      - expected pixel beat, ``{3'b0, tlast, tdata[63:0]}``
    * - ``meta.hex``
      - stop index, then the expected ``POINTS_ADMITTED``, ``POINTS_NO_RETURN``,
-       ``POINTS_LATE``, ``REVOLUTIONS`` and ``ERRORS``
+       ``POINTS_LATE``, ``REVOLUTIONS`` and ``ERRORS`` bit 0
 
 The testbench holds ``pt_tvalid`` low before the point at the stop index,
 writes ``run`` 0 and waits for its response before it sends the rest. The
