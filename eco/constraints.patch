diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc	2026-12-22 05:57:40.360895544 +0000
+++ b/constraints/func.sdc	2026-12-22 05:57:43.401213453 +0000
@@ -50,6 +50,9 @@
 # asynchronous inputs
 # rst_n and the loss flags assert resets asynchronously and are synchronized at every
 # receiving domain. The bound is one link period, the shortest in the block.
+# The loss flags also set the loss capture flops on the pixel clock. A flag's release may
+# fall inside those flops' recovery or removal window, and the loss synchronizer behind them
+# resolves a capture that goes metastable.
 set_max_delay -ignore_clock_latency 12.345 -from [get_ports {rst_n link_a_lock_lost link_b_lock_lost}]
 # The same inputs have no hold relation with any clock.
 set_false_path -hold -from [get_ports {rst_n link_a_lock_lost link_b_lock_lost}]
