diff -ruN a/rtl/moberly_rmc.sv b/rtl/moberly_rmc.sv
--- a/rtl/moberly_rmc.sv
+++ b/rtl/moberly_rmc.sv
@@ -42,26 +42,32 @@
 
     // RESETS
     logic core_reset;
+    logic core_reset_early;
     logic cfg_reset;
     logic cfg_reset_core;
 
-    rmc_reset_sync u_core_reset_sync (
-        .clk        (clk),
-        .reset_n_in (rst_n),
-        .reset      (core_reset)
+    rmc_reset_sync #(
+        .EARLY (1'b1)
+    ) u_core_reset_sync (
+        .clk         (clk),
+        .reset_n_in  (rst_n),
+        .reset       (core_reset),
+        .reset_early (core_reset_early)
     );
 
     rmc_reset_sync u_cfg_reset_sync (
-        .clk        (cfg_clk),
-        .reset_n_in (cfg_rst_n),
-        .reset      (cfg_reset)
+        .clk         (cfg_clk),
+        .reset_n_in  (cfg_rst_n),
+        .reset       (cfg_reset),
+        .reset_early ()
     );
 
     // Core-side copy of the register port reset, for the handshake registers.
     rmc_reset_sync u_cfg_reset_core_sync (
-        .clk        (clk),
-        .reset_n_in (cfg_rst_n),
-        .reset      (cfg_reset_core)
+        .clk         (clk),
+        .reset_n_in  (cfg_rst_n),
+        .reset       (cfg_reset_core),
+        .reset_early ()
     );
 
     // LANES TO SHARED STRIP
@@ -98,6 +104,7 @@
     ) u_ingress (
         .clk             (clk),
         .core_reset      (core_reset),
+        .core_reset_early (core_reset_early),
         .scan_en         (scan_en),
         .stall           (stall_ingress),
         .stall_next      (stall_next),
@@ -266,6 +273,7 @@
     ) u_egress (
         .clk               (clk),
         .core_reset        (core_reset),
+        .core_reset_early  (core_reset_early),
         .scale_push        (scale_push),
         .scale_push_bucket (scale_push_bucket),
         .scale_push_value  (scale_push_value),
diff -ruN a/rtl/rmc_egress.sv b/rtl/rmc_egress.sv
--- a/rtl/rmc_egress.sv
+++ b/rtl/rmc_egress.sv
@@ -4,6 +4,7 @@
 ) (
     input  logic                           clk,
     input  logic                           core_reset,
+    input  logic                           core_reset_early,
 
     // REFIT
     input  logic                           scale_push,
@@ -89,13 +90,21 @@
     end
 
     // PORT REGISTERS
+    // scale_valid also clears one edge ahead of the core reset, so that no
+    // scale leaves at the edge at which the FIFO clears.
     always_ff @(posedge clk) begin
-        if (core_reset) begin
+        if (core_reset || core_reset_early) begin
             scale_valid <= 1'b0;
+        end else if (port_moves) begin
+            scale_valid <= next_valid;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
             scale_bucket <= '0;
             scale_value <= '0;
         end else if (port_moves) begin
-            scale_valid <= next_valid;
             if (next_valid) begin
                 scale_bucket <= next_scale[18:12];
                 scale_value <= next_scale[11:0];
diff -ruN a/rtl/rmc_ingress.sv b/rtl/rmc_ingress.sv
--- a/rtl/rmc_ingress.sv
+++ b/rtl/rmc_ingress.sv
@@ -4,6 +4,7 @@
 ) (
     input  logic                  clk,
     input  logic                  core_reset,
+    input  logic                  core_reset_early,
     input  logic                  scan_en,
     input  logic                  stall,          // ingress stall copy
     input  logic                  stall_next,     // value the stall copies load next
@@ -148,8 +149,10 @@
     assign bin_ready_next = clear_done & ~stall_next & ~init_valid & ~marker_ahead;
     assign init_ready_next = clear_done & ~stall_next & init_valid & pipe_empty_next;
 
+    // The readies also clear one edge ahead of the core reset, so that no
+    // transfer is taken at the edge at which the registers behind them clear.
     always_ff @(posedge clk) begin
-        if (core_reset) begin
+        if (core_reset || core_reset_early) begin
             bin_ready <= 1'b0;
             init_ready <= 1'b0;
         end else begin
diff -ruN a/rtl/rmc_reset_sync.sv b/rtl/rmc_reset_sync.sv
--- a/rtl/rmc_reset_sync.sv
+++ b/rtl/rmc_reset_sync.sv
@@ -1,18 +1,44 @@
 // Reset synchronizer that takes both assertion and release into the local clock.
-module rmc_reset_sync (
+module rmc_reset_sync #(
+    parameter bit EARLY = 1'b0    // reset_early from a falling-edge second stage
+) (
     input  logic clk,
     input  logic reset_n_in,
-    output logic reset
+    output logic reset,
+    output logic reset_early      // half a cycle ahead of reset
 );
 
-    // No ASAP7 scan flop has an asynchronous reset, so the raw reset is only
+    // No ASAP7 scan flop has an asynchronous one, so the raw reset is only
     // sampled here and the rest of the domain sees a synchronous one.
     logic first_stage;
     logic second_stage;
 
     always_ff @(posedge clk) begin
         first_stage <= ~reset_n_in;
-        second_stage <= first_stage;
+    end
+
+    // The second stage samples on the falling edge when an early copy is
+    // wanted. Its output then settles half a cycle before the rising edge at
+    // which reset follows it, so registers can clear from it one edge ahead
+    // of the domain, while the first flop still feeds this flop alone.
+    if (EARLY) begin : g_early
+        logic middle_stage;
+
+        always_ff @(negedge clk) begin
+            middle_stage <= first_stage;
+        end
+
+        always_ff @(posedge clk) begin
+            second_stage <= middle_stage;
+        end
+
+        assign reset_early = middle_stage;
+    end else begin : g_plain
+        always_ff @(posedge clk) begin
+            second_stage <= first_stage;
+        end
+
+        assign reset_early = second_stage;
     end
 
     assign reset = second_stage;
