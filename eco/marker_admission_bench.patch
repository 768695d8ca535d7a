diff -ruN a/tb/moberly_rmc_tb.sv b/tb/moberly_rmc_tb.sv
--- a/tb/moberly_rmc_tb.sv
+++ b/tb/moberly_rmc_tb.sv
@@ -13,6 +13,8 @@
     localparam int CLEAR_CYCLES = 128;
     localparam int READY_LOW_AFTER_RELEASE = 2 + CLEAR_CYCLES;
     localparam int LAST_SCALE_LIMIT = 1200;
+    localparam int MARKER_BURST = 12;                  // markers alone after the traffic picture
+    localparam int MARKER_BURST_FULL = 8;              // markers from the full-bank picture on
     localparam int CFG_TIMEOUT = 2000;                 // cfg_clk cycles for one handshake phase
     localparam real CFG_DRIVE_NS = 1.0;                // register port inputs change after the edge
     localparam int PROGRESS_TIMEOUT = 20000;           // clk cycles without any transfer
@@ -106,6 +108,13 @@
     longint      marker_cycle[int];
     longint      marker_ready_low[int];
     int          picture_received[int];
+    longint      picture_latency[int];  // marker to last scale, scale_ready high
+    bit          admission_check_enabled;
+    int          admission_picture;     // newest marker with no vector after it yet
+    longint      admission_vector[int]; // first vector taken after the marker
+    longint      admission_last_scale[int];
+    longint      admission_margin;      // edges from a last scale to the next vector
+    int          admission_pictures;
 
     // DRIVER
     item_t       current_item;
@@ -280,6 +289,11 @@
             first_vector_cycle = cycle;
         end
         last_vector_cycle = cycle;
+        if (admission_picture >= 0) begin
+            admission_vector[admission_picture] = cycle;
+            check_admission(admission_picture);
+            admission_picture = -1;
+        end
         if (item.picture_end) begin
             if (cfg_busy && cfg_busy_write && cfg_addr <= ADDR_CLAMP_HIGH) begin
                 fail("bench stimulus: a marker was transferred during a write of a refit register");
@@ -288,6 +302,9 @@
             marker_cycle[picture] = cycle;
             marker_ready_low[picture] = ready_low_cycles;
             picture_received[picture] = 0;
+            if (admission_check_enabled && model.picture_scales[picture] > 0) begin
+                admission_picture = picture;
+            end
         end
     endfunction
 
@@ -446,6 +463,9 @@
         if (picture_received[wanted.picture] == model.picture_scales[wanted.picture]) begin
             latency = cycle - marker_cycle[wanted.picture];
             if (ready_low_cycles == marker_ready_low[wanted.picture]) begin
+                picture_latency[wanted.picture] = latency;
+                admission_last_scale[wanted.picture] = cycle;
+                check_admission(wanted.picture);
                 if (latency > last_scale_latency_max) begin
                     last_scale_latency_max = latency;
                 end
@@ -457,6 +477,29 @@
         end
     endfunction
 
+    // MARKER ADMISSION
+    // From release 2.2 no vector is taken after a marker until the refit pass
+    // of its picture has ended, which with scale_ready high is after its last
+    // scale. The next vector and the last scale are seen by different
+    // processes, in either order at one edge, so the picture is judged by
+    // whichever of them comes second.
+    function automatic void check_admission(int picture);
+        longint distance;
+        if (!admission_vector.exists(picture) || !admission_last_scale.exists(picture)) begin
+            return;
+        end
+        distance = admission_vector[picture] - admission_last_scale[picture];
+        if (distance <= 0) begin
+            fail($sformatf("picture %0d: vector taken at marker + %0d, last scale at marker + %0d", picture,
+                           admission_vector[picture] - marker_cycle[picture],
+                           admission_last_scale[picture] - marker_cycle[picture]));
+        end
+        if (admission_pictures == 0 || distance < admission_margin) begin
+            admission_margin = distance;
+        end
+        admission_pictures++;
+    endfunction
+
     // RESET AND PORT CHECKS
     logic init_offered;
 
