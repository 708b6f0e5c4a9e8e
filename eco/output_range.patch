diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -18,6 +18,7 @@
   output logic [2:0]  poly_set_h,
   output logic [2:0]  poly_set_v,
   output logic [24:0] flat_threshold,
+  output logic        limited,
   output logic        commit_pending,
   output logic        abort,
   output logic        input_stop,
@@ -66,6 +67,7 @@
   logic [2:0]  pending_poly_set_h;
   logic [2:0]  pending_poly_set_v;
   logic [24:0] pending_flat_threshold;
+  logic        pending_limited;
 
   logic        value_error;
   logic        sof_error_sticky;
@@ -150,7 +152,7 @@
       12'h001, 12'h002: legal = data[16:0] >= 17'h04000 && data[16:0] <= 17'h10000;
       12'h003, 12'h004: legal = data[12:0] >= 13'd8 && data[12:0] <= 13'd4096;
       12'h005, 12'h006: legal = data[12:0] != 13'd0;
-      12'h007, 12'h008: legal = 1'b1;
+      12'h007, 12'h008, 12'h009: legal = 1'b1;
       default: writable = 1'b0;
     endcase
   end
@@ -188,6 +190,7 @@
       pending_poly_set_h <= 3'd0;
       pending_poly_set_v <= 3'd0;
       pending_flat_threshold <= 25'd0;
+      pending_limited <= 1'b0;
     end else if (execute && write_register && writable && legal) begin
       case (address)
         12'h000: begin
@@ -205,6 +208,7 @@
           pending_poly_set_v <= data[6:4];
         end
         12'h008: pending_flat_threshold <= data[24:0];
+        12'h009: pending_limited <= data[0];
         default: ;
       endcase
     end
@@ -224,6 +228,7 @@
       poly_set_h <= 3'd0;
       poly_set_v <= 3'd0;
       flat_threshold <= 25'd0;
+      limited <= 1'b0;
     end else if (commit_now) begin
       step_h <= pending_step_h;
       step_v <= pending_step_v;
@@ -234,6 +239,7 @@
       poly_set_h <= pending_poly_set_h;
       poly_set_v <= pending_poly_set_v;
       flat_threshold <= pending_flat_threshold;
+      limited <= pending_limited;
     end
   end
 
@@ -316,6 +322,7 @@
       12'h006: register_value = {51'd0, pending_out_height};
       12'h007: register_value = {57'd0, pending_poly_set_v, 1'b0, pending_poly_set_h};
       12'h008: register_value = {39'd0, pending_flat_threshold};
+      12'h009: register_value = {63'd0, pending_limited};
       12'h011: register_value = {47'd0, step_h};
       12'h012: register_value = {47'd0, step_v};
       12'h013: register_value = {51'd0, in_width};
@@ -324,6 +331,7 @@
       12'h016: register_value = {51'd0, out_height};
       12'h017: register_value = {57'd0, poly_set_v, 1'b0, poly_set_h};
       12'h018: register_value = {39'd0, flat_threshold};
+      12'h019: register_value = {63'd0, limited};
       12'h020: register_value = {57'd0, status};
       12'h021: register_value = bist_status;
       default: register_value = 64'd0;
diff -ruN a/rtl/luma_upscaler.sv b/rtl/luma_upscaler.sv
--- a/rtl/luma_upscaler.sv
+++ b/rtl/luma_upscaler.sv
@@ -52,6 +52,7 @@
   logic [2:0]   poly_set_h;
   logic [2:0]   poly_set_v;
   logic [24:0]  flat_threshold;
+  logic         limited;
   logic         commit_pending;
   logic         abort;
   logic         input_stop;
@@ -161,6 +162,7 @@
     .poly_set_h     (poly_set_h),
     .poly_set_v     (poly_set_v),
     .flat_threshold (flat_threshold),
+    .limited        (limited),
     .commit_pending (commit_pending),
     .abort          (abort),
     .input_stop     (input_stop),
@@ -263,6 +265,7 @@
     .poly_set_h      (poly_set_h),
     .poly_set_v      (poly_set_v),
     .flat_threshold  (flat_threshold),
+    .limited         (limited),
     .abort           (abort),
     .pipeline_busy   (pipeline_busy),
     .table_write     (table_write),
diff -ruN a/rtl/output_port.sv b/rtl/output_port.sv
--- a/rtl/output_port.sv
+++ b/rtl/output_port.sv
@@ -6,6 +6,7 @@
   input  logic       blend_valid,
   input  logic [9:0] pixel,
   input  logic [2:0] flags,
+  input  logic       limited,
   output logic       advance,
   output logic       advance_next,
   output logic       out_valid,
@@ -42,8 +43,21 @@
     end
   end
 
+  // limited video range
+  logic [9:0] ranged_pixel;
+
+  always_comb begin
+    ranged_pixel = pixel;
+    if (limited && pixel < 10'd64) begin
+      ranged_pixel = 10'd64;
+    end
+    if (limited && pixel > 10'd940) begin
+      ranged_pixel = 10'd940;
+    end
+  end
+
   always_ff @(posedge stage_clock) begin
-    stage_word <= {flags, pixel};
+    stage_word <= {flags, ranged_pixel};
   end
 
   // output buffer, entry zero drives the port
diff -ruN a/rtl/picture_filter.sv b/rtl/picture_filter.sv
--- a/rtl/picture_filter.sv
+++ b/rtl/picture_filter.sv
@@ -17,6 +17,7 @@
   input  logic [2:0]   poly_set_h,
   input  logic [2:0]   poly_set_v,
   input  logic [24:0]  flat_threshold,
+  input  logic         limited,
   input  logic         abort,
   output logic         pipeline_busy,
   input  logic         table_write,
@@ -266,6 +267,7 @@
     .blend_valid  (blend_valid),
     .pixel        (blend_pixel),
     .flags        (blend_flags),
+    .limited      (limited),
     .advance      (advance),
     .advance_next (advance_next),
     .out_valid    (out_valid),
