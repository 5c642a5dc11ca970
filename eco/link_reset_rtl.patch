--- a/rtl/ivh_link.sv
+++ b/rtl/ivh_link.sv
@@ -97,7 +97,7 @@
   // RESETS
   logic lclk_rst_n;          // lrst_n released in lclk
   logic lclk_frst_n;         // frst_n released in lclk
-  logic fclk_lrst_n;         // lrst_n released in fclk
+  logic fclk_lrst_n;         // lclk side's release, seen in fclk
   logic lclk_side_rst_n;     // lclk side of the FIFOs, emptied by either reset
   logic fclk_fifo_rst_n;     // fclk side of the FIFOs
   logic in_reset;            // lclk side in reset, seen in fclk
@@ -118,9 +118,11 @@
     .port_enable ()
   );
 
+  // The fclk side leaves reset only after the lclk side has, because lclk may be stopped
+  // across either reset and the lclk side empties only on its own edges.
   ivh_reset_sync u_fclk_lclk_reset (
     .clk        (fclk),
-    .rst_n      (lrst_n),
+    .rst_n      (lclk_side_rst_n),
     .test_mode  (test_mode),
     .rst_sync_n (fclk_lrst_n),
     .port_enable ()
