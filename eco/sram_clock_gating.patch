diff -ruN a/rtl/moberly_rmc.sv b/rtl/moberly_rmc.sv
--- a/rtl/moberly_rmc.sv
+++ b/rtl/moberly_rmc.sv
@@ -215,6 +215,7 @@
     rmc_accumulate u_accumulate (
         .clk                (clk),
         .core_reset         (core_reset),
+        .scan_en            (scan_en),
         .merge_valid        (merge_valid),
         .merge_bucket       (merge_bucket),
         .merge_estimate     (merge_estimate),
diff -ruN a/rtl/rmc_accumulate.sv b/rtl/rmc_accumulate.sv
--- a/rtl/rmc_accumulate.sv
+++ b/rtl/rmc_accumulate.sv
@@ -2,6 +2,7 @@
 module rmc_accumulate (
     input  logic        clk,
     input  logic        core_reset,
+    input  logic        scan_en,           // opens the sums memory's clock gates in shift
 
     // OBSERVATIONS
     input  logic        merge_valid,
@@ -225,6 +226,7 @@
     // SUMS MEMORY
     rmc_ram_128x64 u_sums (
         .clk           (clk),
+        .test_enable   (scan_en),
         .read_enable   (read_enable),
         .read_address  (read_address),
         .read_data     (memory_read_data),
diff -ruN a/rtl/rmc_lane.sv b/rtl/rmc_lane.sv
--- a/rtl/rmc_lane.sv
+++ b/rtl/rmc_lane.sv
@@ -152,6 +152,7 @@
 
     rmc_ram_128x64 u_ram_low (
         .clk           (clk),
+        .test_enable   (scan_en),
         .read_enable   (read_enable_low),
         .read_address  (l1_context[7:1]),
         .read_data     (read_data_low),
@@ -162,6 +163,7 @@
 
     rmc_ram_128x64 u_ram_high (
         .clk           (clk),
+        .test_enable   (scan_en),
         .read_enable   (read_enable_high),
         .read_address  (l1_context[7:1]),
         .read_data     (read_data_high),
diff -ruN a/rtl/rmc_ram_128x64.sv b/rtl/rmc_ram_128x64.sv
--- a/rtl/rmc_ram_128x64.sv
+++ b/rtl/rmc_ram_128x64.sv
@@ -1,6 +1,7 @@
 // Wrapper of the 128 x 64 one-read one-write register-file macro.
 module rmc_ram_128x64 (
     input  logic        clk,
+    input  logic        test_enable,       // scan shift: both clocks run
     input  logic        read_enable,
     input  logic [6:0]  read_address,
     output logic [63:0] read_data,
@@ -9,10 +10,23 @@
     input  logic [63:0] write_data
 );
 
-    // Both ports share one clock pin net so that the tree reaches the macro once.
+    // Each port's clock runs only in the cycles that its enable is high, since
+    // the macro draws its clock pin energy on every edge whatever the enables.
+    logic read_clk;
+    logic write_clk;
+
+    rmc_ram_clock_gates u_clock_gates (
+        .clk          (clk),
+        .read_enable  (read_enable),
+        .write_enable (write_enable),
+        .test_enable  (test_enable),
+        .read_clk     (read_clk),
+        .write_clk    (write_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
-        .wclk      (clk),
+        .rclk      (read_clk),
+        .wclk      (write_clk),
         .ren_in    (read_enable),
         .raddr_in  (read_address),
         .rdata_out (read_data),
diff -ruN a/rtl/rmc_ram_clock_gates.sv b/rtl/rmc_ram_clock_gates.sv
--- /dev/null
+++ b/rtl/rmc_ram_clock_gates.sv
@@ -0,0 +1,25 @@
+// Read and write clock gates of one register-file macro.
+module rmc_ram_clock_gates (
+    input  logic clk,
+    input  logic read_enable,
+    input  logic write_enable,
+    input  logic test_enable,
+    output logic read_clk,
+    output logic write_clk
+);
+
+    rmc_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_enable),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
+    rmc_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (write_enable),
+        .test_enable (test_enable),
+        .gated_clk   (write_clk)
+    );
+
+endmodule
