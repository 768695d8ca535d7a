diff -ruN a/tb/moberly_rmc_tb.sv b/tb/moberly_rmc_tb.sv
--- a/tb/moberly_rmc_tb.sv
+++ b/tb/moberly_rmc_tb.sv
@@ -1512,6 +1512,15 @@
         ready_mode = READY_HIGH;
         wait_quiet();
         push_short_picture(60, 3, 4);
+
+        // STALL COUNTERS OF RELEASE 1.5
+        // Sign-off takes twelve runs at most and every one is in use, so the
+        // counter tests go on in this run after the register tests.
+        ready_mode = READY_HIGH;
+        stall_wait_quiet();
+        stall_check_sums("end of the register tests");
+        test_stall_sums();
+        test_stall_edges();
         finish_run();
     endtask
 
@@ -2109,6 +2118,748 @@
         finish_run();
     endtask
 
+    // STALL COUNTER CHECKS
+    // A transfer to STALL_QUEUE, STALL_REFIT or STALL_EGRESS restarts that
+    // counter at the edge that takes it. The egress cause is the only one seen
+    // at the pins, so the exact cases use STALL_EGRESS.
+    localparam logic [31:0] STALL_DEPOSIT = 32'hFFFF_FFF0;
+    localparam int STALL_EDGE_TRIES = 4;
+    localparam int STALL_LOST_PLACES = 8;
+    localparam int EGRESS_BUCKET = 8 * 10 + 3;
+
+    typedef struct {
+        longint      origin;                           // clk edge count at the cfg_clk edge it was placed on
+        longint      first;                            // first edge that can take it
+        longint      last;                             // last edge that can take it, before cfg_ack is seen
+        logic [31:0] data;
+        bit          acknowledged;
+    } counter_transfer_t;
+
+    bit          egress_tracking;
+    longint      egress_before[longint];               // egress flags set at the edges before each edge
+    longint      egress_flags;
+    bit          egress_pin_last;
+    longint      egress_starts[$];                     // edges at which STALL_EGRESS may have restarted last
+    longint      request_rise_cycle;
+    bit          stall_deposit_enabled;
+    bit          stall_deposit_request;                // answered by tb/stall_deposit.sv in the RTL run
+    logic [31:0] stall_deposit_value;
+
+    // The egress cause is a registered flag, so it is set at the edge after
+    // the pins show a scale waiting with scale_ready low.
+    always @(posedge clk) begin
+        if (egress_tracking) begin
+            egress_before[cycle] = egress_flags;
+            if (egress_pin_last) begin
+                egress_flags++;
+            end
+        end
+        egress_pin_last = (seen_scale_valid === 1'b1 && scale_ready !== 1'b1);
+    end
+
+    always @(posedge cfg_req) begin
+        request_rise_cycle = cycle;
+    end
+
+    function automatic void start_egress_tracking();
+        egress_before.delete();
+        egress_flags = 0;
+        egress_pin_last = 1'b0;
+        egress_tracking = 1'b1;
+        egress_starts.delete();
+        egress_starts.push_back(cycle + 1);
+    endfunction
+
+    // Flags set at the edges from `start` up to the one before `take`.
+    function automatic longint egress_count(longint start, longint take);
+        if (!egress_before.exists(start) || !egress_before.exists(take)) begin
+            fail($sformatf("bench: no egress history for edges %0d to %0d", start, take));
+            return -1;
+        end
+        return egress_before[take] - egress_before[start];
+    endfunction
+
+    function automatic bit egress_all_set(longint first, longint last);
+        return egress_count(first, last + 1) == last + 1 - first;
+    endfunction
+
+    // ONE CALLER OF THE LONG TASKS
+    // The simulator copies a task into every place that calls it, and a bench
+    // with the register handshake copied into each counter case took minutes
+    // to build. These cases therefore hand their transfers, sums checks and
+    // waits for quiet to this one process.
+    typedef enum int {
+        ACTION_TRANSFER,
+        ACTION_CHECK_SUMS,
+        ACTION_WAIT_QUIET
+    } stall_action_t;
+
+    event              action_start;
+    event              action_end;
+    stall_action_t     action;
+    bit                action_write;
+    logic [3:0]        action_address;
+    logic [31:0]       action_data;
+    string             action_when;
+    counter_transfer_t action_transfer;
+
+    initial begin
+        forever begin
+            @(action_start);
+            case (action)
+                ACTION_TRANSFER: begin
+                    @(posedge cfg_clk);
+                    action_transfer.origin = cycle;
+                    cfg_access(action_write, action_address, action_data, action_transfer.data,
+                               action_transfer.acknowledged);
+                    action_transfer.first = request_rise_cycle;
+                    action_transfer.last = cycle - 2;
+                end
+                ACTION_CHECK_SUMS: check_sums(action_when);
+                default: wait_quiet();
+            endcase
+            -> action_end;
+        end
+    end
+
+    task automatic run_action(stall_action_t kind);
+        action = kind;
+        -> action_start;
+        @(action_end);
+    endtask
+
+    task automatic counter_access(bit write, logic [3:0] address, logic [31:0] data,
+                                  output counter_transfer_t transfer);
+        action_write = write;
+        action_address = address;
+        action_data = data;
+        run_action(ACTION_TRANSFER);
+        transfer = action_transfer;
+    endtask
+
+    task automatic counter_read(logic [3:0] address, output counter_transfer_t transfer);
+        counter_access(1'b0, address, '0, transfer);
+    endtask
+
+    task automatic stall_check_sums(string when);
+        action_when = when;
+        run_action(ACTION_CHECK_SUMS);
+    endtask
+
+    task automatic stall_wait_quiet();
+        run_action(ACTION_WAIT_QUIET);
+    endtask
+
+    // EGRESS SCOREBOARD
+    // A read must be explained by a take edge inside its transfer and a
+    // restart edge left by the transfers before it. Where the cause stays
+    // set around a read, its value gives the take edge.
+    function automatic void egress_values(longint first, longint last, ref longint values[$]);
+        values.delete();
+        for (longint take = first; take <= last; take++) begin
+            foreach (egress_starts[index]) begin
+                longint value;
+                bit known;
+                value = egress_count(egress_starts[index], take);
+                known = 1'b0;
+                foreach (values[seen]) begin
+                    known |= (values[seen] == value);
+                end
+                if (!known) begin
+                    values.push_back(value);
+                end
+            end
+        end
+        values.sort();
+    endfunction
+
+    function automatic void egress_read(counter_transfer_t transfer, string what);
+        longint takes[$];
+        longint values[$];
+        for (longint take = transfer.first; take <= transfer.last; take++) begin
+            foreach (egress_starts[index]) begin
+                if (egress_count(egress_starts[index], take) == longint'(transfer.data)) begin
+                    takes.push_back(take);
+                    break;
+                end
+            end
+        end
+        if (takes.size() == 0) begin
+            egress_values(transfer.first, transfer.last, values);
+            if (values.size() == 1) begin
+                fail($sformatf("%s: STALL_EGRESS read %0d, expected %0d", what, transfer.data, values[0]));
+            end else begin
+                fail($sformatf("%s: STALL_EGRESS read %0d, expected one of %0d values from %0d to %0d", what,
+                               transfer.data, values.size(), values[0], values[values.size() - 1]));
+            end
+            takes.push_back(transfer.last);
+        end
+        egress_starts = takes;
+    endfunction
+
+    function automatic void egress_restarted(counter_transfer_t transfer);
+        egress_starts.delete();
+        for (longint take = transfer.first; take <= transfer.last; take++) begin
+            egress_starts.push_back(take);
+        end
+    endfunction
+
+    // The one value a read in [first, last] can return, or -1 where the
+    // cause changes inside the transfer.
+    function automatic longint egress_exact(counter_transfer_t transfer);
+        longint values[$];
+        egress_values(transfer.first, transfer.last, values);
+        return values.size() == 1 ? values[0] : -1;
+    endfunction
+
+    task automatic expect_egress(counter_transfer_t transfer, string what);
+        longint wanted;
+        wanted = egress_exact(transfer);
+        if (wanted < 0) begin
+            fail($sformatf("bench stimulus: %s: the egress cause changed during the read", what));
+        end else if (transfer.data !== wanted) begin
+            fail($sformatf("%s: STALL_EGRESS read %0d, expected %0d", what, transfer.data, wanted));
+        end else begin
+            $display("%s: STALL_EGRESS %0d as expected", what, transfer.data);
+        end
+        egress_read(transfer, what);
+    endtask
+
+    // EGRESS CAUSE
+    // DECAY is 0 in these cases, so a picture of one CU sends one scale. It
+    // waits while scale_ready is low, which sets the cause for as long as wanted.
+    task automatic egress_open(int flags);
+        longint start;
+        int waited;
+        ready_mode = READY_LOW;
+        push_one_bin_cu(0, EGRESS_BUCKET, 1000);
+        stream.flush(1'b1);
+        waited = 0;
+        while (seen_scale_valid !== 1'b1 && waited < QUIET_TIMEOUT) begin
+            @(posedge clk);
+            waited++;
+        end
+        start = egress_flags;
+        while (egress_flags - start < flags && waited < QUIET_TIMEOUT) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (waited >= QUIET_TIMEOUT) begin
+            fail("bench stimulus: no scale waited for the egress cause");
+        end
+    endtask
+
+    task automatic egress_close();
+        between_edges();
+        ready_mode = READY_HIGH;
+        stall_wait_quiet();
+    endtask
+
+    task automatic egress_burst(int flags);
+        egress_open(flags);
+        egress_close();
+    endtask
+
+    // The deposit module answers between two edges, so the counter counts
+    // on from the deposited value at the next edge, whose number is returned.
+    task automatic deposit_egress(output longint deposit_edge);
+        between_edges();
+        stall_deposit_value = STALL_DEPOSIT;
+        stall_deposit_request = 1'b1;
+        @(posedge clk);
+        deposit_edge = cycle;
+        #(clk_period_ns / 3.0);
+        stall_deposit_request = 1'b0;
+    endtask
+
+    // PLACED MIDDLE TRANSFER
+    // Three transfers to STALL_EGRESS while its cause stays set, each placed
+    // one cfg_clk cycle after a cfg_clk edge, then a read with the cause
+    // clear. The two reads give their take edges, and the middle transfer's
+    // follows from the read after it. Placed alike, all three are taken the
+    // same number of edges after their placing edge, unless the drift between
+    // the clocks moves a take by one edge across them, and then the case is
+    // tried again.
+    task automatic placed_middle(bit write, bit saturate, string what, output bit decided);
+        counter_transfer_t first_read;
+        counter_transfer_t middle;
+        counter_transfer_t next_read;
+        counter_transfer_t closing;
+        longint take_first;
+        longint take_middle;
+        longint take_next;
+        longint deposit_edge;
+        longint candidates[$];
+
+        decided = 1'b0;
+        egress_open(20);
+        counter_read(ADDR_STALL_EGRESS, first_read);
+        egress_read(first_read, {what, ", first read"});
+        if (egress_starts.size() != 1) begin
+            fail($sformatf("bench stimulus: %s: the first read fits %0d take edges", what, egress_starts.size()));
+            decided = 1'b1;
+            return;
+        end
+        take_first = egress_starts[0];
+        if (saturate) begin
+            deposit_egress(deposit_edge);
+        end
+        counter_access(write, ADDR_STALL_EGRESS, 32'hFFFF_FFFF, middle);
+        counter_read(ADDR_STALL_EGRESS, next_read);
+        repeat (10) @(posedge clk);
+        egress_close();
+        counter_read(ADDR_STALL_EGRESS, closing);
+        egress_restarted(closing);
+        if (!egress_all_set(first_read.first, next_read.last)) begin
+            fail($sformatf("bench stimulus: %s: the egress cause fell during the transfers", what));
+            decided = 1'b1;
+            return;
+        end
+
+        // TAKE EDGES
+        candidates.delete();
+        for (longint take = next_read.first; take <= next_read.last; take++) begin
+            if (egress_count(take, closing.first) == longint'(closing.data)) begin
+                candidates.push_back(take);
+            end
+        end
+        if (candidates.size() != 1) begin
+            fail($sformatf("%s: the closing read %0d fits %0d take edges of the read before it", what,
+                           closing.data, candidates.size()));
+            decided = 1'b1;
+            return;
+        end
+        take_next = candidates[0];
+        candidates.delete();
+        for (longint take = middle.first; take <= middle.last; take++) begin
+            if (egress_count(take, take_next) == longint'(next_read.data)) begin
+                candidates.push_back(take);
+            end
+        end
+        if (candidates.size() != 1) begin
+            fail($sformatf("%s: the read after it returned %0d, which fits no take edge of the transfer", what,
+                           next_read.data));
+            decided = 1'b1;
+            return;
+        end
+        take_middle = candidates[0];
+
+        if (take_first - first_read.origin != take_next - next_read.origin) begin
+            $display("%s: the reads around it were taken %0d and %0d edges after their placing edge, tried again",
+                     what, take_first - first_read.origin, take_next - next_read.origin);
+            return;
+        end
+        decided = 1'b1;
+        if (take_middle - middle.origin != take_first - first_read.origin) begin
+            fail($sformatf("%s: restarted as if taken %0d edges after its placing edge, the reads around it %0d",
+                           what, take_middle - middle.origin, take_first - first_read.origin));
+        end else begin
+            $display("%s: restarted with the cause at its take edge, %0d edges after its placing edge", what,
+                     take_middle - middle.origin);
+        end
+        if (saturate) begin
+            if (egress_count(deposit_edge, take_middle) < longint'(32'hFFFF_FFFF - STALL_DEPOSIT)) begin
+                fail($sformatf("bench stimulus: %s: too few flags after the deposit", what));
+            end
+            if (middle.data !== 32'hFFFF_FFFF) begin
+                fail($sformatf("%s: STALL_EGRESS read 0x%08h", what, middle.data));
+            end
+        end
+    endtask
+
+    task automatic placed_middle_case(bit write, bit saturate, string what);
+        bit decided;
+        decided = 1'b0;
+        for (int attempt = 0; attempt < STALL_EDGE_TRIES && !decided; attempt++) begin
+            placed_middle(write, saturate, what, decided);
+        end
+        if (!decided) begin
+            fail($sformatf("%s: reads placed alike never agreed on the take edge in %0d tries", what,
+                           STALL_EDGE_TRIES));
+        end
+    endtask
+
+    // STALL TRAFFIC
+    // One-bin CUs in every lane keep the merge queue full, their marker
+    // starts a refit, and a second picture waits behind it.
+    function automatic void push_stall_traffic(int cus_per_lane);
+        for (int lane = 0; lane < LANES; lane++) begin
+            for (int index = 0; index < cus_per_lane; index++) begin
+                push_random_one_bin_cu(lane, 32, 4000);
+            end
+        end
+        stream.flush(1'b1);
+        push_short_picture(60, 3, 4);
+    endfunction
+
+    // TEST: STALL SUMS
+    // The same traffic twice from a core reset, with a fixed ready pattern:
+    // first with one read of each counter at the end, then with reads all
+    // through it. The reads of the second pass must add up to the first's.
+    task automatic stall_pass(bit sample, output longint totals[3], output int split_reads[3]);
+        counter_transfer_t transfer;
+        bit traffic_done;
+        int which;
+
+        between_edges();
+        random = new(seed + 4000);
+        noise = new(seed + 5000);
+        ready_random = new(seed + 6000);
+        ready_mode = READY_HIGH;
+        pulse_core_reset(core_reset_ns);
+        stream = new(random);
+        stream.push_init_stream('1, 0);
+        push_stall_traffic(250);
+        push_stall_traffic(150);
+        ready_mode = READY_RANDOM;
+        ready_percent = 30;
+        ready_long_holds = 1'b0;
+        ready_hold_left = 0;
+        for (int index = 0; index < 3; index++) begin
+            totals[index] = 0;
+            split_reads[index] = 0;
+        end
+        start_egress_tracking();
+        wait_core_ready();
+
+        traffic_done = 1'b0;
+        which = 0;
+        fork
+            begin
+                wait_quiet();
+                traffic_done = 1'b1;
+            end
+            while (sample && !traffic_done) begin
+                counter_read(ADDR_STALL_QUEUE + which, transfer);
+                totals[which] += transfer.data;
+                if (transfer.data != 0) begin
+                    split_reads[which]++;
+                end
+                if (which == 2) begin
+                    egress_read(transfer, "STALL_EGRESS read during traffic");
+                end
+                which = (which + 1) % 3;
+            end
+        join
+        ready_mode = READY_HIGH;
+
+        for (int index = 0; index < 3; index++) begin
+            counter_read(ADDR_STALL_QUEUE + index, transfer);
+            totals[index] += transfer.data;
+            if (index == 2) begin
+                expect_egress(transfer, $sformatf("STALL_EGRESS read at the end of stall pass %0d", sample + 1));
+            end
+        end
+        egress_tracking = 1'b0;
+        $display("stall pass %0d: queue %0d, refit %0d, egress %0d", sample + 1, totals[0], totals[1], totals[2]);
+        stall_check_sums($sformatf("stall pass %0d", sample + 1));
+    endtask
+
+    task automatic test_stall_sums();
+        longint totals[2][3];
+        int     split_reads[2][3];
+        string  names[3];
+
+        names = '{"STALL_QUEUE", "STALL_REFIT", "STALL_EGRESS"};
+        for (int pass = 0; pass < 2; pass++) begin
+            stall_pass(pass == 1, totals[pass], split_reads[pass]);
+        end
+        for (int index = 0; index < 3; index++) begin
+            if (totals[0][index] == 0) begin
+                fail($sformatf("bench stimulus: the stall traffic left %s at 0", names[index]));
+            end
+            if (split_reads[1][index] < 4) begin
+                fail($sformatf("bench stimulus: only %0d reads of %s during traffic returned a count",
+                               split_reads[1][index], names[index]));
+            end
+            if (totals[1][index] != totals[0][index]) begin
+                fail($sformatf("%s: reads during traffic add up to %0d, one read at the end gave %0d", names[index],
+                               totals[1][index], totals[0][index]));
+            end else begin
+                $display("%s: %0d reads with a count add up to %0d, as one read at the end", names[index],
+                         split_reads[1][index], totals[1][index]);
+            end
+        end
+    endtask
+
+    // TEST: STALL EDGES
+    task automatic expect_counter(logic [3:0] address, logic [31:0] wanted, string what);
+        counter_transfer_t transfer;
+        counter_read(address, transfer);
+        if (transfer.data !== wanted) begin
+            fail($sformatf("%s: register %0d reads %0d, expected %0d", what, address, transfer.data, wanted));
+        end
+        if (address == ADDR_STALL_EGRESS) begin
+            egress_read(transfer, what);
+        end
+    endtask
+
+    task automatic restart_after_core_reset();
+        counter_transfer_t transfer;
+        counter_access(1'b1, ADDR_DECAY, 0, transfer);
+        stream.push_init_stream('1, 0);
+        stall_wait_quiet();
+    endtask
+
+    task automatic test_stall_edges();
+        counter_transfer_t transfer;
+        counter_transfer_t check;
+        longint wanted;
+        longint deposit_edge;
+        int outcome;
+        int last_outcome;
+        bit lost_seen;
+        int pictures_before;
+        int waited;
+        string what;
+
+        stall_deposit_enabled = $test$plusargs("stall_deposit");
+        between_edges();
+        ready_mode = READY_HIGH;
+        pulse_core_reset(core_reset_ns);
+        start_egress_tracking();
+        restart_after_core_reset();
+
+        // READS WHILE IDLE
+        // After the traffic every cause is clear, so a read restarts its
+        // counter at 0.
+        push_stall_traffic(100);
+        ready_mode = READY_RANDOM;
+        ready_percent = 30;
+        ready_long_holds = 1'b0;
+        stall_wait_quiet();
+        ready_mode = READY_HIGH;
+        for (int address = ADDR_STALL_QUEUE; address <= ADDR_STALL_EGRESS; address++) begin
+            counter_read(address, transfer);
+            if (transfer.data == 0) begin
+                fail($sformatf("bench stimulus: register %0d is 0 after the stall traffic", address));
+            end
+            if (address == ADDR_STALL_EGRESS) begin
+                expect_egress(transfer, "read while idle after the stall traffic");
+            end
+            expect_counter(address, 0, "second read while idle");
+        end
+
+        // WRITES WHILE IDLE
+        // The written data is ignored.
+        push_stall_traffic(100);
+        ready_mode = READY_RANDOM;
+        stall_wait_quiet();
+        ready_mode = READY_HIGH;
+        for (int address = ADDR_STALL_QUEUE; address <= ADDR_STALL_EGRESS; address++) begin
+            counter_access(1'b1, address, 32'hFFFF_FFFF, transfer);
+            if (address == ADDR_STALL_EGRESS) begin
+                egress_restarted(transfer);
+            end
+            expect_counter(address, 0, "read after a write of 0xFFFFFFFF while idle");
+        end
+
+        // READ WITH THE CAUSE CLEAR
+        egress_burst(37);
+        counter_read(ADDR_STALL_EGRESS, transfer);
+        expect_egress(transfer, "read with the cause clear");
+        expect_counter(ADDR_STALL_EGRESS, 0, "second read with the cause clear");
+
+        // READ WITH THE CAUSE SET
+        // The take edge follows from the value, and the restart holds 1 at
+        // it, so the closing read returns the flags from the take edge on.
+        egress_open(30);
+        counter_read(ADDR_STALL_EGRESS, transfer);
+        if (!egress_all_set(transfer.first, transfer.last)) begin
+            fail("bench stimulus: the egress cause fell during the read");
+        end
+        egress_read(transfer, "read with the cause set");
+        $display("read with the cause set: STALL_EGRESS %0d, taken at edge %0d", transfer.data,
+                 egress_starts.size() == 1 ? egress_starts[0] : -1);
+        repeat (20) @(posedge clk);
+        egress_close();
+        counter_read(ADDR_STALL_EGRESS, transfer);
+        expect_egress(transfer, "closing read after a read with the cause set");
+
+        // WRITE WITH THE CAUSE CLEAR
+        egress_burst(25);
+        counter_access(1'b1, ADDR_STALL_EGRESS, 32'h1234_5678, transfer);
+        egress_restarted(transfer);
+        egress_burst(19);
+        counter_read(ADDR_STALL_EGRESS, transfer);
+        expect_egress(transfer, "read after a write with the cause clear");
+
+        // WRITE WITH THE CAUSE SET
+        placed_middle_case(1'b1, 1'b0, "write with the cause set");
+
+        // SATURATED COUNTER
+        // Saturation takes 2^32 - 1 flags, so the counter is loaded with
+        // 0xFFFFFFF0 by name, which only the RTL run with tb/stall_deposit.sv
+        // and +stall_deposit can do. The sign-off bench may not reach inside
+        // the design, and a netlist has no such name, so these cases are left
+        // out of the sign-off runs and of every gate-level run.
+        if (stall_deposit_enabled) begin
+            egress_burst(5);
+            counter_read(ADDR_STALL_EGRESS, transfer);
+            egress_read(transfer, "read before the deposit");
+            deposit_egress(deposit_edge);
+            egress_burst(20);
+            counter_read(ADDR_STALL_EGRESS, transfer);
+            if (transfer.data !== 32'hFFFF_FFFF) begin
+                fail($sformatf("saturated counter read with the cause clear: 0x%08h", transfer.data));
+            end else begin
+                $display("saturated counter read with the cause clear: 0x%08h", transfer.data);
+            end
+            egress_restarted(transfer);
+            egress_burst(11);
+            counter_read(ADDR_STALL_EGRESS, transfer);
+            expect_egress(transfer, "read after a saturated read with the cause clear");
+
+            deposit_egress(deposit_edge);
+            egress_burst(20);
+            counter_access(1'b1, ADDR_STALL_EGRESS, 32'h0, transfer);
+            egress_restarted(transfer);
+            egress_burst(7);
+            counter_read(ADDR_STALL_EGRESS, transfer);
+            expect_egress(transfer, "read after a write of a saturated counter");
+
+            placed_middle_case(1'b0, 1'b1, "saturated read with the cause set");
+            $display("saturated counter cases run on a deposit of 0x%08h", STALL_DEPOSIT);
+        end else begin
+            $display("saturated counter cases not run: they need tb/stall_deposit.sv and +stall_deposit (RTL only)");
+        end
+
+        // READ IN THE FIRST CYCLE AFTER A CORE RESET
+        // The read waits through the reset, so it is taken at an edge after
+        // it, and every counter was cleared by the reset while counting.
+        for (int address = ADDR_STALL_QUEUE; address <= ADDR_STALL_EGRESS; address++) begin
+            push_stall_traffic(100);
+            ready_mode = READY_RANDOM;
+            ready_percent = 30;
+            ready_long_holds = 1'b0;
+            pictures_before = model.pictures;
+            waited = 0;
+            while ((model.pictures == pictures_before || seen_scale_valid !== 1'b1) && waited < QUIET_TIMEOUT) begin
+                @(posedge clk);
+                waited++;
+            end
+            fork
+                counter_read(address, transfer);
+                begin
+                    @(posedge cfg_req);
+                    #(0.5);
+                    pulse_core_reset(core_reset_ns);
+                end
+            join
+            ready_mode = READY_HIGH;
+            if (!transfer.acknowledged || transfer.data !== 0) begin
+                fail($sformatf("register %0d read across a core reset: 0x%08h, acknowledged %0d", address,
+                               transfer.data, transfer.acknowledged));
+            end else begin
+                $display("register %0d read in the first cycle after a core reset: 0", address);
+            end
+            egress_starts.delete();
+            egress_starts.push_back(transfer.last);
+            restart_after_core_reset();
+            for (int other = ADDR_STALL_QUEUE; other <= ADDR_STALL_EGRESS; other++) begin
+                expect_counter(other, 0, "counter after a read in the first cycle after a core reset");
+            end
+        end
+
+        // INIT AT THE END OF A REFIT STALL
+        // One to six vectors of regular bins follow a marker and wait in the
+        // lanes through the refit. A new slice's init words for their
+        // contexts are offered behind them and may only be taken once those
+        // bins have written back their contexts and ranges, which the bins
+        // after the init read.
+        for (int behind = 1; behind <= 6; behind++) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+                push_random_one_bin_cu(lane, 32, 4000);
+            end
+            stream.flush(1'b1);
+            for (int lane = 0; lane < LANES; lane++) begin
+                for (int index = 0; index < behind; index++) begin
+                    bit last;
+                    bit bin;
+                    int group;
+                    int block_class;
+                    int estimate;
+                    last = (index == behind - 1);
+                    bin = random.chance(1, 2);
+                    group = random.below(16);
+                    block_class = random.below(8);
+                    estimate = random.below(4000);
+                    stream.push_slot(lane, stream.make_slot(2 * (40 + index) + (lane & 1), bin, 1'b0, group,
+                                                            block_class, last, last, estimate));
+                end
+            end
+            stream.flush(1'b0);
+            stream.begin_slice();
+            for (int word = 40; word < 40 + behind; word++) begin
+                stream.push_random_init(word, '1);
+            end
+            for (int lane = 0; lane < LANES; lane++) begin
+                for (int index = 0; index < behind; index++) begin
+                    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
+                        push_random_bin(lane, 2 * (40 + index) + (lane & 1), 0, 2);
+                    end
+                end
+            end
+            close_lanes();
+            stream.flush(1'b1);
+            stall_wait_quiet();
+        end
+
+        // REGISTER PORT RESET INSIDE A READ
+        // Placed later each time: before the take the count stays, after it
+        // the count is lost with the data, and once cfg_ack is seen the read
+        // completes.
+        last_outcome = 0;
+        lost_seen = 1'b0;
+        for (int place = 0; place < STALL_LOST_PLACES; place++) begin
+            egress_burst(20 + place);
+            fork
+                counter_read(ADDR_STALL_EGRESS, transfer);
+                begin
+                    @(posedge cfg_req);
+                    repeat (place) @(posedge cfg_clk);
+                    #(1.7);
+                    pulse_cfg_reset(cfg_reset_ns);
+                end
+            join
+            wanted = egress_exact(transfer);
+            repeat (2) @(posedge cfg_clk);
+            counter_read(ADDR_STALL_EGRESS, check);
+            if (transfer.acknowledged) begin
+                outcome = 2;
+                if (transfer.data !== wanted || check.data !== 0) begin
+                    fail($sformatf("register port reset after cfg_ack: read %0d then %0d, expected %0d then 0",
+                                   transfer.data, check.data, wanted));
+                end
+            end else if (check.data === wanted) begin
+                outcome = 0;
+            end else if (check.data === 0) begin
+                outcome = 1;
+                lost_seen = 1'b1;
+            end else begin
+                outcome = last_outcome;
+                fail($sformatf("read lost to a register port reset: STALL_EGRESS then reads %0d, expected %0d or 0",
+                               check.data, wanted));
+            end
+            if (outcome < last_outcome) begin
+                fail($sformatf("register port reset %0d cfg_clk cycles into a read: outcome %0d after %0d", place,
+                               outcome, last_outcome));
+            end
+            case (outcome)
+                0: what = "before the take, count kept";
+                1: what = "after the take, count lost";
+                default: what = "after cfg_ack, read completed";
+            endcase
+            $display("register port reset %0d cfg_clk cycles into a read of %0d flags: %s", place, wanted, what);
+            last_outcome = outcome;
+            egress_restarted(check);
+        end
+        if (!lost_seen) begin
+            fail("bench stimulus: no register port reset fell between a take and its cfg_ack");
+        end
+        egress_tracking = 1'b0;
+    endtask
+
     // MAIN
     initial begin
         // bench state, set here because a netlist run fills it at random
@@ -2146,6 +2897,10 @@
         ready_percent = 100;
         ready_long_holds = 1'b0;
         ready_hold_left = 0;
+        egress_tracking = 1'b0;
+        request_rise_cycle = 0;
+        stall_deposit_request = 1'b0;
+        stall_deposit_value = '0;
 
         if (!$value$plusargs("test=%s", test_name)) begin
             test_name = "workload";
@@ -2219,6 +2974,14 @@
             "resets":       test_resets();
             "burst":        test_burst();
             "saturation":   test_saturation();
+            "stall_sums": begin
+                test_stall_sums();
+                finish_with_verdict();
+            end
+            "stall_edges": begin
+                test_stall_edges();
+                finish_run();
+            end
             default: begin
                 fail($sformatf("unknown test %s", test_name));
                 finish_with_verdict();
diff -ruN a/tb/stall_deposit.sv b/tb/stall_deposit.sv
--- /dev/null
+++ b/tb/stall_deposit.sv
@@ -0,0 +1,15 @@
+// Loads the STALL_EGRESS counter by name for the saturated-counter cases.
+module stall_deposit;
+
+    // The bench asks between two edges, and the value is put in at the
+    // falling edge so that no count of the rising edge overwrites it.
+    always @(negedge moberly_rmc_tb.clk) begin
+        if (moberly_rmc_tb.stall_deposit_request) begin
+            moberly_rmc_tb.dut.u_stall.count[2] = moberly_rmc_tb.stall_deposit_value;
+            $display("DEPOSIT STALL_EGRESS 0x%08h at %0t", moberly_rmc_tb.stall_deposit_value, $time);
+        end
+    end
+
+endmodule
+
+bind moberly_rmc_tb stall_deposit u_stall_deposit ();
