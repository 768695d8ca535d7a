diff -ruN a/tb/moberly_rmc_tb.sv b/tb/moberly_rmc_tb.sv
--- a/tb/moberly_rmc_tb.sv
+++ b/tb/moberly_rmc_tb.sv
@@ -681,9 +681,12 @@
     endtask
 
     // Reads both sums of every bucket through a snapshot and compares them.
+    // The snapshots wait for the accumulate pipeline, so SATURATION read
+    // after them holds the flags of every add in the sums.
     task automatic check_sums(string when);
         logic [31:0] square;
         logic [31:0] cross_value;
+        logic [31:0] saturation;
         int mismatches;
         mismatches = 0;
         for (int bucket = 0; bucket < BUCKETS; bucket++) begin
@@ -697,6 +700,11 @@
             end
         end
         $display("sums %s: %0d of %0d buckets match", when, BUCKETS - mismatches, BUCKETS);
+        read_register(ADDR_SATURATION, saturation);
+        if (saturation !== model.register_value(ADDR_SATURATION)) begin
+            fail($sformatf("%s: SATURATION reads 0x%08h, expected 0x%08h", when, saturation,
+                           model.register_value(ADDR_SATURATION)));
+        end
     endtask
 
     // Waits until every item has been taken and every expected scale has
@@ -1384,7 +1392,8 @@
         expect_register(ADDR_STALL_REFIT, 0, "reset value");
         expect_register(ADDR_STALL_EGRESS, 0, "reset value");
         expect_register(ADDR_SUM_INDEX, 64, "index written");
-        for (int address = 10; address < 16; address++) begin
+        expect_register(ADDR_SATURATION, model.register_value(ADDR_SATURATION), "reset value");
+        for (int address = 11; address < 16; address++) begin
             expect_register(address, 0, "unused address");
         end
 
