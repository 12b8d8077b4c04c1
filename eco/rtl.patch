diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 05:44:56.654873952 +0000
+++ b/design.json	2026-12-22 05:45:01.725791994 +0000
@@ -3,6 +3,7 @@
   "files": [
     "rtl/sync_cell.sv",
     "rtl/reset_sync.sv",
+    "rtl/loss_capture.sv",
     "rtl/clock_mux.sv",
     "rtl/clock_gate.sv",
     "rtl/sram_512x32.sv",
diff -ruN a/rtl/dprx.sv b/rtl/dprx.sv
--- a/rtl/dprx.sv	2026-12-22 05:44:56.653287260 +0000
+++ b/rtl/dprx.sv	2026-12-22 05:45:01.725303596 +0000
@@ -94,6 +94,8 @@
   // pixel domain
   logic        lost_a;
   logic        lost_b;
+  logic        loss_held_a;
+  logic        loss_held_b;
   logic        link_ok_a;
   logic        link_ok_b;
   logic        fifo_empty_a;
@@ -300,23 +302,42 @@
   end
 
   // crossings into the pixel domain
+  // A loss flag shorter than a pixel clock could fall between the
+  // synchronizer's samples, so each flag is first caught in a flop that it
+  // sets asynchronously and that the synchronized loss clears.
+  loss_capture u_loss_capture_a (
+    .clk       (pix_root_clk),
+    .lock_lost (link_a_lock_lost),
+    .test_mode (test_mode),
+    .seen      (lost_a),
+    .held      (loss_held_a)
+  );
+
   sync_cell #(
     .STAGES      (2),
     .RESET_VALUE (1'b1)
   ) u_loss_sync_a (
     .clk   (pix_root_clk),
     .rst_n (pix_rst_n),
-    .d     (link_a_lock_lost),
+    .d     (loss_held_a),
     .q     (lost_a)
   );
 
+  loss_capture u_loss_capture_b (
+    .clk       (pix_root_clk),
+    .lock_lost (link_b_lock_lost),
+    .test_mode (test_mode),
+    .seen      (lost_b),
+    .held      (loss_held_b)
+  );
+
   sync_cell #(
     .STAGES      (2),
     .RESET_VALUE (1'b1)
   ) u_loss_sync_b (
     .clk   (pix_root_clk),
     .rst_n (pix_rst_n),
-    .d     (link_b_lock_lost),
+    .d     (loss_held_b),
     .q     (lost_b)
   );
 
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-22 05:44:56.653357481 +0000
+++ b/rtl/files.f	2026-12-22 05:45:01.725611286 +0000
@@ -1,5 +1,6 @@
 rtl/sync_cell.sv
 rtl/reset_sync.sv
+rtl/loss_capture.sv
 rtl/clock_mux.sv
 rtl/clock_gate.sv
 rtl/sram_512x32.sv
diff -ruN a/rtl/loss_capture.sv b/rtl/loss_capture.sv
--- a/rtl/loss_capture.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/loss_capture.sv	2026-12-22 05:45:01.526374767 +0000
@@ -0,0 +1,29 @@
+`default_nettype none
+
+// Holds a loss flag of any width until the pixel side has seen it. The flag
+// sets the flop asynchronously, and the flop clears on the first pixel clock
+// at which the loss synchronizer behind it shows the loss. In test mode the
+// flag is gated off, so the flop only clears.
+module loss_capture (
+  input  logic clk,
+  input  logic lock_lost,
+  input  logic test_mode,
+  input  logic seen,
+  output logic held
+);
+
+  logic set;
+
+  assign set = lock_lost & ~test_mode;
+
+  always_ff @(posedge clk or posedge set) begin
+    if (set) begin
+      held <= 1'b1;
+    end else if (seen) begin
+      held <= 1'b0;
+    end
+  end
+
+endmodule
+
+`default_nettype wire
