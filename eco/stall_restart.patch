diff -ruN a/rtl/moberly_rmc.sv b/rtl/moberly_rmc.sv
--- a/rtl/moberly_rmc.sv
+++ b/rtl/moberly_rmc.sv
@@ -77,7 +77,7 @@
     logic [31:0]           stall_count_queue;
     logic [31:0]           stall_count_refit;
     logic [31:0]           stall_count_egress;
-    logic [2:0]            stall_count_clear;
+    logic [2:0]            stall_count_restart;
 
     // INGRESS, LANES AND STALL
     logic                  stall_next;
@@ -156,7 +156,7 @@
         .stall_next         (stall_next),
         .lane_idle          (lane_idle),
         .lanes_drained      (lanes_drained),
-        .stall_count_clear  (stall_count_clear),
+        .stall_count_restart (stall_count_restart),
         .stall_count_queue  (stall_count_queue),
         .stall_count_refit  (stall_count_refit),
         .stall_count_egress (stall_count_egress)
@@ -296,7 +296,7 @@
         .stall_count_queue  (stall_count_queue),
         .stall_count_refit  (stall_count_refit),
         .stall_count_egress (stall_count_egress),
-        .stall_count_clear  (stall_count_clear),
+        .stall_count_restart (stall_count_restart),
         .snapshot_request   (snapshot_request),
         .snapshot_bucket    (snapshot_bucket),
         .snapshot_done      (snapshot_done),
diff -ruN a/rtl/rmc_config.sv b/rtl/rmc_config.sv
--- a/rtl/rmc_config.sv
+++ b/rtl/rmc_config.sv
@@ -24,7 +24,7 @@
     input  logic [31:0] stall_count_queue,
     input  logic [31:0] stall_count_refit,
     input  logic [31:0] stall_count_egress,
-    output logic [2:0]  stall_count_clear,
+    output logic [2:0]  stall_count_restart,
 
     // SUMS SNAPSHOT
     output logic        snapshot_request,
@@ -208,18 +208,13 @@
             setting_clamp_low <= 12'h100;
             setting_clamp_high <= 12'hFFF;
             snapshot_bucket <= '0;
-            stall_count_clear <= '0;
         end else begin
-            stall_count_clear <= '0;
             if (take_write) begin
                 case (held_address)
                     ADDRESS_FLOOR:        setting_floor <= held_wdata;
                     ADDRESS_DECAY:        setting_decay <= held_wdata[4:0];
                     ADDRESS_CLAMP_LOW:    setting_clamp_low <= held_wdata[11:0];
                     ADDRESS_CLAMP_HIGH:   setting_clamp_high <= held_wdata[11:0];
-                    ADDRESS_STALL_QUEUE:  stall_count_clear[0] <= 1'b1;
-                    ADDRESS_STALL_REFIT:  stall_count_clear[1] <= 1'b1;
-                    ADDRESS_STALL_EGRESS: stall_count_clear[2] <= 1'b1;
                     ADDRESS_SUM_INDEX:    snapshot_bucket <= held_wdata[6:0];
                     default:              ;
                 endcase
@@ -227,6 +222,13 @@
         end
     end
 
+    // STALL COUNTER RESTART
+    // A read or a write of a counter restarts it at the edge that takes the
+    // transfer, so the counts of successive reads add up.
+    assign stall_count_restart[0] = take && held_address == ADDRESS_STALL_QUEUE;
+    assign stall_count_restart[1] = take && held_address == ADDRESS_STALL_REFIT;
+    assign stall_count_restart[2] = take && held_address == ADDRESS_STALL_EGRESS;
+
     // SUMS SNAPSHOT
     // A SUM_INDEX write is acknowledged only once its snapshot is taken. Either
     // reset drops a waiting snapshot: after a core reset the transfer is taken
diff -ruN a/rtl/rmc_stall.sv b/rtl/rmc_stall.sv
--- a/rtl/rmc_stall.sv
+++ b/rtl/rmc_stall.sv
@@ -22,7 +22,7 @@
     output logic              lanes_drained,
 
     // COUNTERS
-    input  logic [2:0]        stall_count_clear,
+    input  logic [2:0]        stall_count_restart,
     output logic [31:0]       stall_count_queue,
     output logic [31:0]       stall_count_refit,
     output logic [31:0]       stall_count_egress
@@ -97,7 +97,8 @@
     end
 
     // COUNTERS
-    // A write of the register clears its counter, and the clear wins over a count.
+    // A transfer of the register restarts its counter with the cause of the
+    // cycle, which wins over a count.
     logic [2:0]  cause;
     logic [31:0] count [3];
 
@@ -105,8 +106,10 @@
 
     for (genvar index = 0; index < 3; index++) begin : g_counter
         always_ff @(posedge clk) begin
-            if (core_reset | stall_count_clear[index]) begin
+            if (core_reset) begin
                 count[index] <= '0;
+            end else if (stall_count_restart[index]) begin
+                count[index] <= {31'd0, cause[index]};
             end else if (cause[index] & ~(&count[index])) begin
                 count[index] <= count[index] + 32'd1;
             end