@@ -1410,7 +1419,8 @@
             expect_register(ADDR_SUM_INDEX, pattern & 32'h7F, "SUM_INDEX written");
             expect_register(ADDR_SUM_SQUARE, 0, "SUM_SQUARE written");
             expect_register(ADDR_SUM_CROSS, 0, "SUM_CROSS written");
-            for (int address = 10; address < 16; address++) begin
+            expect_register(ADDR_SATURATION, model.register_value(ADDR_SATURATION), "SATURATION written");
+            for (int address = 11; address < 16; address++) begin
                 expect_register(address, 0, "unused address written");
             end
         end
@@ -1837,6 +1847,268 @@
         finish_run();
     endtask
 
+    // TEST: SATURATION
+    localparam int SQUARE_BUCKET = 8 * 3 + 1;
+    localparam int CROSS_BUCKET = 8 * 6 + 2;
+    localparam int LAST_BUCKET = 8 * 9 + 4;
+    localparam int PLACE_CFG_CYCLES = 4;               // request raised this many cfg_clk cycles after the start
+    localparam int PLACE_OFFSET_MAX = 64;
+
+    // A bypass bin costs exactly 64, so a one-bin CU has an actual of 64 and
+    // a CU of 1,024 bins an actual of 0xFFFF, the staging limit.
+    function automatic void push_bypass_cus(int bucket, int count, int length, int estimate);
+        for (int index = 0; index < count; index++) begin
+            stream.push_bypass_element(index % LANES, bucket >> 3, bucket & 7, length, estimate, 1'b1);
+        end
+    endfunction
+
+    task automatic add_and_wait(int bucket, int count, int length, int estimate);
+        push_bypass_cus(bucket, count, length, estimate);
+        stream.flush(1'b0);
+        wait_quiet();
+    endtask
+
+    task automatic expect_saturation(logic [1:0] wanted, string what);
+        if (model.saturation !== wanted) begin
+            fail($sformatf("bench model: %s: SATURATION %0d in the model, %0d expected", what, model.saturation,
+                           wanted));
+        end
+        expect_register(ADDR_SATURATION, {30'd0, wanted}, what);
+    endtask
+
+    task automatic check_bucket(int bucket, string when);
+        logic [31:0] square;
+        logic [31:0] cross_value;
+        write_register(ADDR_SUM_INDEX, bucket);
+        read_register(ADDR_SUM_SQUARE, square);
+        read_register(ADDR_SUM_CROSS, cross_value);
+        if (square !== model.square_sum[bucket] || cross_value !== model.cross_sum[bucket]) begin
+            fail($sformatf("%s: bucket %0d sums 0x%08h 0x%08h, expected 0x%08h 0x%08h", when, bucket, square,
+                           cross_value, model.square_sum[bucket], model.cross_sum[bucket]));
+        end
+    endtask
+
+    // A SATURATION transfer and a one-bin CU in lane 0 are timed from one
+    // cfg_clk edge: the request is raised PLACE_CFG_CYCLES cycles after it
+    // and the vector is offered `offset` clk edges after it. At the nominal
+    // periods cfg_clk is exactly 8 clk periods, so one offset always puts the
+    // take of the transfer at the same edge relative to the set of the add.
+    task automatic placed_transfer(bit write, logic [1:0] bits, int bucket, int offset, output logic [31:0] data);
+        bit acknowledged;
+        data = '0;
+        fork
+            begin
+                @(posedge cfg_clk);
+                repeat (PLACE_CFG_CYCLES - 1) @(posedge cfg_clk);
+                cfg_access(write, ADDR_SATURATION, {30'd0, bits}, data, acknowledged);
+            end
+            begin
+                @(posedge cfg_clk);
+                repeat (offset) @(posedge clk);
+                #(clk_period_ns / 3.0);
+                stream.push_bypass_element(0, bucket >> 3, bucket & 7, 1, 16'h100, 1'b1);
+                stream.flush(1'b0);
+            end
+        join
+        if (!acknowledged) begin
+            fail($sformatf("placed SATURATION transfer at offset %0d: no acknowledge", offset));
+        end
+        wait_quiet();
+    endtask
+
+    // A read taken at the edge that sets a bit still returns 0, so the
+    // first offset whose read returns 0 puts the take exactly at the set.
+    // Every add goes to a saturated sum and sets the flag.
+    task automatic find_set_edge(int flag, int bucket, output int meeting);
+        logic [31:0] data;
+        meeting = -1;
+        for (int offset = 0; offset <= PLACE_OFFSET_MAX && meeting < 0; offset++) begin
+            write_register(ADDR_SATURATION, 32'h3);
+            placed_transfer(1'b0, 2'b00, bucket, offset, data);
+            if (data !== 32'd0 && data !== (32'd1 << flag)) begin
+                fail($sformatf("flag %0d: SATURATION read 0x%08h at offset %0d", flag, data, offset));
+            end
+            if (offset == 0 && data[flag] !== 1'b1) begin
+                fail($sformatf("bench stimulus: flag %0d was not set before the read at offset 0", flag));
+                return;
+            end
+            if (data[flag] === 1'b0) begin
+                meeting = offset;
+            end
+        end
+        if (meeting < 0) begin
+            fail($sformatf("bench stimulus: flag %0d was set before every read up to offset %0d", flag,
+                           PLACE_OFFSET_MAX));
+        end
+        $display("flag %0d: a transfer at offset %0d is taken at the edge of the set", flag, meeting);
+    endtask
+
+    // Clears taken one edge before the set, at it and one edge after it.
+    // The model takes the add at the vector's transfer and the clear at its
+    // acknowledge, so its flag is put to the outcome of the edges here.
+    task automatic clear_against_set(int flag, int bucket, int meeting);
+        logic [31:0] data;
+        logic [1:0]  bits;
+        bits = 2'b01 << flag;
+        for (int shift = -1; shift <= 1; shift++) begin
+            bit stays;
+            string what;
+            stays = (shift <= 0);
+            what = (shift < 0) ? "clear taken an edge before the set"
+                 : (shift == 0) ? "clear taken at the edge of the set" : "clear taken an edge after the set";
+            write_register(ADDR_SATURATION, 32'h3);
+            placed_transfer(1'b1, bits, bucket, meeting - shift, data);
+            model.saturation[flag] = stays;
+            expect_saturation(stays ? bits : 2'b00, $sformatf("flag %0d, %s", flag, what));
+        end
+    endtask
+
+    task automatic test_saturation();
+        logic [31:0] data;
+        logic [31:0] square;
+        bit acknowledged;
+        int meeting;
+
+        stream.scramble_unread = 1'b0;
+        stream.push_init_stream('1, 0);
+        wait_quiet();
+        expect_saturation(2'b00, "before any add");
+
+        // SQUARE SUM ALONE
+        // Each CU adds 67,106,816 to the square sum and 65,535 to the cross
+        // sum, so 64 stay under 2^32 and the 65th passes it.
+        add_and_wait(SQUARE_BUCKET, 64, 1, 16'hFFFF);
+        expect_saturation(2'b00, "64 square terms under 2^32");
+        push_bypass_cus(SQUARE_BUCKET, 1, 1, 16'hFFFF);
+        stream.flush(1'b0);
+        write_register(ADDR_SUM_INDEX, SQUARE_BUCKET);
+        read_register(ADDR_SUM_SQUARE, square);
+        read_register(ADDR_SATURATION, data);
+        if (square !== 32'hFFFF_FFFF) begin
+            fail($sformatf("bench stimulus: the snapshot after the 65th CU holds 0x%08h", square));
+        end else if (data !== 32'd1) begin
+            fail($sformatf("SATURATION 0x%08h after a snapshot that holds a saturated square sum", data));
+        end
+        wait_quiet();
+        expect_saturation(2'b01, "65 square terms");
+        check_bucket(SQUARE_BUCKET, "square sum saturated");
+
+        // WRITES OF 0
+        write_register(ADDR_SATURATION, 32'h0);
+        expect_saturation(2'b01, "write of 0");
+        write_register(ADDR_SATURATION, 32'hFFFF_FFFC);
+        expect_saturation(2'b01, "write of 1 to bits 31:2");
+
+        // CROSS SUM ALONE
+        // Estimate 0xE000 with actual 0xFFFF adds 58,718,720 to the cross sum
+        // and 51,380,224 to the square sum, so the 74th CU passes 2^32 in the
+        // cross sum only.
+        add_and_wait(CROSS_BUCKET, 73, 1024, 16'hE000);
+        expect_saturation(2'b01, "73 cross terms under 2^32");
+        add_and_wait(CROSS_BUCKET, 1, 1024, 16'hE000);
+        expect_saturation(2'b11, "74 cross terms");
+        check_bucket(CROSS_BUCKET, "cross sum saturated");
+
+        // EACH BIT CLEARED ALONE
+        // Estimate 8 adds 1 to the saturated square sum.
+        write_register(ADDR_SATURATION, 32'h1);
+        expect_saturation(2'b10, "square flag cleared");
+        add_and_wait(SQUARE_BUCKET, 1, 1, 8);
+        expect_saturation(2'b11, "term of 1 on a saturated square sum");
+        write_register(ADDR_SATURATION, 32'h2);
+        expect_saturation(2'b01, "cross flag cleared");
+        write_register(ADDR_SATURATION, 32'h1);
+        expect_saturation(2'b00, "both flags cleared");
+
+        // TERMS OF 0
+        // Estimate 7 gives a square term of 0, and estimate 0 two terms of 0.
+        add_and_wait(SQUARE_BUCKET, 1, 1, 7);
+        add_and_wait(CROSS_BUCKET, 1, 1, 0);
+        expect_saturation(2'b00, "terms of 0 on saturated sums");
+
+        // REGISTER PORT RESET
+        add_and_wait(SQUARE_BUCKET, 1, 1, 16'h100);
+        add_and_wait(CROSS_BUCKET, 1, 1, 16'h100);
+        expect_saturation(2'b11, "both flags set again");
+        @(posedge cfg_clk);
+        #(2.3);
+        pulse_cfg_reset(cfg_reset_ns);
+        expect_saturation(2'b11, "first cycle after a register port reset");
+
+        // CLEAR LOST TO A REGISTER PORT RESET
+        // The clear of the square flag may or may not have been taken. A new
+        // add sets the flag again, so the master reads before it clears.
+        fork
+            cfg_access(1'b1, ADDR_SATURATION, 32'h1, data, acknowledged);
+            begin
+                @(posedge cfg_req);
+                repeat (2) @(posedge cfg_clk);
+                #(1.7);
+                pulse_cfg_reset(cfg_reset_ns);
+            end
+        join
+        if (acknowledged) begin
+            fail("bench stimulus: the SATURATION clear was acknowledged before the register port reset");
+        end
+        read_register(ADDR_SATURATION, data);
+        if (data !== 32'h3 && data !== 32'h2) begin
+            fail($sformatf("SATURATION 0x%08h after a clear of the square flag lost to a register port reset",
+                           data));
+        end
+        add_and_wait(SQUARE_BUCKET, 1, 1, 16'h100);
+        read_register(ADDR_SATURATION, data);
+        if (data !== 32'h3) begin
+            fail($sformatf("SATURATION 0x%08h after an add that followed the lost clear", data));
+        end
+        write_register(ADDR_SATURATION, data);
+        expect_saturation(2'b00, "flags read and cleared");
+
+        // REFIT OF SATURATED BUCKETS
+        // DECAY 31 takes 1 from each saturated sum. The add before the marker
+        // leaves non-zero terms in the accumulate while the refit reads the
+        // saturated words, and no flag may follow from them.
+        write_register(ADDR_DECAY, 31);
+        push_bypass_cus(LAST_BUCKET, 1, 1, 16'h8000);
+        stream.flush(1'b1);
+        wait_quiet();
+        expect_saturation(2'b00, "refit of saturated sums");
+        check_bucket(SQUARE_BUCKET, "square sum after the refit");
+        check_bucket(CROSS_BUCKET, "cross sum after the refit");
+
+        // SUMS REACHING 2^32 - 1 EXACTLY
+        // Estimate 8 adds 1 to the square sum, estimate 1 adds 1 to the cross sum.
+        add_and_wait(SQUARE_BUCKET, 1, 1, 8);
+        add_and_wait(CROSS_BUCKET, 1, 1, 1);
+        expect_saturation(2'b00, "sums at 2^32 - 1");
+        add_and_wait(SQUARE_BUCKET, 1, 1, 8);
+        expect_saturation(2'b01, "square sum one past 2^32 - 1");
+        add_and_wait(CROSS_BUCKET, 1, 1, 1);
+        expect_saturation(2'b11, "cross sum one past 2^32 - 1");
+        write_register(ADDR_SATURATION, 32'h3);
+
+        // CLEAR AGAINST SET
+        find_set_edge(0, SQUARE_BUCKET, meeting);
+        if (meeting > 0) begin
+            clear_against_set(0, SQUARE_BUCKET, meeting);
+        end
+        find_set_edge(1, CROSS_BUCKET, meeting);
+        if (meeting > 0) begin
+            clear_against_set(1, CROSS_BUCKET, meeting);
+        end
+
+        // CORE RESET
+        add_and_wait(SQUARE_BUCKET, 1, 1, 16'h100);
+        add_and_wait(CROSS_BUCKET, 1, 1, 16'h100);
+        expect_saturation(2'b11, "both flags before a core reset");
+        between_edges();
+        pulse_core_reset(core_reset_ns);
+        expect_saturation(2'b00, "first cycle after a core reset");
+
+        stream.push_init_stream('1, 0);
+        push_short_picture(40, 3, 4);
+        finish_run();
+    endtask
+
     // MAIN
     initial begin
         // bench state, set here because a netlist run fills it at random
@@ -1946,6 +2218,7 @@
             "registers":    test_registers();
             "resets":       test_resets();
             "burst":        test_burst();
+            "saturation":   test_saturation();
             default: begin
                 fail($sformatf("unknown test %s", test_name));
                 finish_with_verdict();
diff -ruN a/tb/rmc_ref_model.sv b/tb/rmc_ref_model.sv
--- a/tb/rmc_ref_model.sv
+++ b/tb/rmc_ref_model.sv
@@ -22,6 +22,7 @@
     localparam logic [3:0] ADDR_SUM_INDEX = 4'd7;
     localparam logic [3:0] ADDR_SUM_SQUARE = 4'd8;
     localparam logic [3:0] ADDR_SUM_CROSS = 4'd9;
+    localparam logic [3:0] ADDR_SATURATION = 4'd10;
 
     localparam logic [31:0] FLOOR_RESET = 32'h40;
     localparam logic [4:0] DECAY_RESET = 5'd2;
@@ -178,6 +179,7 @@
         logic [4:0]  decay;
         logic [11:0] clamp_low;
         logic [11:0] clamp_high;
+        logic [1:0]  saturation;           // {cross, square}
 
         // results
         scale_t      expected[$];
@@ -234,6 +236,7 @@
             decay = DECAY_RESET;
             clamp_low = CLAMP_LOW_RESET;
             clamp_high = CLAMP_HIGH_RESET;
+            saturation = '0;
             expected.delete();
             observations = 0;
             bin_count = 0;
@@ -245,12 +248,15 @@
         endfunction
 
         // REGISTERS
+        // A SATURATION clear acts on every add taken so far, so the bench
+        // writes SATURATION only while no observation is on its way.
         function void write_register(logic [3:0] address, logic [31:0] data);
             case (address)
                 ADDR_FLOOR:      floor_value = data;
                 ADDR_DECAY:      decay = data[4:0];
                 ADDR_CLAMP_LOW:  clamp_low = data[11:0];
                 ADDR_CLAMP_HIGH: clamp_high = data[11:0];
+                ADDR_SATURATION: saturation = saturation & ~data[1:0];
                 default:         ;
             endcase
         endfunction
@@ -261,6 +267,7 @@
                 ADDR_DECAY:      return {27'd0, decay};
                 ADDR_CLAMP_LOW:  return {20'd0, clamp_low};
                 ADDR_CLAMP_HIGH: return {20'd0, clamp_high};
+                ADDR_SATURATION: return {30'd0, saturation};
                 default:         return '0;
             endcase
         endfunction
@@ -365,11 +372,19 @@
         endfunction
 
         // ACCUMULATE
+        // A flag is set when the true result of an add passes 2^32 - 1, which
+        // an add of 0 to a saturated sum never does.
         function void observe(logic [6:0] bucket, logic [15:0] estimate, logic [15:0] actual);
             logic [31:0] square_product;
             logic [31:0] cross_product;
             square_product = ({16'd0, estimate} * {16'd0, estimate}) >> 6;
             cross_product = ({16'd0, estimate} * {16'd0, actual}) >> 6;
+            if ({1'b0, square_sum[bucket]} + {1'b0, square_product} > 33'hFFFF_FFFF) begin
+                saturation[0] = 1'b1;
+            end
+            if ({1'b0, cross_sum[bucket]} + {1'b0, cross_product} > 33'hFFFF_FFFF) begin
+                saturation[1] = 1'b1;
+            end
             square_sum[bucket] = saturating_add32(square_sum[bucket], square_product);
             cross_sum[bucket] = saturating_add32(cross_sum[bucket], cross_product);
             observations++;
diff -ruN a/tb/rmc_ref_model_tb.sv b/tb/rmc_ref_model_tb.sv
--- a/tb/rmc_ref_model_tb.sv
+++ b/tb/rmc_ref_model_tb.sv
@@ -199,15 +199,48 @@
             model.observe(7'd5, 16'hFFFF, 16'hFFFF);
         end
         expect_equal("64 largest squares", model.square_sum[5], 32'd4294836224);
+        expect_equal("no flag under 2^32", model.saturation, 0);
         model.observe(7'd5, 16'hFFFF, 16'hFFFF);
         expect_equal("65 largest squares saturate", model.square_sum[5], 32'hFFFF_FFFF);
         expect_equal("65 largest products saturate", model.cross_sum[5], 32'hFFFF_FFFF);
+        expect_equal("both flags", model.register_value(ADDR_SATURATION), 3);
+
+        // SATURATION FLAGS
+        // Estimate 0 adds nothing. Estimate 8 adds 1 to the square sum, and
+        // with actual 16 it adds 2 to the cross sum.
+        model.write_register(ADDR_SATURATION, 32'h1);
+        expect_equal("square flag cleared alone", model.register_value(ADDR_SATURATION), 2);
+        model.write_register(ADDR_SATURATION, 32'hFFFF_FFFC);
+        expect_equal("upper bits clear nothing", model.register_value(ADDR_SATURATION), 2);
+        model.write_register(ADDR_SATURATION, 32'h2);
+        expect_equal("cross flag cleared", model.register_value(ADDR_SATURATION), 0);
+        model.observe(7'd5, 16'd0, 16'hFFFF);
+        expect_equal("zero terms on saturated sums", model.saturation, 0);
+        model.observe(7'd5, 16'd8, 16'd0);
+        expect_equal("term of 1 on a saturated square sum", model.saturation, 1);
+        model.write_register(ADDR_SATURATION, 32'h3);
+        model.square_sum[6] = 32'hFFFF_FFFE;
+        model.observe(7'd6, 16'd8, 16'd0);
+        expect_equal("sum reaching 2^32 - 1", model.square_sum[6], 32'hFFFF_FFFF);
+        expect_equal("no flag at 2^32 - 1", model.saturation, 0);
+        model.observe(7'd6, 16'd8, 16'd0);
+        expect_equal("flag one past 2^32 - 1", model.saturation, 1);
+        model.write_register(ADDR_SATURATION, 32'h1);
+        model.decay = 31;
+        model.refit();
+        expect_equal("decay 31 of a saturated sum", model.square_sum[5], 32'hFFFF_FFFE);
+        expect_equal("no flag from a refit", model.saturation, 0);
+        model.observe(7'd5, 16'd8, 16'd16);
+        expect_equal("cross flag alone", model.saturation, 2);
+        model.reset_core();
+        expect_equal("flags after a core reset", model.saturation, 0);
 
         // REGISTERS
         model.write_register(ADDR_DECAY, 32'hFFFF_FFFF);
         expect_equal("DECAY width", model.register_value(ADDR_DECAY), 31);
         model.write_register(ADDR_CLAMP_LOW, 32'hFFFF_FFFF);
         expect_equal("CLAMP_LOW width", model.register_value(ADDR_CLAMP_LOW), 4095);
+        expect_equal("address 11", model.register_value(4'd11), 0);
 
         if (failures == 0) begin
             $display("MODEL PASS");
diff -ruN a/tb/saturation_meeting.sv b/tb/saturation_meeting.sv
--- a/tb/saturation_meeting.sv
+++ b/tb/saturation_meeting.sv
@@ -0,0 +1,29 @@
+// Assertion on a SATURATION clear that meets the set of the same bit.
+module saturation_meeting (
+    input logic        clk,
+    input logic        take_write,
+    input logic [3:0]  held_address,
+    input logic [31:0] held_wdata,
+    input logic [1:0]  sums_saturated,
+    input logic [1:0]  saturation
+);
+
+    // At a meeting the clear is taken at the edge at which the set flag
+    // sets the bit, and the bit must be set after that edge.
+    logic [1:0] met;
+
+    always @(posedge clk) begin
+        for (int index = 0; index < 2; index++) begin
+            if (met[index] === 1'b1 && saturation[index] !== 1'b1) begin
+                $error("SATURATION bit %0d cleared by a clear that met its set", index);
+            end
+            met[index] <= take_write && held_address == 4'd10 && held_wdata[index] && sums_saturated[index];
+            if (take_write && held_address == 4'd10 && held_wdata[index] && sums_saturated[index]) begin
+                $display("MEETING bit %0d at %0t", index, $time);
+            end
+        end
+    end
+
+endmodule
+
+bind rmc_config saturation_meeting u_saturation_meeting (.*);
