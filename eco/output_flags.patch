diff -ruN a/rtl/luma_upscaler.sv b/rtl/luma_upscaler.sv
--- a/rtl/luma_upscaler.sv
+++ b/rtl/luma_upscaler.sv
@@ -102,6 +102,9 @@
   logic [191:0] coef_write_data;
   logic [191:0] coef_read_data;
   logic         filter_out_valid;
+  logic         filter_out_sof;
+  logic         filter_out_eol;
+  logic         filter_out_eof;
 
   // clocks and resets
   reset_synchronizer u_core_reset_synchronizer (
@@ -276,9 +279,9 @@
     .coef_read_data  (coef_read_data),
     .out_valid       (filter_out_valid),
     .out_data        (out_data),
-    .out_sof         (out_sof),
-    .out_eol         (out_eol),
-    .out_eof         (out_eof),
+    .out_sof         (filter_out_sof),
+    .out_eol         (filter_out_eol),
+    .out_eof         (filter_out_eof),
     .out_ready       (out_ready)
   );
 
@@ -377,6 +380,9 @@
   // ports held low in reset
   assign in_ready = front_in_ready & ~core_reset;
   assign out_valid = filter_out_valid & ~core_reset;
+  assign out_sof = filter_out_sof & ~core_reset;
+  assign out_eol = filter_out_eol & ~core_reset;
+  assign out_eof = filter_out_eof & ~core_reset;
 
   // chains are stitched after placement
   assign scan_out = 16'd0;
diff -ruN a/tb/luma_upscaler_tb.sv b/tb/luma_upscaler_tb.sv
--- a/tb/luma_upscaler_tb.sv
+++ b/tb/luma_upscaler_tb.sv
@@ -267,6 +267,12 @@
       check(!in_ready && !out_valid, $sformatf("in_ready %b, out_valid %b at core reset edge %0d", in_ready, out_valid, reset_edges));
     end
 
+    // no frame flag without a pixel, in reset too
+    if (core_checks && !out_valid && {out_eof, out_eol, out_sof} !== 3'b000) begin
+      report_error($sformatf("out_sof, out_eol, out_eof %b while out_valid is low%s", {out_sof, out_eol, out_eof},
+                             reset_watch ? $sformatf(", core reset edge %0d", reset_edges) : ""));
+    end
+
     // where no transfer can move them, the ports hold until the reset has passed its synchronizer
     if (reset_watch && reset_edges == 1) begin
       check(!in_ready_steady || in_ready == in_ready_before,
@@ -1507,6 +1513,40 @@
       check(!in_ready && !out_valid, "in_ready or out_valid high after the second core reset");
     end
     expect_register(CONTROL, 0, "after the second core reset");
+
+    // a flagged pixel waiting at a core reset
+    // The first pixel of a frame waits with out_sof, then the last with out_eol and out_eof, each held by
+    // out_ready low when rst_n falls. The flags must fall with out_valid.
+    for (int waiting = 0; waiting < 2; waiting++) begin
+      int target;
+      target = waiting == 0 ? 0 : expected_count - 1;
+      clear_times();
+      run_setup();
+      expect_outputs(0, expected_count);
+      sink_ready_until = target;
+      start_traffic(0, input_count, 0, READY_UNTIL);
+      wait_outputs(target, 100000);
+      for (int wait_cycle = 0; wait_cycle < 2000 && !out_valid; wait_cycle++) begin
+        @(negedge clk);
+      end
+      check(out_valid && {out_eof, out_eol, out_sof} == (waiting == 0 ? 3'b001 : 3'b110),
+            $sformatf("output pixel %0d not waiting with its flags before the core reset (out_valid %b, flags %b)",
+                      target, out_valid, {out_eof, out_eol, out_sof}));
+      source_on = 0;
+      output_checks_off = 1;
+      #(period * 0.2);
+      begin_core_reset(0, 1);
+      repeat (6) @(posedge clk);
+      @(negedge clk);
+      end_core_reset();
+      sink_mode = READY_HIGH;
+      repeat (20) begin
+        @(negedge clk);
+        check(!out_valid && {out_eof, out_eol, out_sof} == 3'b000, "an output port high after the core reset with a flagged pixel waiting");
+      end
+      output_checks_off = 0;
+      expect_register(CONTROL, 0, "after a core reset with a flagged pixel waiting");
+    end
   endtask
 
   task automatic run_reset_ring();