@@ -824,12 +867,28 @@
     endfunction
 
     // TEST: WORKLOAD
+    task automatic report_marker_burst(string name, int first_picture);
+        longint largest;
+        largest = 0;
+        for (int picture = first_picture; picture < model.pictures; picture++) begin
+            if (!picture_latency.exists(picture)) begin
+                fail($sformatf("%s: picture %0d has no marker to last scale figure", name, picture));
+            end else if (picture_latency[picture] > largest) begin
+                largest = picture_latency[picture];
+            end
+        end
+        $display("%s: pictures %0d to %0d, last scale at most %0d cycles after the marker", name, first_picture,
+                 model.pictures - 1, largest);
+    endtask
+
     task automatic test_workload();
         logic [31:0] stall_queue;
         logic [31:0] stall_refit;
         logic [31:0] stall_egress;
         real lane_bins_per_cycle;
+        int first_picture;
 
+        admission_check_enabled = 1'b1;
         stream.scramble_unread = 1'b0;
         for (int picture = 0; picture < 2; picture++) begin
             stream.push_init_stream('1, 0);
@@ -839,7 +898,6 @@
 
         lane_bins_per_cycle = real'(bins_accepted) / (LANES * real'(last_scale_cycle - first_vector_cycle + 1));
         $display("FIGURE lane_bins_per_cycle %0.4f", lane_bins_per_cycle);
-        $display("FIGURE marker_to_last_scale_max %0d", last_scale_latency_max);
         read_register(ADDR_STALL_QUEUE, stall_queue);
         read_register(ADDR_STALL_REFIT, stall_refit);
         read_register(ADDR_STALL_EGRESS, stall_egress);
@@ -849,6 +907,48 @@
         if (stall_egress !== 0) begin
             fail($sformatf("STALL_EGRESS %0d with scale_ready held high", stall_egress));
         end
+
+        // MARKERS AFTER TRAFFIC
+        // The bursts come after the sustained figures and the power window.
+        // Each marker is offered in the cycle after the one before is taken.
+        first_picture = model.pictures;
+        stream.push_workload_picture(600);
+        wait_quiet();
+        for (int marker = 0; marker < MARKER_BURST; marker++) begin
+            stream.push_empty_vector(1'b1);
+        end
+        wait_quiet();
+        report_marker_burst("marker burst after traffic", first_picture);
+
+        // MARKERS AFTER FULL BANKS
+        // One-bin elements fill each lane's three banks faster than the merge
+        // queue drains them. The marker closes the third CU.
+        first_picture = model.pictures;
+        for (int unit = 0; unit < 3; unit++) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+                int block_class;
+                block_class = random.below(8);
+                for (int group = 0; group < 16; group++) begin
+                    int estimate;
+                    estimate = random.between(32, 96);
+                    stream.push_element(lane, group, block_class, 1, estimate, unit < 2 && group == 15);
+                end
+            end
+        end
+        stream.flush(1'b1);
+        for (int marker = 1; marker < MARKER_BURST_FULL; marker++) begin
+            stream.push_empty_vector(1'b1);
+        end
+        wait_quiet();
+        report_marker_burst("marker burst after full banks", first_picture);
+
+        if (admission_pictures == 0) begin
+            fail("marker admission: no picture had a vector after its last scale");
+        end
+        $display("marker admission: %0d pictures, smallest distance from a last scale to the next vector %0d edges",
+                 admission_pictures, admission_margin);
+
+        $display("FIGURE marker_to_last_scale_max %0d", last_scale_latency_max);
         finish_run();
     endtask
 
@@ -2876,6 +2976,10 @@
         last_scale_cycle = 0;
         ready_low_cycles = 0;
         last_scale_latency_max = 0;
+        admission_check_enabled = 1'b0;
+        admission_picture = -1;
+        admission_margin = 0;
+        admission_pictures = 0;
         current_valid = 1'b0;
         idle_left = 0;
         driver_enabled = 1'b0;
