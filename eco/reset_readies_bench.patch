diff -ruN a/tb/moberly_rmc_tb.sv b/tb/moberly_rmc_tb.sv
--- a/tb/moberly_rmc_tb.sv
+++ b/tb/moberly_rmc_tb.sv
@@ -142,6 +142,28 @@
     bit          cfg_busy;
     bit          cfg_busy_write;
 
+    // RESET ENTRY
+    typedef enum int {
+        PORT_BIN,
+        PORT_INIT,
+        PORT_SCALE
+    } port_t;
+
+    longint      offered_items;         // serial number of the item on offer
+    bit          entry_active;
+    int          entry_percent;         // pin fall, percent of the clk period after an edge
+    longint      entry_pin_edge;        // last clk edge before the pin fell
+    longint      entry_closed_edge;     // first edge that may take nothing
+    longint      entry_release_edge;    // last clk edge before the pin rose
+    longint      entry_open_edge;       // edge that takes the held item
+    longint      entry_last[3];         // last transfer before the reset, by port
+    longint      entry_first[3];        // first transfer after it, by port
+    longint      entry_first_ready;     // first edge with the held port's ready seen high
+    longint      entry_held_serial;
+    int          entry_held_port;       // -1 when nothing is on offer at the closed edge
+    int          entry_cleared;         // transfers between the pin and the closed edge
+    int          entry_scales_dropped;  // expected scales still in the block at the closed edge
+
     // SCALE READY PATTERN
     typedef enum int {
         READY_HIGH,
@@ -321,20 +343,27 @@
 
     // Exactly one item is offered at a time, and the next one in the cycle
     // after a transfer, so bin_valid is high every cycle that vectors remain.
+    // A transfer that the block takes inside a reset is reported by
+    // judge_entry_edge() and kept out of the model.
     always @(posedge clk) begin
         bit advance;
+        bit lost;
         advance = 1'b0;
+        judge_entry_edge();
+        lost = in_entry_window();
         if (bin_valid === 1'b1 && seen_bin_ready === 1'b1) begin
-            if (driver_enabled) begin
+            if (driver_enabled && !lost) begin
                 vector_accepted(current_item);
                 last_progress_cycle = cycle;
             end
             advance = 1'b1;
         end
         if (init_valid === 1'b1 && seen_init_ready === 1'b1) begin
-            if (driver_enabled) begin
+            if (driver_enabled && !lost) begin
                 init_accepted(current_item);
                 last_progress_cycle = cycle;
+            end else if (driver_enabled) begin
+                stream.pending_init[current_item.slice]--;
             end
             advance = 1'b1;
         end
@@ -351,6 +380,7 @@
             if (stream.items.size() > 0) begin
                 current_item = stream.items.pop_front();
                 current_valid = 1'b1;
+                offered_items++;
                 offer(current_item);
             end else begin
                 current_valid = 1'b0;
@@ -433,7 +463,7 @@
                 fail($sformatf("scale %0d = 0x%03h changed or withdrew while scale_ready was low",
                                stalled_bucket, stalled_value));
             end
-            if (seen_scale_valid === 1'b1 && scale_ready === 1'b1) begin
+            if (seen_scale_valid === 1'b1 && scale_ready === 1'b1 && !in_entry_window()) begin
                 check_scale();
             end
             scale_was_stalled = (seen_scale_valid === 1'b1 && scale_ready !== 1'b1);
@@ -611,6 +641,180 @@
         end
     endtask
 
+    // RESET ENTRY AT THE PORTS
+    // rst_n falls while a port streams and the driver goes on offering. The
+    // core is in reset from the second clk edge after the pin, so from the
+    // third edge no port may take a transfer until its ready rises after the
+    // clear pass. What the block took before that edge is cleared, so the
+    // model is reset at it. A pin that falls late in the period may take a
+    // third synchronizer edge, which the bench cannot see, so from
+    // LATE_PHASE_PERCENT on the closed edges start one edge later.
+    localparam int LATE_PHASE_PERCENT = 80;
+    localparam int OPEN_AFTER_RELEASE = 134;           // the ready rises at the 133rd edge after rst_n rises
+
+    function automatic bit in_entry_window();
+        return entry_active && cycle >= entry_closed_edge && cycle < entry_open_edge;
+    endfunction
+
+    function automatic string port_name(int port);
+        case (port)
+            PORT_BIN:  return "bin";
+            PORT_INIT: return "init";
+            default:   return "scale";
+        endcase
+    endfunction
+
+    function automatic string entry_edge(longint edge_number);
+        if (edge_number < 0) begin
+            return "none";
+        end
+        if (edge_number < entry_pin_edge) begin
+            return $sformatf("pin - %0d", entry_pin_edge - edge_number);
+        end
+        return $sformatf("pin + %0d", edge_number - entry_pin_edge);
+    endfunction
+
+    // Runs in the driver before it moves on, so the item on offer is the one
+    // that this edge's handshakes refer to.
+    function automatic void judge_entry_edge();
+        bit taken[3];
+        if (!entry_active) begin
+            return;
+        end
+        taken[PORT_BIN] = (bin_valid === 1'b1 && seen_bin_ready === 1'b1);
+        taken[PORT_INIT] = (init_valid === 1'b1 && seen_init_ready === 1'b1);
+        taken[PORT_SCALE] = (seen_scale_valid === 1'b1 && scale_ready === 1'b1);
+
+        // CLOSED EDGE
+        if (cycle == entry_closed_edge) begin
+            entry_scales_dropped = model.expected.size();
+            model.reset_core();
+            entry_held_port = -1;
+            if (current_valid && current_item.kind == ITEM_VECTOR) begin
+                entry_held_port = PORT_BIN;
+            end
+            if (current_valid && current_item.kind == ITEM_INIT) begin
+                entry_held_port = PORT_INIT;
+            end
+            entry_held_serial = offered_items;
+        end
+        if (cycle >= entry_closed_edge && entry_first_ready < 0
+            && ((entry_held_port == PORT_BIN && seen_bin_ready === 1'b1)
+                || (entry_held_port == PORT_INIT && seen_init_ready === 1'b1))) begin
+            entry_first_ready = cycle;
+        end
+
+        // TRANSFERS
+        for (int port = PORT_BIN; port <= PORT_SCALE; port++) begin
+            if (!taken[port]) begin
+                continue;
+            end
+            if (cycle < entry_closed_edge) begin
+                entry_last[port] = cycle;
+                if (port != PORT_SCALE) begin
+                    entry_cleared++;
+                end
+            end else if (cycle < entry_open_edge) begin
+                fail($sformatf("reset entry, rst_n at %0d%%: %s port took a transfer at %s (edge %0d) inside the reset",
+                               entry_percent, port_name(port), entry_edge(cycle), cycle));
+            end else if (entry_first[port] < 0) begin
+                entry_first[port] = cycle;
+                if (port == entry_held_port && offered_items != entry_held_serial) begin
+                    fail($sformatf("reset entry, rst_n at %0d%%: %s port took another item at %s, not the one held",
+                                   entry_percent, port_name(port), entry_edge(cycle)));
+                end else if (port == entry_held_port && cycle != entry_first_ready) begin
+                    fail($sformatf("reset entry, rst_n at %0d%%: held %s item taken at %s, its ready seen at %s",
+                                   entry_percent, port_name(port), entry_edge(cycle), entry_edge(entry_first_ready)));
+                end
+            end
+        end
+
+        // HELD ITEM
+        if (cycle == entry_open_edge && entry_held_port >= 0 && !taken[entry_held_port]) begin
+            fail($sformatf("reset entry, rst_n at %0d%%: held %s item not taken at %s (release + %0d)", entry_percent,
+                           port_name(entry_held_port), entry_edge(cycle), OPEN_AFTER_RELEASE));
+        end
+    endfunction
+
+    // rst_n falls percent of a period after a clk edge and rises a third of a
+    // period after an edge, once the shortest legal pulse has passed.
+    task automatic pulse_core_reset_at(int percent);
+        @(posedge clk);
+        #(clk_period_ns * percent / 100.0);
+        rst_n = 1'b0;
+        core_reset_count++;
+        entry_active = 1'b1;
+        entry_percent = percent;
+        entry_pin_edge = cycle - 1;
+        entry_closed_edge = entry_pin_edge + 3;
+        if (percent >= LATE_PHASE_PERCENT) begin
+            entry_closed_edge++;
+        end
+        entry_open_edge = RUN_CYCLE_LIMIT * 2;
+        for (int port = PORT_BIN; port <= PORT_SCALE; port++) begin
+            entry_last[port] = -1;
+            entry_first[port] = -1;
+        end
+        entry_first_ready = -1;
+        entry_held_port = -1;
+        entry_cleared = 0;
+        entry_scales_dropped = 0;
+        core_quiet_from = cycle + SETTLE_EDGES;
+        core_quiet_until = RUN_CYCLE_LIMIT * 2;
+
+        #(core_reset_ns);
+        between_edges();
+        rst_n = 1'b1;
+        entry_release_edge = cycle - 1;
+        entry_open_edge = entry_release_edge + OPEN_AFTER_RELEASE;
+        core_quiet_until = cycle + READY_LOW_AFTER_RELEASE;
+    endtask
+
+    // The port under test must have taken a transfer after the pin fell, or
+    // the case has not streamed into the reset.
+    task automatic end_entry_case(int port);
+        if (entry_last[port] < entry_pin_edge + 1) begin
+            fail($sformatf("bench stimulus: reset entry, rst_n at %0d%%: %s port last took a transfer at %s",
+                           entry_percent, port_name(port), entry_edge(entry_last[port])));
+        end
+        if (entry_held_port >= 0 && entry_first[entry_held_port] < 0) begin
+            fail($sformatf("reset entry, rst_n at %0d%%: held %s item never taken", entry_percent,
+                           port_name(entry_held_port)));
+        end
+        $display("reset entry %s at %0d%%: pin after edge %0d, closed from %s, rst_n rises after %s",
+                 port_name(port), entry_percent, entry_pin_edge, entry_edge(entry_closed_edge),
+                 entry_edge(entry_release_edge));
+        for (int other = PORT_BIN; other <= PORT_SCALE; other++) begin
+            string held;
+            held = "";
+            if (other == entry_held_port) begin
+                held = $sformatf(", held item, ready seen at %s", entry_edge(entry_first_ready));
+            end
+            $display("    %s: last %s, first %s%s", port_name(other), entry_edge(entry_last[other]),
+                     entry_edge(entry_first[other]), held);
+        end
+        $display("    %0d transfers after the pin cleared, %0d expected scales dropped", entry_cleared,
+                 entry_scales_dropped);
+        entry_active = 1'b0;
+    endtask
+
+    // Bypass bins that each end an element, in CUs of eight bins on one
+    // bucket, so that the vectors stream without a queue stall.
+    function automatic void push_bypass_stream(int vectors);
+        for (int lane = 0; lane < LANES; lane++) begin
+            for (int unit = 0; unit < vectors / 8; unit++) begin
+                int bucket;
+                bucket = random.below(BUCKETS);
+                for (int index = 0; index < 8; index++) begin
+                    int estimate;
+                    estimate = random.between(64, 4000);
+                    stream.push_bypass_element(lane, bucket >> 3, bucket & 7, 1, estimate, index == 7);
+                end
+            end
+        end
+        stream.flush(1'b1);
+    endfunction
+
     // REGISTER PORT
     // A transfer lost to cfg_rst_n returns with acknowledged low. A write
     // enters the model at its acknowledge, unless a core reset came during it.
@@ -752,7 +956,7 @@
 
     // Waits until every item has been taken and every expected scale has
     // left, then lets the staging banks and the accumulate drain.
-    task automatic wait_quiet();
+    task automatic wait_quiet(int drain_cycles = 300);
         int waited;
         waited = 0;
         while ((stream.items.size() > 0 || current_valid || model.expected.size() > 0)
@@ -765,7 +969,7 @@
                            stream.items.size(), model.expected.size()));
             finish_with_verdict();
         end
-        repeat (300) @(posedge clk);
+        repeat (drain_cycles) @(posedge clk);
     endtask
 
     task automatic finish_run();
@@ -1689,6 +1893,7 @@
         int transfer_cycles;
         int filled_bucket;
         longint start_cycle;
+        int phases[4];
 
         // CORE RESET IN MID-TRAFFIC
         // The first picture's refit runs and the second picture streams in.
@@ -1810,6 +2015,55 @@
             race_snapshot_reset(offset);
         end
 
+        // RESET ENTRY AT FOUR PHASES
+        phases = '{10, 17, 50, 90};
+        foreach (phases[index]) begin
+            longint start;
+
+            // vectors back to back, the one on offer held through the reset
+            push_bypass_stream(40);
+            start = vectors_accepted;
+            while (vectors_accepted < start + 12) begin
+                @(posedge clk);
+            end
+            pulse_core_reset_at(phases[index]);
+            wait_quiet(0);
+            end_entry_case(PORT_BIN);
+
+            // init words back to back, then the words that the reset cleared
+            stream.push_init_stream('1, 0);
+            start = inits_accepted;
+            while (inits_accepted < start + 24) begin
+                @(posedge clk);
+            end
+            pulse_core_reset_at(phases[index]);
+            wait_quiet(0);
+            for (int address = 0; address < CONTEXTS / 2; address++) begin
+                if (!model.context_loaded[0][2 * address]) begin
+                    stream.push_random_init(address, '1);
+                end
+            end
+            push_short_picture(20, 3, 4);
+            wait_quiet(0);
+            end_entry_case(PORT_INIT);
+
+            // scales leaving, with the next picture held on offer
+            for (int bucket = 0; bucket < BUCKETS; bucket++) begin
+                int estimate;
+                estimate = random.between(256, 4000);
+                stream.push_bypass_element(bucket % LANES, bucket >> 3, bucket & 7, 1, estimate, 1'b1);
+            end
+            stream.flush(1'b1);
+            push_bypass_stream(16);
+            start = scales_received;
+            while (scales_received < start + 24) begin
+                @(posedge clk);
+            end
+            pulse_core_reset_at(phases[index]);
+            wait_quiet(0);
+            end_entry_case(PORT_SCALE);
+        end
+
         stream.push_init_stream('1, 0);
         push_short_picture(100, 3, 4);
         finish_run();
@@ -3002,6 +3256,8 @@
         ready_long_holds = 1'b0;
         ready_hold_left = 0;
         egress_tracking = 1'b0;
+        offered_items = 0;
+        entry_active = 1'b0;
         request_rise_cycle = 0;
         stall_deposit_request = 1'b0;
         stall_deposit_value = '0;
