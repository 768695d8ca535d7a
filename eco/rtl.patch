diff -ruN a/rtl/moberly_rmc.sv b/rtl/moberly_rmc.sv
--- a/rtl/moberly_rmc.sv
+++ b/rtl/moberly_rmc.sv
@@ -181,6 +181,7 @@
     logic [6:0]                           refit_write_bucket;
     logic [63:0]                          refit_write_data;
     logic [63:0]                          sums_read_data;
+    logic [1:0]                           sums_saturated;
     logic [$clog2(EGRESS_CAPACITY+1)-1:0] egress_free;
     logic                                 scale_push;
     logic [6:0]                           scale_push_bucket;
@@ -228,7 +229,8 @@
         .snapshot_bucket    (snapshot_bucket),
         .snapshot_done      (snapshot_done),
         .sums_read_data     (sums_read_data),
-        .accumulate_empty   (accumulate_empty)
+        .accumulate_empty   (accumulate_empty),
+        .sums_saturated     (sums_saturated)
     );
 
     rmc_refit #(
@@ -297,7 +299,8 @@
         .snapshot_request   (snapshot_request),
         .snapshot_bucket    (snapshot_bucket),
         .snapshot_done      (snapshot_done),
-        .sums_read_data     (sums_read_data)
+        .sums_read_data     (sums_read_data),
+        .sums_saturated     (sums_saturated)
     );
 
     // Scan chains are stitched in the layout.
diff -ruN a/rtl/rmc_accumulate.sv b/rtl/rmc_accumulate.sv
--- a/rtl/rmc_accumulate.sv
+++ b/rtl/rmc_accumulate.sv
@@ -23,7 +23,8 @@
     output logic        snapshot_done,
 
     output logic [63:0] sums_read_data,
-    output logic        accumulate_empty
+    output logic        accumulate_empty,
+    output logic [1:0]  sums_saturated     // A4, {cross, square}
 );
 
     // PIPELINE REGISTERS
@@ -199,6 +200,13 @@
         end
     end
 
+    // A4 SATURATION FLAGS
+    // Registered apart from the sums write data so that the set logic stays
+    // off the A3 adds. Stale operands while a3_valid is low never set a flag.
+    always_ff @(posedge clk) begin
+        sums_saturated <= {a3_valid && cross_total[32], a3_valid && square_total[32]};
+    end
+
     // WRITTEN WORDS
     always_ff @(posedge clk) begin
         if (core_reset) begin
diff -ruN a/rtl/rmc_config.sv b/rtl/rmc_config.sv
--- a/rtl/rmc_config.sv
+++ b/rtl/rmc_config.sv
@@ -30,7 +30,10 @@
     output logic        snapshot_request,
     output logic [6:0]  snapshot_bucket,
     input  logic        snapshot_done,
-    input  logic [63:0] sums_read_data
+    input  logic [63:0] sums_read_data,
+
+    // SATURATION STATUS
+    input  logic [1:0]  sums_saturated
 );
 
     localparam logic [3:0] ADDRESS_FLOOR = 4'd0;
@@ -43,6 +46,7 @@
     localparam logic [3:0] ADDRESS_SUM_INDEX = 4'd7;
     localparam logic [3:0] ADDRESS_SUM_SQUARE = 4'd8;
     localparam logic [3:0] ADDRESS_SUM_CROSS = 4'd9;
+    localparam logic [3:0] ADDRESS_SATURATION = 4'd10;
 
     // CFG_CLK SIDE
     typedef enum logic [2:0] {
@@ -167,6 +171,7 @@
     logic [31:0] sum_square;
     logic [31:0] sum_cross;
     logic [31:0] register_value;
+    logic [1:0]  saturation;
 
     always_comb begin
         case (held_address)
@@ -180,6 +185,7 @@
             ADDRESS_SUM_INDEX:    register_value = {25'd0, snapshot_bucket};
             ADDRESS_SUM_SQUARE:   register_value = sum_square;
             ADDRESS_SUM_CROSS:    register_value = sum_cross;
+            ADDRESS_SATURATION:   register_value = {30'd0, saturation};
             default:              register_value = '0;
         endcase
     end
@@ -246,4 +252,19 @@
         end
     end
 
+    // SATURATION STATUS
+    // Write one to clear. A flag that arrives in the cycle of its clear wins,
+    // and only rst_n resets the bits.
+    logic [1:0] saturation_clear;
+
+    assign saturation_clear = take_write && held_address == ADDRESS_SATURATION ? held_wdata[1:0] : 2'b00;
+
+    always_ff @(posedge clk) begin
+        if (core_reset) begin
+            saturation <= '0;
+        end else begin
+            saturation <= sums_saturated | (saturation & ~saturation_clear);
+        end
+    end
+
 endmodule
