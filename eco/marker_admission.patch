diff -ruN a/rtl/rmc_ingress.sv b/rtl/rmc_ingress.sv
--- a/rtl/rmc_ingress.sv
+++ b/rtl/rmc_ingress.sv
@@ -128,7 +128,11 @@
     // Both readies are plain registers. Init mode is init_valid seen at the
     // last edge, and an init word is taken only once no vector is left in L0
     // to L5, because an older vector's write-back would overwrite it.
+    // A marker closes the vector port from its transfer until it has left L6,
+    // and its refit stall holds it from then until the window ends. Otherwise
+    // the markers taken behind it would each wait for every window ahead.
     logic pipe_empty_next;
+    logic marker_ahead;
     logic bin_ready_next;
     logic init_ready_next;
 
@@ -140,7 +144,8 @@
         end
     end
 
-    assign bin_ready_next = clear_done & ~stall_next & ~init_valid;
+    assign marker_ahead = (bin_accept & bin_picture_end) | marker | (|marker_stage);
+    assign bin_ready_next = clear_done & ~stall_next & ~init_valid & ~marker_ahead;
     assign init_ready_next = clear_done & ~stall_next & init_valid & pipe_empty_next;
 
     always_ff @(posedge clk) begin
