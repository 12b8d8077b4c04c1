diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 05:56:34.587203360 +0000
+++ b/design.json	2026-12-22 05:56:34.590890959 +0000
@@ -3,6 +3,7 @@
   "files": [
     "rtl/sync_cell.sv",
     "rtl/reset_sync.sv",
+    "rtl/loss_capture.sv",
     "rtl/clock_mux.sv",
     "rtl/clock_gate.sv",
     "rtl/sram_512x32.sv",
diff -ruN a/rtl/dprx.sv b/rtl/dprx.sv
--- a/rtl/dprx.sv	2026-12-22 05:56:34.586554307 +0000
+++ b/rtl/dprx.sv	2026-12-22 05:56:34.590006542 +0000
@@ -94,6 +94,8 @@
   // pixel domain
   logic        lost_a;
   logic        lost_b;
+  logic        loss_held_a;
+  logic        loss_held_b;
   logic        link_ok_a;
   logic        link_ok_b;
   logic        fifo_empty_a;
@@ -191,9 +193,12 @@
   );
 
   // resets
+  // A link's reset comes from its loss capture alone: every flag that resets
+  // the link domain has set a capture flop that the pixel side samples, and
+  // the reset is held until the pixel side has seen the loss.
   reset_sync u_reset_sync_link_a (
     .clk       (link_a_root_clk),
-    .rst_in_n  (rst_n & ~link_a_lock_lost),
+    .rst_in_n  (rst_n & ~loss_held_a),
     .test_mode (test_mode),
     .rst_out_n (link_a_rst_n)
   );
@@ -208,7 +213,7 @@
 
   reset_sync u_reset_sync_link_b (
     .clk       (link_b_root_clk),
-    .rst_in_n  (rst_n & ~link_b_lock_lost),
+    .rst_in_n  (rst_n & ~loss_held_b),
     .test_mode (test_mode),
     .rst_out_n (link_b_rst_n)
   );
@@ -300,23 +305,42 @@
   end
 
   // crossings into the pixel domain
+  // A loss flag shorter than a pixel clock could fall between the
+  // synchronizer's samples, so each flag is first caught by flops that it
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
--- a/rtl/files.f	2026-12-22 05:56:34.586594248 +0000
+++ b/rtl/files.f	2026-12-22 05:56:34.590091875 +0000
@@ -1,5 +1,6 @@
 rtl/sync_cell.sv
 rtl/reset_sync.sv
+rtl/loss_capture.sv
 rtl/clock_mux.sv
 rtl/clock_gate.sv
 rtl/sram_512x32.sv
diff -ruN a/rtl/loss_capture.sv b/rtl/loss_capture.sv
--- a/rtl/loss_capture.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/loss_capture.sv	2026-12-22 05:56:34.589790529 +0000
@@ -0,0 +1,45 @@
+`default_nettype none
+
+// Holds a loss flag of any width until the pixel side has seen it. The flag
+// sets two flops asynchronously, one on each edge of the pixel clock, and
+// both clear at the first edge of their own at which the loss synchronizer
+// behind them shows the loss and the flag is low. A flag that ends just
+// before one edge can leave that edge's flop clear, because the flop then
+// loads its input before its own output has risen. The other edge is half a
+// clock away, so its flop always keeps the flag.
+module loss_capture (
+  input  logic clk,
+  input  logic lock_lost,
+  input  logic test_mode,
+  input  logic seen,
+  output logic held
+);
+
+  logic set;
+  logic held_rise;
+  logic held_fall;
+
+  // In test mode the flag is gated off and the flops only clear.
+  assign set = lock_lost & ~test_mode;
+
+  always_ff @(posedge clk or posedge set) begin
+    if (set) begin
+      held_rise <= 1'b1;
+    end else if (seen) begin
+      held_rise <= 1'b0;
+    end
+  end
+
+  always_ff @(negedge clk or posedge set) begin
+    if (set) begin
+      held_fall <= 1'b1;
+    end else if (seen) begin
+      held_fall <= 1'b0;
+    end
+  end
+
+  assign held = held_rise | held_fall;
+
+endmodule
+
+`default_nettype wire
