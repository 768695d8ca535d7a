module rmc_ref_model_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import rmc_ref_model::*;

    int failures = 0;

    function automatic void expect_equal(string what, longint unsigned seen, longint unsigned wanted);
        if (seen != wanted) begin
            failures++;
            $error("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted);
        end
    endfunction

    function automatic logic [35:0] make_slot(int context_index, bit bin, bit bypass, int group,
                                              int block_class, bit element_end, bit cu_end,
                                              int estimate);
        slot_t slot;
        slot.context_index = context_index[8:0];
        slot.bin = bin;
        slot.bypass = bypass;
        slot.group = group[3:0];
        slot.block_class = block_class[2:0];
        slot.element_end = element_end;
        slot.cu_end = cu_end;
        slot.estimate = estimate[15:0];
        return slot;
    endfunction

    function automatic logic [63:0] make_init_word(int address, context_t odd_context, context_t even_context);
        return {address[7:0], odd_context, even_context};
    endfunction

    // Every expected value below was worked out by hand from the coder and
    // refit rules, not taken from the model.
    initial begin
        rmc_model model;
        context_t state;
        int unsigned range;
        int unsigned shifts;
        logic [SLOT_BITS*LANES-1:0] slots;

        model = new();

        // LOG TABLE
        expect_equal("L(256)", model.log_table[0], 0);
        expect_equal("L(257)", model.log_table[1], 0);
        expect_equal("L(300)", model.log_table[44], 15);
        expect_equal("L(362)", model.log_table[106], 32);
        expect_equal("L(384)", model.log_table[128], 37);
        expect_equal("L(480)", model.log_table[224], 58);
        expect_equal("L(510)", model.log_table[254], 64);
        expect_equal("L(511)", model.log_table[255], 64);

        // CODER STEPS
        state = '{shift_index: 4'd4, state1: 14'd8192, state0: 10'd512};
        range = 510;
        code_regular_bin(state, range, 1'b1, shifts);
        expect_equal("MPS range", range, 274);
        expect_equal("MPS shifts", shifts, 0);
        expect_equal("MPS state0", state.state0, 575);
        expect_equal("MPS state1", state.state1, 8319);
        code_regular_bin(state, range, 1'b0, shifts);
        expect_equal("LPS range", range, 480);
        expect_equal("LPS shifts", shifts, 2);
        expect_equal("LPS state0", state.state0, 504);
        expect_equal("LPS state1", state.state1, 8190);

        state = '{shift_index: 4'd15, state1: 14'd0, state0: 10'd0};
        range = 510;
        code_regular_bin(state, range, 1'b1, shifts);
        expect_equal("smallest LPS range", range, 256);
        expect_equal("smallest LPS shifts", shifts, 6);
        expect_equal("slow state0", state.state0, 31);
        expect_equal("slow state1", state.state1, 7);

        state = '{shift_index: 4'd15, state1: 14'd0, state0: 10'd0};
        range = 259;
        code_regular_bin(state, range, 1'b0, shifts);
        expect_equal("MPS below 256 range", range, 510);
        expect_equal("MPS below 256 shifts", shifts, 1);
        expect_equal("MPS at zero state0", state.state0, 0);

        state = '{shift_index: 4'd0, state1: 14'd16383, state0: 10'd1023};
        range = 256;
        code_regular_bin(state, range, 1'b0, shifts);
        expect_equal("high state LPS range", range, 256);
        expect_equal("high state LPS shifts", shifts, 6);
        expect_equal("fast state0", state.state0, 768);
        expect_equal("fast state1", state.state1, 15872);

        // ELEMENT BITS
        // Two regular bins cost 128 + L(510) - L(480) = 134, the observation
        // goes to bucket {3, 5} = 29 with square 625 and cross 418.
        model.init_word(make_init_word(2, '{4'd0, 14'd0, 10'd0}, '{4'd4, 14'd8192, 10'd512}), 4'b0001);
        slots = '0;
        slots[35:0] = make_slot(4, 1'b1, 1'b0, 3, 5, 1'b0, 1'b0, 16'h1234);
        model.vector(4'b0001, slots, 1'b0);
        slots[35:0] = make_slot(4, 1'b0, 1'b0, 3, 5, 1'b1, 1'b1, 200);
        model.vector(4'b0001, slots, 1'b0);
        expect_equal("element square sum", model.square_sum[29], 625);
        expect_equal("element cross sum", model.cross_sum[29], 418);
        expect_equal("range after element", model.range[0], 480);

        // Bypass bins alone cost 64 each, 1,100 of them saturate at 0xFFFF.
        for (int bin = 0; bin < 1100; bin++) begin
            slots[35:0] = make_slot(0, 1'b1, 1'b1, 1, 0, bin == 1099, bin == 1099, 64);
            model.vector(4'b0001, slots, 1'b0);
        end
        expect_equal("saturated element cross", model.cross_sum[8], 65535);
        expect_equal("saturated element square", model.square_sum[8], 64);
        expect_equal("range after bypass", model.range[0], 480);

        // Two elements of one group add into one observation, saturating at 16 bits.
        slots[35:0] = make_slot(0, 1'b0, 1'b1, 2, 1, 1'b1, 1'b0, 16'h9000);
        model.vector(4'b0001, slots, 1'b0);
        slots[35:0] = make_slot(0, 1'b0, 1'b1, 2, 1, 1'b1, 1'b1, 16'h9000);
        model.vector(4'b0001, slots, 1'b0);
        expect_equal("staged estimate saturates", model.square_sum[17], 32'h03FF_F800);
        expect_equal("staged actual adds", model.cross_sum[17], 32'h0001_FFFE);

        // The marker closes an open CU with the class of the lane's last bin.
        // Its refit has already decayed the sums by DECAY = 2, so 64 reads 48.
        slots[35:0] = make_slot(0, 1'b0, 1'b1, 6, 3, 1'b1, 1'b0, 64);
        model.vector(4'b0001, slots, 1'b0);
        slots[35:0] = make_slot(0, 1'b0, 1'b1, 7, 6, 1'b1, 1'b0, 64);
        model.vector(4'b0001, slots, 1'b1);
        expect_equal("marker closes group 6 with last class", model.cross_sum[54], 48);
        expect_equal("marker closes group 7 with last class", model.cross_sum[62], 48);
        expect_equal("no observation under the first class", model.cross_sum[51], 0);
        expect_equal("stimulus errors", model.stimulus_errors, 0);

        // REFIT QUOTIENT
        expect_equal("q 8191.75", refit_quotient(262144, 2097088), 8192);
        expect_equal("q 4095.5", refit_quotient(2048, 8191), 4096);
        expect_equal("q 2048.5", refit_quotient(2048, 4097), 2048);
        expect_equal("q 2049.5", refit_quotient(2048, 4099), 2050);
        expect_equal("q 4094.976", refit_quotient(1000, 3999), 4095);
        expect_equal("q 4093.952", refit_quotient(1000, 3998), 4094);
        expect_equal("q 8191.5", refit_quotient(2048, 16383), 8192);
        expect_equal("q at 8S", refit_quotient(2048, 16384), 8191);
        expect_equal("q far above 8S", refit_quotient(1, 32'hFFFF_FFFF), 8191);
        expect_equal("q zero", refit_quotient(5000, 0), 0);
        expect_equal("q 1.5 rounds to 2", refit_quotient(2048, 3), 2);
        expect_equal("q 0.5 rounds to 0", refit_quotient(2048, 1), 0);

        // CLAMPS
        expect_equal("clamp 8192", refit_scale(8192, 12'h100, 12'hFFF), 12'hFFF);
        expect_equal("clamp low", refit_scale(2, 12'h100, 12'hFFF), 12'h100);
        expect_equal("clamp inside", refit_scale(1024, 12'h100, 12'hFFF), 12'h400);
        expect_equal("low above high", refit_scale(2, 12'h800, 12'h400), 12'h400);
        expect_equal("low above high, large q", refit_scale(4000, 12'h800, 12'h400), 12'h400);

        // REFIT PASS
        model.reset_core();
        model.square_sum[0] = 0;
        model.cross_sum[0] = 500;
        model.square_sum[1] = 63;
        model.cross_sum[1] = 63;
        model.square_sum[2] = 64;
        model.cross_sum[2] = 64;
        model.square_sum[3] = 1000;
        model.cross_sum[3] = 3999;
        model.square_sum[127] = 2048;
        model.cross_sum[127] = 5;
        model.refit();
        expect_equal("refit scale count", model.expected.size(), 3);
        if (model.expected.size() == 3) begin
            expect_equal("first bucket", model.expected[0].bucket, 2);
            expect_equal("first value", model.expected[0].value, 12'h400);
            expect_equal("second bucket", model.expected[1].bucket, 3);
            expect_equal("second value", model.expected[1].value, 12'hFFF);
            expect_equal("third bucket", model.expected[2].bucket, 127);
            expect_equal("third value", model.expected[2].value, 12'h100);
        end
        expect_equal("decay square", model.square_sum[3], 750);
        expect_equal("decay cross", model.cross_sum[3], 3000);
        expect_equal("decay of a skipped bucket", model.cross_sum[0], 375);

        model.decay = 0;
        model.refit();
        expect_equal("decay 0 clears", model.square_sum[3], 0);
        model.square_sum[3] = 32'hFFFF_FFFF;
        model.decay = 31;
        model.refit();
        expect_equal("decay 31", model.square_sum[3], 32'hFFFF_FFFE);

        // OBSERVATIONS
        model.reset_core();
        model.observe(7'd9, 16'd4096, 16'd32767);
        expect_equal("example square", model.square_sum[9], 262144);
        expect_equal("example cross", model.cross_sum[9], 2097088);
        model.refit();
        expect_equal("example scale", model.expected[0].value, 12'hFFF);
        model.reset_core();
        for (int count = 0; count < 64; count++) begin
            model.observe(7'd5, 16'hFFFF, 16'hFFFF);
        end
        expect_equal("64 largest squares", model.square_sum[5], 32'd4294836224);
        model.observe(7'd5, 16'hFFFF, 16'hFFFF);
        expect_equal("65 largest squares saturate", model.square_sum[5], 32'hFFFF_FFFF);
        expect_equal("65 largest products saturate", model.cross_sum[5], 32'hFFFF_FFFF);

        // REGISTERS
        model.write_register(ADDR_DECAY, 32'hFFFF_FFFF);
        expect_equal("DECAY width", model.register_value(ADDR_DECAY), 31);
        model.write_register(ADDR_CLAMP_LOW, 32'hFFFF_FFFF);
        expect_equal("CLAMP_LOW width", model.register_value(ADDR_CLAMP_LOW), 4095);

        if (failures == 0) begin
            $display("MODEL PASS");
        end else begin
            $display("MODEL FAIL (%0d)", failures);
        end
        $finish;
    end

endmodule
