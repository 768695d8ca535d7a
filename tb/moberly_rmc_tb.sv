module moberly_rmc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import rmc_ref_model::*;
    import rmc_stimulus::*;

    // TIMING
    localparam real CFG_HALF_PERIOD_NS = 5.0;
    localparam real CFG_PHASE_NS = 3.3;                // keeps cfg_clk edges off clk edges
    localparam int SETTLE_EDGES = 5;                   // reset synchronizer plus output register
    localparam int CLEAR_CYCLES = 128;
    localparam int READY_LOW_AFTER_RELEASE = 2 + CLEAR_CYCLES;
    localparam int LAST_SCALE_LIMIT = 1200;
    localparam int CFG_TIMEOUT = 2000;                 // cfg_clk cycles for one handshake phase
    localparam real CFG_DRIVE_NS = 1.0;                // register port inputs change after the edge
    localparam int PROGRESS_TIMEOUT = 20000;           // clk cycles without any transfer
    localparam int QUIET_TIMEOUT = 60000;
    localparam longint RUN_CYCLE_LIMIT = 1000000;

    // DUT PORTS
    logic                       clk;
    logic                       rst_n;
    logic                       cfg_clk;
    logic                       cfg_rst_n;
    logic                       bin_valid;
    logic                       bin_ready;
    logic [LANES-1:0]           bin_lane_valid;
    logic [SLOT_BITS*LANES-1:0] bin_slot;
    logic                       bin_picture_end;
    logic                       init_valid;
    logic                       init_ready;
    logic [63:0]                init_word;
    logic [LANES-1:0]           init_lane_mask;
    logic                       scale_valid;
    logic                       scale_ready;
    logic [6:0]                 scale_bucket;
    logic [11:0]                scale_value;
    logic                       cfg_req;
    logic                       cfg_ack;
    logic                       cfg_write;
    logic [3:0]                 cfg_addr;
    logic [31:0]                cfg_wdata;
    logic [31:0]                cfg_rdata;
    logic                       scan_en;
    logic [16:0]                scan_in;
    logic [16:0]                scan_out;

    moberly_rmc dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .bin_valid       (bin_valid),
        .bin_ready       (bin_ready),
        .bin_lane_valid  (bin_lane_valid),
        .bin_slot        (bin_slot),
        .bin_picture_end (bin_picture_end),
        .init_valid      (init_valid),
        .init_ready      (init_ready),
        .init_word       (init_word),
        .init_lane_mask  (init_lane_mask),
        .scale_valid     (scale_valid),
        .scale_ready     (scale_ready),
        .scale_bucket    (scale_bucket),
        .scale_value     (scale_value),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // BENCH STATE
    rmc_model    model;
    rmc_random   random;                // stimulus
    rmc_random   noise;                 // data lines while valid is low
    rmc_random   cfg_noise;             // register lines between transfers
    rmc_random   ready_random;          // scale_ready pattern
    rmc_stream   stream;

    string       test_name;
    int          seed;
    int          error_count;
    real         clk_period_ns;
    real         core_reset_ns;
    real         cfg_reset_ns;

    longint      cycle;
    longint      cfg_cycle;
    longint      last_progress_cycle;
    longint      bins_accepted;
    longint      vectors_accepted;
    longint      inits_accepted;
    longint      scales_received;
    longint      first_vector_cycle;
    longint      last_vector_cycle;
    longint      last_scale_cycle;
    longint      ready_low_cycles;
    longint      last_scale_latency_max;
    longint      marker_cycle[int];
    longint      marker_ready_low[int];
    int          picture_received[int];

    // DRIVER
    item_t       current_item;
    bit          current_valid;
    int          idle_left;
    bit          driver_enabled;
    int          driver_slice;

    // OUTPUT CHECKS
    bit          checks_enabled;
    bit          scale_check_enabled;
    bit          scale_was_stalled;
    logic [6:0]  stalled_bucket;
    logic [11:0] stalled_value;
    longint      core_quiet_from;
    longint      core_quiet_until;
    longint      driver_resume_cycle;
    bit          cfg_checks_enabled;
    longint      cfg_quiet_from;
    longint      cfg_quiet_until;

    // REGISTER PORT
    int          cfg_reset_count;
    int          core_reset_count;
    bit          cfg_busy;
    bit          cfg_busy_write;

    // SCALE READY PATTERN
    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_RANDOM,
        READY_TOGGLE
    } ready_mode_t;

    ready_mode_t ready_mode;
    int          ready_percent;
    bit          ready_long_holds;
    int          ready_hold_left;

    // OUTPUT SAMPLES
    // Outputs are sampled at the falling edge and judged at the next rising
    // edge. A netlist's flop models can update an output before a bench
    // process reads it at the rising edge, so a direct read would race.
    logic        seen_bin_ready;
    logic        seen_init_ready;
    logic        seen_scale_valid;
    logic [6:0]  seen_scale_bucket;
    logic [11:0] seen_scale_value;
    logic        seen_cfg_ack;
    logic [31:0] seen_cfg_rdata;

    always @(negedge clk) begin
        seen_bin_ready = bin_ready;
        seen_init_ready = init_ready;
        seen_scale_valid = scale_valid;
        seen_scale_bucket = scale_bucket;
        seen_scale_value = scale_value;
    end

    always @(negedge cfg_clk) begin
        seen_cfg_ack = cfg_ack;
        seen_cfg_rdata = cfg_rdata;
    end

    // CHECKING
    function automatic void fail(string message);
        error_count++;
        $error("%s", message);
    endfunction

    function automatic void finish_with_verdict();
        $display("%0d vectors with %0d bins, %0d init words, %0d scales, %0d pictures", vectors_accepted,
                 bins_accepted, inits_accepted, scales_received, model.pictures);
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // CLOCKS
    initial begin
        clk = 1'b0;
        clk_period_ns = 1.25;
        if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
            $display("clk period %0.3f ns", clk_period_ns);
        end
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        cfg_clk = 1'b0;
        #(CFG_PHASE_NS);
        forever begin
            #(CFG_HALF_PERIOD_NS);
            cfg_clk = ~cfg_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge cfg_clk) begin
        cfg_cycle <= cfg_cycle + 1;
    end

    // WATCHDOG
    always @(posedge clk) begin
        if (cycle > RUN_CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLE_LIMIT));
            finish_with_verdict();
        end
        if (checks_enabled && cycle - last_progress_cycle > PROGRESS_TIMEOUT) begin
            fail($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_TIMEOUT));
            finish_with_verdict();
        end
    end

    // INPUT DRIVER
    task automatic offer_nothing();
        logic [SLOT_BITS*LANES-1:0] slots;
        for (int lane = 0; lane < LANES; lane++) begin
            slots[SLOT_BITS*lane +: SLOT_BITS] = noise.junk_slot();
        end
        bin_valid <= 1'b0;
        init_valid <= 1'b0;
        bin_lane_valid <= noise.below(16);
        bin_slot <= slots;
        bin_picture_end <= noise.chance(1, 2);
        init_word <= noise.next();
        init_lane_mask <= noise.below(16);
    endtask

    // Producer rule on our own driver: a vector is never offered while
    // words of the slice whose init stream has begun are still queued.
    task automatic offer(item_t item);
        if (item.kind == ITEM_IDLE) begin
            idle_left = item.idle_cycles;
            offer_nothing();
            return;
        end
        if (item.kind == ITEM_VECTOR) begin
            assert (!stream.pending_init.exists(driver_slice) || stream.pending_init[driver_slice] == 0)
            else fail($sformatf("bench driver: vector offered inside the init stream of slice %0d", driver_slice));
        end
        bin_valid <= (item.kind == ITEM_VECTOR);
        bin_lane_valid <= item.lane_valid;
        bin_slot <= item.slots;
        bin_picture_end <= item.picture_end;
        init_valid <= (item.kind == ITEM_INIT);
        init_word <= item.word;
        init_lane_mask <= item.lane_mask;
    endtask

    function automatic void vector_accepted(item_t item);
        int picture;
        model.vector(item.lane_valid, item.slots, item.picture_end);
        if (model.stimulus_errors > 0) begin
            fail($sformatf("bench stimulus: %s", model.last_stimulus_error));
            model.stimulus_errors = 0;
        end
        bins_accepted += $countones(item.lane_valid);
        vectors_accepted++;
        if (first_vector_cycle < 0) begin
            first_vector_cycle = cycle;
        end
        last_vector_cycle = cycle;
        if (item.picture_end) begin
            if (cfg_busy && cfg_busy_write && cfg_addr <= ADDR_CLAMP_HIGH) begin
                fail("bench stimulus: a marker was transferred during a write of a refit register");
            end
            picture = model.pictures - 1;
            marker_cycle[picture] = cycle;
            marker_ready_low[picture] = ready_low_cycles;
            picture_received[picture] = 0;
        end
    endfunction

    function automatic void init_accepted(item_t item);
        stream.pending_init[item.slice]--;
        driver_slice = item.slice;
        model.init_word(item.word, item.lane_mask);
        if (model.stimulus_errors > 0) begin
            fail($sformatf("bench stimulus: %s", model.last_stimulus_error));
            model.stimulus_errors = 0;
        end
        inits_accepted++;
    endfunction

    // Exactly one item is offered at a time, and the next one in the cycle
    // after a transfer, so bin_valid is high every cycle that vectors remain.
    always @(posedge clk) begin
        bit advance;
        advance = 1'b0;
        if (bin_valid === 1'b1 && seen_bin_ready === 1'b1) begin
            if (driver_enabled) begin
                vector_accepted(current_item);
                last_progress_cycle = cycle;
            end
            advance = 1'b1;
        end
        if (init_valid === 1'b1 && seen_init_ready === 1'b1) begin
            if (driver_enabled) begin
                init_accepted(current_item);
                last_progress_cycle = cycle;
            end
            advance = 1'b1;
        end
        if (current_valid && current_item.kind == ITEM_IDLE) begin
            idle_left--;
            if (idle_left <= 0) begin
                advance = 1'b1;
            end
        end
        if (!driver_enabled) begin
            current_valid = 1'b0;
            offer_nothing();
        end else if (!current_valid || advance) begin
            if (stream.items.size() > 0) begin
                current_item = stream.items.pop_front();
                current_valid = 1'b1;
                offer(current_item);
            end else begin
                current_valid = 1'b0;
                offer_nothing();
            end
        end
    end

    // Our own driver offers one kind of item at a time and holds it until taken.
    logic                       held_bin_valid;
    logic [LANES-1:0]           held_lane_valid;
    logic [SLOT_BITS*LANES-1:0] held_slot;
    logic                       held_picture_end;
    logic                       held_init_valid;
    logic [63:0]                held_init_word;
    logic [LANES-1:0]           held_init_mask;

    always @(posedge clk) begin
        if (checks_enabled && rst_n) begin
            assert (!(bin_valid && init_valid))
            else fail("bench driver: bin_valid and init_valid high together");
            if (held_bin_valid && !seen_bin_ready) begin
                assert (bin_valid && bin_lane_valid == held_lane_valid && bin_slot == held_slot
                        && bin_picture_end == held_picture_end)
                else fail("bench driver: a bin vector changed before its transfer");
            end
            if (held_init_valid && !seen_init_ready) begin
                assert (init_valid && init_word == held_init_word && init_lane_mask == held_init_mask)
                else fail("bench driver: an init word changed before its transfer");
            end
        end
    end

    always @(posedge clk) begin
        held_bin_valid <= bin_valid && !seen_bin_ready && driver_enabled;
        held_lane_valid <= bin_lane_valid;
        held_slot <= bin_slot;
        held_picture_end <= bin_picture_end;
        held_init_valid <= init_valid && !seen_init_ready && driver_enabled;
        held_init_word <= init_word;
        held_init_mask <= init_lane_mask;
    end

    // SCALE READY
    always @(posedge clk) begin
        if (scale_ready === 1'b0) begin
            ready_low_cycles <= ready_low_cycles + 1;
        end
        case (ready_mode)
            READY_HIGH: scale_ready <= 1'b1;
            READY_LOW: scale_ready <= 1'b0;
            READY_TOGGLE: scale_ready <= ~scale_ready;
            default: begin
                if (ready_hold_left > 0) begin
                    ready_hold_left--;
                    scale_ready <= 1'b0;
                end else if (ready_long_holds && ready_random.chance(1, 1500)) begin
                    ready_hold_left = ready_random.between(100, 600);
                    scale_ready <= 1'b0;
                end else begin
                    scale_ready <= ready_random.below(100) < ready_percent;
                end
            end
        endcase
    end

    // SCALE MONITOR
    always @(posedge clk) begin
        if (driver_resume_cycle == cycle) begin
            driver_enabled = 1'b1;
            scale_check_enabled = 1'b1;
        end
        if (checks_enabled && scale_check_enabled) begin
            if ($isunknown(seen_scale_valid)
                || (seen_scale_valid && $isunknown({seen_scale_bucket, seen_scale_value}))) begin
                fail("scale port unknown after reset");
            end
            if (scale_was_stalled && !(seen_scale_valid === 1'b1 && seen_scale_bucket === stalled_bucket
                                       && seen_scale_value === stalled_value)) begin
                fail($sformatf("scale %0d = 0x%03h changed or withdrew while scale_ready was low",
                               stalled_bucket, stalled_value));
            end
            if (seen_scale_valid === 1'b1 && scale_ready === 1'b1) begin
                check_scale();
            end
            scale_was_stalled = (seen_scale_valid === 1'b1 && scale_ready !== 1'b1);
            stalled_bucket = seen_scale_bucket;
            stalled_value = seen_scale_value;
        end else begin
            scale_was_stalled = 1'b0;
        end
    end

    function automatic void check_scale();
        scale_t wanted;
        longint latency;
        last_progress_cycle = cycle;
        last_scale_cycle = cycle;
        scales_received++;
        if (model.expected.size() == 0) begin
            fail($sformatf("unexpected scale: bucket %0d value 0x%03h", seen_scale_bucket, seen_scale_value));
            return;
        end
        wanted = model.expected.pop_front();
        if (seen_scale_bucket !== wanted.bucket || seen_scale_value !== wanted.value) begin
            fail($sformatf("picture %0d: scale bucket %0d value 0x%03h, expected bucket %0d value 0x%03h",
                           wanted.picture, seen_scale_bucket, seen_scale_value, wanted.bucket, wanted.value));
        end
        picture_received[wanted.picture]++;
        if (picture_received[wanted.picture] == model.picture_scales[wanted.picture]) begin
            latency = cycle - marker_cycle[wanted.picture];
            if (ready_low_cycles == marker_ready_low[wanted.picture]) begin
                if (latency > last_scale_latency_max) begin
                    last_scale_latency_max = latency;
                end
                if (latency > LAST_SCALE_LIMIT) begin
                    fail($sformatf("picture %0d: last scale %0d cycles after the marker", wanted.picture,
                                   latency));
                end
            end
        end
    endfunction

    // RESET AND PORT CHECKS
    logic init_offered;

    always @(posedge clk) begin
        init_offered <= (init_valid === 1'b1);
    end

    // Nothing is judged before the first reset has acted. From then on the
    // readies and scale_valid must be low while the core is in reset and
    // until its clear pass has ended, and cfg_ack while the port is in reset.
    always @(posedge clk) begin
        if (checks_enabled) begin
            if ($isunknown({seen_bin_ready, seen_init_ready})) begin
                fail("bin_ready or init_ready unknown after reset");
            end
            if (seen_bin_ready === 1'b1 && seen_init_ready === 1'b1) begin
                fail("bin_ready and init_ready high in the same cycle");
            end
            if (init_offered && seen_bin_ready === 1'b1) begin
                fail("bin_ready high in the cycle after init_valid was high");
            end
            if (cycle >= core_quiet_from && cycle < core_quiet_until) begin
                if (seen_bin_ready !== 1'b0 || seen_init_ready !== 1'b0) begin
                    fail($sformatf("ready high %0d cycles after the core reset began",
                                   cycle - core_quiet_from + SETTLE_EDGES));
                end
                if (seen_scale_valid !== 1'b0) begin
                    fail("scale_valid high during the core reset");
                end
            end
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_checks_enabled) begin
            if ($isunknown(seen_cfg_ack) || (seen_cfg_ack && $isunknown(seen_cfg_rdata))) begin
                fail("register port unknown after reset");
            end
            if (cfg_cycle >= cfg_quiet_from && cfg_cycle < cfg_quiet_until && seen_cfg_ack !== 1'b0) begin
                fail("cfg_ack high while the register port is in reset");
            end
        end
    end

    // RESETS
    // A core reset empties the driver and the model. The driver offers again
    // once the reset has acted, and nothing it offers may be taken before the
    // clear pass has ended.
    task automatic assert_core_reset();
        rst_n = 1'b0;
        core_reset_count++;
        driver_enabled = 1'b0;
        stream.items.delete();
        stream.pending_init.delete();
        driver_slice = -1;
        model.reset_core();
        scale_check_enabled = 1'b0;
        core_quiet_from = cycle + SETTLE_EDGES;
        core_quiet_until = RUN_CYCLE_LIMIT * 2;
        driver_resume_cycle = cycle + SETTLE_EDGES;
    endtask

    task automatic release_core_reset();
        rst_n = 1'b1;
        core_quiet_until = cycle + READY_LOW_AFTER_RELEASE;
    endtask

    task automatic assert_cfg_reset();
        cfg_rst_n = 1'b0;
        cfg_reset_count++;
        cfg_req <= 1'b0;
        cfg_quiet_from = cfg_cycle + SETTLE_EDGES;
        cfg_quiet_until = RUN_CYCLE_LIMIT * 2;
    endtask

    task automatic release_cfg_reset();
        cfg_rst_n = 1'b1;
        cfg_quiet_until = cfg_cycle + 2;
    endtask

    task automatic pulse_core_reset(real length_ns);
        assert_core_reset();
        #(length_ns);
        release_core_reset();
    endtask

    task automatic pulse_cfg_reset(real length_ns);
        assert_cfg_reset();
        #(length_ns);
        release_cfg_reset();
    endtask

    // Waits for the next clk edge, then a third of a period, so that a reset
    // pin never moves at an edge.
    task automatic between_edges();
        @(posedge clk);
        #(clk_period_ns / 3.0);
    endtask

    task automatic wait_core_ready();
        int waited;
        waited = 0;
        while (seen_bin_ready !== 1'b1 && seen_init_ready !== 1'b1 && waited < QUIET_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= QUIET_TIMEOUT) begin
            fail("neither ready rose after the core reset");
        end
    endtask

    // REGISTER PORT
    // A transfer lost to cfg_rst_n returns with acknowledged low. A write
    // enters the model at its acknowledge, unless a core reset came during it.
    // The port's inputs change CFG_DRIVE_NS after a cfg_clk edge. Driven at
    // the edge itself from this task, Verilator let the block take them at
    // that edge, one cycle before the simulator of the own checks did.
    task automatic cfg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acknowledged);
        int waited;
        int hold_cycles;
        int cfg_generation;
        int core_generation;

        acknowledged = 1'b0;
        read_data = '0;
        @(posedge cfg_clk);
        cfg_generation = cfg_reset_count;
        core_generation = core_reset_count;
        #(CFG_DRIVE_NS);
        cfg_write <= write;
        cfg_addr <= address;
        cfg_wdata <= data;
        cfg_req <= 1'b1;
        cfg_busy = 1'b1;
        cfg_busy_write = write;

        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (seen_cfg_ack !== 1'b1 && waited < CFG_TIMEOUT && cfg_generation == cfg_reset_count);
        if (cfg_generation != cfg_reset_count) begin
            cfg_busy = 1'b0;
            return;
        end
        if (waited >= CFG_TIMEOUT) begin
            fail($sformatf("register %0d: no acknowledge in %0d cfg_clk cycles", address, CFG_TIMEOUT));
            #(CFG_DRIVE_NS);
            cfg_req <= 1'b0;
            cfg_busy = 1'b0;
            return;
        end
        acknowledged = 1'b1;
        read_data = seen_cfg_rdata;
        last_progress_cycle = cycle;
        if (write) begin
            if (seen_cfg_rdata !== '0) begin
                fail($sformatf("register %0d: cfg_rdata 0x%08h after a write", address, seen_cfg_rdata));
            end
            if (core_generation == core_reset_count) begin
                model.write_register(address, data);
            end
        end
        hold_cycles = cfg_noise.below(4);
        for (int index = 0; index < hold_cycles && cfg_generation == cfg_reset_count; index++) begin
            @(posedge cfg_clk);
            if (cfg_generation == cfg_reset_count && seen_cfg_ack !== 1'b1) begin
                fail($sformatf("register %0d: cfg_ack fell while cfg_req was high", address));
            end
            if (!write && cfg_generation == cfg_reset_count && seen_cfg_rdata !== read_data) begin
                fail($sformatf("register %0d: cfg_rdata changed while cfg_ack was high", address));
            end
        end
        #(CFG_DRIVE_NS);
        cfg_req <= 1'b0;

        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
            if (!write && seen_cfg_ack === 1'b1 && seen_cfg_rdata !== read_data
                && cfg_generation == cfg_reset_count) begin
                fail($sformatf("register %0d: cfg_rdata changed while cfg_ack was high", address));
            end
        end while (seen_cfg_ack !== 1'b0 && waited < CFG_TIMEOUT && cfg_generation == cfg_reset_count);
        if (waited >= CFG_TIMEOUT) begin
            fail($sformatf("register %0d: cfg_ack stayed high after cfg_req fell", address));
        end
        #(CFG_DRIVE_NS);
        cfg_write <= cfg_noise.chance(1, 2);
        cfg_addr <= cfg_noise.below(16);
        cfg_wdata <= cfg_noise.next();
        cfg_busy = 1'b0;
    endtask

    task automatic write_register(logic [3:0] address, logic [31:0] data);
        logic [31:0] read_data;
        bit acknowledged;
        cfg_access(1'b1, address, data, read_data, acknowledged);
    endtask

    task automatic read_register(logic [3:0] address, output logic [31:0] data);
        bit acknowledged;
        cfg_access(1'b0, address, '0, data, acknowledged);
    endtask

    task automatic expect_register(logic [3:0] address, logic [31:0] wanted, string what);
        logic [31:0] data;
        read_register(address, data);
        if (data !== wanted) begin
            fail($sformatf("%s: register %0d reads 0x%08h, expected 0x%08h", what, address, data, wanted));
        end
    endtask

    task automatic set_refit_registers(logic [31:0] floor_value, logic [4:0] decay, logic [11:0] clamp_low,
                                       logic [11:0] clamp_high);
        write_register(ADDR_FLOOR, floor_value);
        write_register(ADDR_DECAY, {27'd0, decay});
        write_register(ADDR_CLAMP_LOW, {20'd0, clamp_low});
        write_register(ADDR_CLAMP_HIGH, {20'd0, clamp_high});
    endtask

    // Reads both sums of every bucket through a snapshot and compares them.
    task automatic check_sums(string when);
        logic [31:0] square;
        logic [31:0] cross_value;
        int mismatches;
        mismatches = 0;
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
            write_register(ADDR_SUM_INDEX, bucket);
            read_register(ADDR_SUM_SQUARE, square);
            read_register(ADDR_SUM_CROSS, cross_value);
            if (square !== model.square_sum[bucket] || cross_value !== model.cross_sum[bucket]) begin
                mismatches++;
                fail($sformatf("%s: bucket %0d sums 0x%08h 0x%08h, expected 0x%08h 0x%08h", when, bucket,
                               square, cross_value, model.square_sum[bucket], model.cross_sum[bucket]));
            end
        end
        $display("sums %s: %0d of %0d buckets match", when, BUCKETS - mismatches, BUCKETS);
    endtask

    // Waits until every item has been taken and every expected scale has
    // left, then lets the staging banks and the accumulate drain.
    task automatic wait_quiet();
        int waited;
        waited = 0;
        while ((stream.items.size() > 0 || current_valid || model.expected.size() > 0)
               && waited < QUIET_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= QUIET_TIMEOUT) begin
            fail($sformatf("not quiet after %0d cycles: %0d items left, %0d scales missing", QUIET_TIMEOUT,
                           stream.items.size(), model.expected.size()));
            finish_with_verdict();
        end
        repeat (300) @(posedge clk);
    endtask

    task automatic finish_run();
        ready_mode = READY_HIGH;
        wait_quiet();
        check_sums("end of run");
        finish_with_verdict();
    endtask

    // STIMULUS HELPERS
    // Each random draw stands in a statement of its own, so that every
    // simulator evaluates them in one order and builds the same stimulus.

    // A regular or bypass bin of a lane, with element and CU ends at random.
    function automatic void push_coder_bin(int lane, int context_index, bit bypass, bit bin);
        bit element_end;
        bit cu_end;
        int group;
        int block_class;
        int estimate;
        element_end = random.chance(1, 3);
        cu_end = element_end && random.chance(1, 3);
        group = random.below(16);
        block_class = random.below(8);
        estimate = random.below(4000);
        stream.push_slot(lane, stream.make_slot(context_index, bin, bypass, group, block_class, element_end, cu_end,
                                                estimate));
    endfunction

    // Bypass one in bypass_odds bins (never for 0), bin value 1 one in one_odds.
    function automatic void push_random_bin(int lane, int context_index, int bypass_odds, int one_odds);
        bit bypass;
        bit bin;
        bypass = 1'b0;
        if (bypass_odds > 0) begin
            bypass = random.chance(1, bypass_odds);
        end
        bin = random.chance(1, one_odds);
        push_coder_bin(lane, context_index, bypass, bin);
    endfunction

    // One bypass bin that ends an element and a CU in every lane.
    function automatic void close_lanes();
        for (int lane = 0; lane < LANES; lane++) begin
            int group;
            int block_class;
            int estimate;
            group = random.below(16);
            block_class = random.below(8);
            estimate = random.below(4000);
            stream.push_bypass_element(lane, group, block_class, 1, estimate, 1'b1);
        end
    endfunction

    // Pads the shorter lanes with one-bin CUs so that every lane ends in the same vector.
    function automatic void pad_lanes();
        int longest;
        longest = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (stream.lane_slots[lane].size() > longest) begin
                longest = stream.lane_slots[lane].size();
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            while (stream.lane_slots[lane].size() < longest) begin
                push_random_one_bin_cu(lane, 32, 96);
            end
        end
    endfunction

    function automatic void push_one_bin_cu(int lane, int bucket, int estimate);
        stream.push_element(lane, bucket >> 3, bucket & 7, 1, estimate, 1'b1);
    endfunction

    function automatic void push_random_one_bin_cu(int lane, int estimate_low, int estimate_high);
        int bucket;
        int estimate;
        bucket = random.below(BUCKETS);
        estimate = random.between(estimate_low, estimate_high);
        push_one_bin_cu(lane, bucket, estimate);
    endfunction

    // Words 0 to 3 hold contexts at the ends of the probability range:
    // rLPS of 4 from either side, and the widest LPS interval.
    function automatic void push_corner_words(logic [LANES-1:0] lane_mask);
        stream.push_init(0, '{4'd15, 14'd0, 10'd0}, '{4'd15, 14'd0, 10'd0}, lane_mask);
        stream.push_init(1, '{4'd0, 14'd16383, 10'd1023}, '{4'd0, 14'd16383, 10'd1023}, lane_mask);
        stream.push_init(2, '{4'd5, 14'd16383, 10'd0}, '{4'd9, 14'd0, 10'd1023}, lane_mask);
        stream.push_init(3, '{4'd3, 14'd16, 10'd1023}, '{4'd12, 14'd16383, 10'd1023}, lane_mask);
    endfunction

    function automatic void push_short_picture(int cus_per_lane, int max_elements, int max_length);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < cus_per_lane; index++) begin
                stream.push_short_cu(lane, max_elements, max_length, 15);
            end
        end
        stream.flush(1'b1);
    endfunction

    // TEST: WORKLOAD
    task automatic test_workload();
        logic [31:0] stall_queue;
        logic [31:0] stall_refit;
        logic [31:0] stall_egress;
        real lane_bins_per_cycle;

        stream.scramble_unread = 1'b0;
        for (int picture = 0; picture < 2; picture++) begin
            stream.push_init_stream('1, 0);
            stream.push_workload_picture(10000);
        end
        wait_quiet();

        lane_bins_per_cycle = real'(bins_accepted) / (LANES * real'(last_scale_cycle - first_vector_cycle + 1));
        $display("FIGURE lane_bins_per_cycle %0.4f", lane_bins_per_cycle);
        $display("FIGURE marker_to_last_scale_max %0d", last_scale_latency_max);
        read_register(ADDR_STALL_QUEUE, stall_queue);
        read_register(ADDR_STALL_REFIT, stall_refit);
        read_register(ADDR_STALL_EGRESS, stall_egress);
        $display("FIGURE stall_queue_cycles %0d", stall_queue);
        $display("FIGURE stall_refit_cycles %0d", stall_refit);
        $display("FIGURE stall_egress_cycles %0d", stall_egress);
        if (stall_egress !== 0) begin
            fail($sformatf("STALL_EGRESS %0d with scale_ready held high", stall_egress));
        end
        finish_run();
    endtask

    // TEST: CODER
    task automatic test_coder();
        stream.push_init_stream('1, 0);
        push_corner_words('1);

        // SIBLINGS AND REPEATS
        for (int distance = 1; distance <= 4; distance++) begin
            for (int round = 0; round < 8; round++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    int word;
                    int first;
                    word = 8 + random.below(248);
                    first = 2 * word + random.below(2);
                    push_coder_bin(lane, first, 1'b0, random.chance(1, 2));
                    for (int filler = 1; filler < distance; filler++) begin
                        push_random_bin(lane, 16 + random.below(496), 6, 2);
                    end
                    push_coder_bin(lane, first ^ 1, 1'b0, random.chance(1, 2));
                end
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            int context_index;
            int word;
            context_index = 16 + random.below(496);
            for (int index = 0; index < 24; index++) begin
                push_coder_bin(lane, context_index, index % 5 == 4, random.chance(1, 3));
            end
            word = 8 + random.below(248);
            for (int index = 0; index < 16; index++) begin
                push_coder_bin(lane, 2 * word + (index & 1), 1'b0, random.chance(1, 2));
            end
        end
        close_lanes();
        stream.flush(1'b1);

        // RANGE CORNERS
        // Context 0 steps the range down by 4 to the 256 boundary, context 1
        // takes the smallest LPS interval, and words 1 to 3 the other corners.
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 70; index++) begin
                push_coder_bin(lane, 0, 1'b0, 1'b0);
            end
            push_coder_bin(lane, 1, 1'b0, 1'b1);
            for (int index = 0; index < 40; index++) begin
                push_random_bin(lane, 2 + random.below(6), 8, 2);
            end
        end
        close_lanes();
        stream.flush(1'b0);

        // EVERY SHIFT INDEX
        // Words 4 to 11 hold contexts 8 to 23 with shift indices 0 to 15.
        stream.begin_slice();
        for (int word = 4; word < 12; word++) begin
            context_t odd_context;
            context_t even_context;
            odd_context = stream.random_context();
            even_context = stream.random_context();
            even_context.shift_index = 2 * (word - 4);
            odd_context.shift_index = 2 * (word - 4) + 1;
            stream.push_init(word, odd_context, even_context, '1);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 160; index++) begin
                push_random_bin(lane, 8 + random.below(16), 10, 2);
            end
        end
        close_lanes();
        stream.flush(1'b0);

        // SATURATION
        // Lane 0 codes 1,100 bypass bins in one element, past 0xFFFF. Lane 1
        // codes LPS bins on fresh corner contexts. Lane 2 stages five large
        // elements of one group, so both staged sums saturate.
        stream.begin_slice();
        push_corner_words('1);
        stream.push_bypass_element(0, 3, 6, 1100, 16'hFFFF, 1'b1);
        for (int index = 0; index < 300; index++) begin
            stream.push_slot(1, stream.make_slot(index % 2, 1'b1, 1'b0, 4, 2, index == 299, index == 299, 16'h8000));
        end
        for (int element = 0; element < 5; element++) begin
            stream.push_bypass_element(2, 9, 1, 300, 16'hF000, element == 4);
        end
        for (int element = 0; element < 12; element++) begin
            stream.push_element(3, 11, 4, 8, 16'h0FFF, element == 11);
        end
        stream.flush(1'b1);
        wait_quiet();

        for (int shifts = 0; shifts < 7; shifts++) begin
            if (model.shift_counts[shifts] == 0) begin
                fail($sformatf("bench stimulus: no regular bin renormalized by %0d", shifts));
            end
        end
        for (int shift_index = 0; shift_index < 16; shift_index++) begin
            if (!model.shift_index_coded[shift_index]) begin
                fail($sformatf("bench stimulus: no regular bin with shift index %0d", shift_index));
            end
        end
        finish_run();
    endtask

    // TEST: REFIT
    logic [63:0] refit_cases[0:255];

    function automatic void push_refit_cases(int phase);
        int lane;
        lane = 0;
        for (int row = 0; row < 256; row++) begin
            logic [7:0]  row_phase;
            logic [7:0]  bucket;
            logic [15:0] estimate;
            logic [15:0] length;
            logic [15:0] count;
            {row_phase, bucket, estimate, length, count} = refit_cases[row];
            if (row_phase == phase) begin
                for (int index = 0; index < count; index++) begin
                    stream.push_bypass_element(lane, bucket[6:3], bucket[2:0], length, estimate, 1'b1);
                    lane = (lane + 1) % LANES;
                end
            end
        end
    endfunction

    task automatic test_refit();
        int rows;

        for (int row = 0; row < 256; row++) begin
            refit_cases[row] = '0;
        end
        $readmemh("tests/cases/refit_cases.hex", refit_cases);
        rows = 0;
        for (int row = 0; row < 256; row++) begin
            if (refit_cases[row][15:0] != 0) begin
                rows++;
            end
        end
        if (rows == 0) begin
            fail("no refit cases read from tests/cases/refit_cases.hex");
            finish_with_verdict();
        end
        stream.push_init_stream('1, 0);

        // TABLE PHASES
        for (int phase = 0; phase <= 3; phase++) begin
            case (phase)
                1: set_refit_registers(1000, 0, 12'h100, 12'hFFF);
                2: set_refit_registers(64, 31, 12'h800, 12'h400);
                3: set_refit_registers(64, 1, 12'h000, 12'hFFF);
                default: ;
            endcase
            if (phase == 3) begin
                // Bucket 43 gets seventy MPS bins at estimate 8, whose cross
                // terms all truncate to 0, so q is 0 against CLAMP_LOW 0.
                stream.begin_slice();
                stream.push_init(0, '{4'd15, 14'd0, 10'd0}, '{4'd15, 14'd0, 10'd0}, 4'b0001);
                for (int index = 0; index < 70; index++) begin
                    stream.push_slot(0, stream.make_slot(0, 1'b0, 1'b0, 5, 3, 1'b1, 1'b1, 8));
                end
            end
            push_refit_cases(phase);
            stream.flush(1'b1);
            wait_quiet();
        end
        if (model.square_sum[43] == 0 || model.cross_sum[43] != 0) begin
            fail("bench stimulus: bucket 43 did not get a zero cross sum");
        end

        // SATURATED SUMS
        // Fresh corner contexts make each LPS bin cost about six bits, so
        // 22 CUs of 200 bins a lane take both sums of bucket 127 past 2^32.
        set_refit_registers(64, 2, 12'h100, 12'hFFF);
        stream.begin_slice();
        for (int word = 0; word < 256; word++) begin
            stream.push_init(word, '{4'd15, 14'd0, 10'd0}, '{4'd15, 14'd0, 10'd0}, '1);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            int context_index;
            context_index = 0;
            for (int unit = 0; unit < 22; unit++) begin
                for (int index = 0; index < 200; index++) begin
                    stream.push_slot(lane, stream.make_slot(context_index, 1'b1, 1'b0, 15, 7, index == 199,
                                                            index == 199, 16'hFFFF));
                    context_index = (context_index + 1) % CONTEXTS;
                end
            end
        end
        stream.flush(1'b1);
        wait_quiet();
        if (model.square_sum[127] !== 32'hC000_0000 || model.cross_sum[127] !== 32'hC000_0000) begin
            fail("bench stimulus: the saturation case did not saturate both sums of bucket 127");
        end
        finish_run();
    endtask

    // TEST: MARKER
    task automatic test_marker();
        stream.push_init_stream('1, 0);

        // CU ENDS IN EVERY LANE WITH THE MARKER
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 40; index++) begin
                stream.push_short_cu(lane, 3, 3, 15);
            end
        end
        pad_lanes();
        stream.flush(1'b1);

        // BACK-TO-BACK MARKERS
        for (int picture = 0; picture < 3; picture++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                push_random_one_bin_cu(lane, 100, 2000);
            end
            stream.flush(1'b1);
        end

        // MARKER FOLLOWED BY A ONE-BIN CU
        for (int round = 0; round < 4; round++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int index = 0; index < 6; index++) begin
                    stream.push_short_cu(lane, 2, 3, 15);
                end
            end
            pad_lanes();
            stream.flush(1'b1);
            for (int lane = 0; lane < LANES; lane++) begin
                push_random_one_bin_cu(lane, 100, 2000);
            end
            stream.flush(1'b0);
        end

        // BACK-TO-BACK ONE-BIN CUS
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 300; index++) begin
                push_random_one_bin_cu(lane, 32, 4000);
            end
        end
        stream.flush(1'b1);

        // OPEN CUS CLOSED BY THE MARKER
        // The lanes end at different vectors and leave their CUs open, so
        // the marker takes each lane's class from a bin of an earlier vector.
        for (int lane = 0; lane < LANES; lane++) begin
            for (int element = 0; element <= lane; element++) begin
                int length;
                int group;
                int block_class;
                int estimate;
                length = random.between(1, 5);
                group = random.below(16);
                block_class = random.below(8);
                estimate = random.between(32 * length, 96 * length);
                stream.push_element(lane, group, block_class, length, estimate, 1'b0);
            end
        end
        stream.flush(1'b0);
        stream.push_empty_vector(1'b1);

        // MARKER WITH LANES IDLE OR OPEN
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 10 + 3 * lane; index++) begin
                stream.push_short_cu(lane, 2, 2, 15);
            end
            if (lane % 2 == 1) begin
                int group;
                int block_class;
                group = random.below(16);
                block_class = random.below(8);
                stream.push_element(lane, group, block_class, 2, 100, 1'b0);
            end
        end
        stream.flush(1'b1);

        // EMPTY PICTURES AND A DECAY OF 0
        wait_quiet();
        write_register(ADDR_DECAY, 1);
        stream.push_empty_vector(1'b1);
        wait_quiet();
        write_register(ADDR_DECAY, 0);
        stream.push_empty_vector(1'b1);
        stream.push_empty_vector(1'b1);
        stream.push_empty_vector(1'b1);
        wait_quiet();

        // ALL BUCKETS UNDER FLOOR, THEN TRAFFIC AT ONCE
        set_refit_registers(32'h1_0000, 2, 12'h100, 12'hFFF);
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
            int length;
            int estimate;
            length = random.between(1, 3);
            estimate = random.between(100, 1000);
            stream.push_bypass_element(bucket % LANES, bucket >> 3, bucket & 7, length, estimate, 1'b1);
        end
        stream.flush(1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 40; index++) begin
                push_random_one_bin_cu(lane, 100, 1000);
            end
        end
        stream.flush(1'b1);
        wait_quiet();

        // BUCKETS 0 TO 60, THEN TRAFFIC AT ONCE
        write_register(ADDR_FLOOR, 64);
        for (int bucket = 0; bucket <= 60; bucket++) begin
            int length;
            int estimate;
            length = random.between(1, 3);
            estimate = random.between(200, 2000);
            stream.push_bypass_element(bucket % LANES, bucket >> 3, bucket & 7, length, estimate, 1'b1);
        end
        stream.flush(1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 30; index++) begin
                push_random_one_bin_cu(lane, 100, 3000);
            end
        end
        stream.flush(1'b1);
        wait_quiet();

        // EMPTY PICTURE RIGHT AFTER A PICTURE
        push_short_picture(20, 3, 3);
        stream.push_empty_vector(1'b1);
        finish_run();
    endtask

    // TEST: RANDOM
    task automatic test_random();
        stream.lane_skip_percent = 15;
        stream.idle_percent = 5;
        stream.idle_max = 6;
        stream.wide_estimate_percent = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        ready_long_holds = 1'b1;

        stream.push_init_stream('1, 10);
        for (int picture = 0; picture < 8; picture++) begin
            int vectors;
            vectors = random.between(300, 1500);
            for (int lane = 0; lane < LANES; lane++) begin
                while (stream.lane_slots[lane].size() < vectors) begin
                    stream.push_short_cu(lane, 3, 4, 15);
                end
            end
            stream.flush(1'b1);
            if (random.chance(1, 3)) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    push_random_one_bin_cu(lane, 32, 4000);
                end
                stream.flush(1'b1);
            end
            if (random.chance(1, 2)) begin
                int words;
                logic [LANES-1:0] lane_mask;
                words = random.between(8, 64);
                lane_mask = random.below(16);
                stream.begin_slice();
                for (int index = 0; index < words; index++) begin
                    stream.push_random_init(random.below(256), lane_mask);
                    if (random.chance(1, 6)) begin
                        stream.push_idle(random.between(1, 3));
                    end
                end
            end
            if (random.chance(1, 3)) begin
                logic [31:0] floor_value;
                logic [4:0]  decay;
                logic [11:0] clamp_low;
                logic [11:0] clamp_high;
                floor_value = random.below(4000);
                decay = random.below(9);
                clamp_low = random.below(1024);
                clamp_high = random.between(2048, 4095);
                if (random.chance(1, 8)) begin
                    clamp_low = random.between(2048, 4095);
                    clamp_high = random.below(2048);
                end
                ready_mode = READY_HIGH;
                wait_quiet();
                set_refit_registers(floor_value, decay, clamp_low, clamp_high);
                ready_mode = READY_RANDOM;
            end
        end
        finish_run();
    endtask

    // TEST: BACKPRESSURE
    // Three pictures end back to back while scale_ready is held low, so the
    // second and third passes meet a full scale FIFO.
    task automatic test_backpressure();
        logic [31:0] stall_egress;
        int waited;

        ready_mode = READY_LOW;
        stream.push_init_stream('1, 0);
        for (int round = 0; round < 2; round++) begin
            for (int bucket = 0; bucket < BUCKETS; bucket++) begin
                push_one_bin_cu(bucket % LANES, bucket, random.between(256, 4000));
            end
        end
        stream.flush(1'b1);
        for (int picture = 0; picture < 2; picture++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                push_random_one_bin_cu(lane, 256, 4000);
            end
            stream.flush(1'b1);
        end
        push_short_picture(30, 3, 3);

        waited = 0;
        while (seen_scale_valid !== 1'b1 && waited < QUIET_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        repeat (3000) @(posedge clk);
        read_register(ADDR_STALL_EGRESS, stall_egress);
        if (stall_egress == 0) begin
            fail("STALL_EGRESS is 0 while scale_ready is held low");
        end
        ready_mode = READY_HIGH;
        repeat (20) @(posedge clk);
        ready_mode = READY_LOW;
        repeat (500) @(posedge clk);
        ready_mode = READY_TOGGLE;
        repeat (400) @(posedge clk);
        ready_mode = READY_RANDOM;
        ready_percent = 20;
        ready_long_holds = 1'b0;
        push_short_picture(30, 3, 3);
        push_short_picture(2, 1, 1);
        repeat (2000) @(posedge clk);
        finish_run();
    endtask

    // TEST: INIT
    task automatic test_init();
        stream.push_init_stream('1, 25);
        push_short_picture(20, 3, 3);

        // INIT RIGHT AFTER THE LAST VECTOR OF A SLICE
        for (int gap = 0; gap <= 6; gap++) begin
            int word;
            word = 16 + gap;
            for (int lane = 0; lane < LANES; lane++) begin
                for (int index = 0; index < 12; index++) begin
                    push_random_bin(lane, 64 + random.below(448), 8, 2);
                end
            end
            close_lanes();
            stream.flush(1'b0);
            stream.push_idle(gap);
            for (int lane = 0; lane < LANES; lane++) begin
                bit bin;
                int group;
                int block_class;
                int estimate;
                bin = random.chance(1, 2);
                group = random.below(16);
                block_class = random.below(8);
                estimate = random.below(4000);
                stream.push_slot(lane, stream.make_slot(2 * word + (lane & 1), bin, 1'b0, group, block_class, 1'b1,
                                                        1'b1, estimate));
            end
            stream.flush(1'b0);
            stream.begin_slice();
            stream.push_random_init(word, '1);
            stream.push_random_init(32 + random.below(224), '1);
            for (int lane = 0; lane < LANES; lane++) begin
                for (int index = 0; index < 6; index++) begin
                    push_random_bin(lane, 2 * word + random.below(2), 0, 2);
                end
            end
            close_lanes();
            stream.flush(1'b0);
        end
        stream.push_empty_vector(1'b1);

        // LANE MASKS AND REPEATED ADDRESSES
        for (int mask = 0; mask < 16; mask++) begin
            int words[$];
            int word_count;
            word_count = random.between(4, 10);
            for (int index = 0; index < word_count; index++) begin
                words.push_back(random.below(256));
            end
            words.push_back(words[0]);
            stream.begin_slice();
            foreach (words[index]) begin
                stream.push_random_init(words[index], mask);
                if (random.chance(1, 3)) begin
                    stream.push_idle(random.between(1, 3));
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                foreach (words[index]) begin
                    for (int half = 0; half < 2; half++) begin
                        push_coder_bin(lane, 2 * words[index] + half, 1'b0, random.chance(1, 2));
                        push_random_bin(lane, 2 * words[index] + half, 4, 2);
                    end
                end
            end
            close_lanes();
            stream.lane_skip_percent = (mask % 3 == 0) ? 20 : 0;
            stream.flush(mask % 4 == 3);
            stream.lane_skip_percent = 0;
            stream.push_idle(random.below(4));
        end
        push_short_picture(10, 2, 3);
        finish_run();
    endtask

    // TEST: REGISTERS
    task automatic test_registers();
        logic [31:0] stall_count;
        longint      stalled_cycles;
        longint      release_cycle;
        longint      scales_before;
        int          waited;

        // SUMS RIGHT AFTER RESET
        // The startup reset has just ended, so these snapshots wait for the clear pass.
        for (int index = 0; index < 3; index++) begin
            int bucket;
            bucket = (index == 0) ? 127 : (index == 1) ? 0 : 64;
            write_register(ADDR_SUM_INDEX, bucket);
            expect_register(ADDR_SUM_SQUARE, 0, "square sum after reset");
            expect_register(ADDR_SUM_CROSS, 0, "cross sum after reset");
        end

        // RESET VALUES
        expect_register(ADDR_FLOOR, 32'h40, "reset value");
        expect_register(ADDR_DECAY, 32'h2, "reset value");
        expect_register(ADDR_CLAMP_LOW, 32'h100, "reset value");
        expect_register(ADDR_CLAMP_HIGH, 32'hFFF, "reset value");
        expect_register(ADDR_STALL_QUEUE, 0, "reset value");
        expect_register(ADDR_STALL_REFIT, 0, "reset value");
        expect_register(ADDR_STALL_EGRESS, 0, "reset value");
        expect_register(ADDR_SUM_INDEX, 64, "index written");
        for (int address = 10; address < 16; address++) begin
            expect_register(address, 0, "unused address");
        end

        // WIDTHS
        for (int index = 0; index < 4; index++) begin
            logic [31:0] pattern;
            case (index)
                0: pattern = 32'hFFFF_FFFF;
                1: pattern = 32'h0;
                2: pattern = 32'hA5A5_5A5A;
                default: pattern = 32'h5A5A_A5A5;
            endcase
            for (int address = 0; address < 16; address++) begin
                write_register(address, pattern);
            end
            expect_register(ADDR_FLOOR, pattern, "FLOOR written");
            expect_register(ADDR_DECAY, pattern & 32'h1F, "DECAY written");
            expect_register(ADDR_CLAMP_LOW, pattern & 32'hFFF, "CLAMP_LOW written");
            expect_register(ADDR_CLAMP_HIGH, pattern & 32'hFFF, "CLAMP_HIGH written");
            expect_register(ADDR_STALL_QUEUE, 0, "STALL_QUEUE written");
            expect_register(ADDR_STALL_REFIT, 0, "STALL_REFIT written");
            expect_register(ADDR_STALL_EGRESS, 0, "STALL_EGRESS written");
            expect_register(ADDR_SUM_INDEX, pattern & 32'h7F, "SUM_INDEX written");
            expect_register(ADDR_SUM_SQUARE, 0, "SUM_SQUARE written");
            expect_register(ADDR_SUM_CROSS, 0, "SUM_CROSS written");
            for (int address = 10; address < 16; address++) begin
                expect_register(address, 0, "unused address written");
            end
        end
        set_refit_registers(32'h40, 2, 12'h100, 12'hFFF);

        // READS DURING TRAFFIC
        stream.push_init_stream('1, 0);
        push_short_picture(200, 3, 4);
        repeat (300) @(posedge clk);
        expect_register(ADDR_FLOOR, 32'h40, "FLOOR during traffic");
        write_register(ADDR_SUM_INDEX, 5);
        wait_quiet();
        check_sums("after the first picture");

        // EGRESS COUNTER
        // Cleared while idle, then compared with the cycles in which a scale
        // waited: held off for 200 cycles after the first scale, then at random.
        write_register(ADDR_STALL_EGRESS, 0);
        ready_mode = READY_LOW;
        push_short_picture(50, 2, 3);
        stalled_cycles = 0;
        release_cycle = -1;
        waited = 0;
        while ((stream.items.size() > 0 || current_valid || model.expected.size() > 0)
               && waited < QUIET_TIMEOUT) begin
            @(posedge clk);
            waited++;
            if (seen_scale_valid === 1'b1 && scale_ready !== 1'b1) begin
                stalled_cycles++;
            end
            if (seen_scale_valid === 1'b1 && release_cycle < 0) begin
                release_cycle = cycle + 200;
            end
            if (cycle == release_cycle) begin
                ready_mode = READY_RANDOM;
                ready_percent = 30;
                ready_long_holds = 1'b0;
            end
        end
        ready_mode = READY_HIGH;
        repeat (300) @(posedge clk);
        read_register(ADDR_STALL_EGRESS, stall_count);
        $display("STALL_EGRESS %0d, cycles with a scale waiting %0d", stall_count, stalled_cycles);
        if (stall_count != stalled_cycles) begin
            fail($sformatf("STALL_EGRESS %0d, but a scale waited in %0d cycles", stall_count, stalled_cycles));
        end
        write_register(ADDR_STALL_EGRESS, 1);
        expect_register(ADDR_STALL_EGRESS, 0, "STALL_EGRESS after a clear");

        // REFIT AND QUEUE COUNTERS
        write_register(ADDR_STALL_REFIT, 0);
        write_register(ADDR_STALL_QUEUE, 0);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 200; index++) begin
                push_random_one_bin_cu(lane, 32, 4000);
            end
        end
        stream.flush(1'b1);
        wait_quiet();
        read_register(ADDR_STALL_REFIT, stall_count);
        $display("STALL_REFIT %0d for one picture", stall_count);
        if (stall_count < BUCKETS || stall_count > LAST_SCALE_LIMIT) begin
            fail($sformatf("STALL_REFIT %0d for one refit pass", stall_count));
        end
        read_register(ADDR_STALL_QUEUE, stall_count);
        $display("STALL_QUEUE %0d for 200 one-bin CUs a lane", stall_count);
        if (stall_count == 0 || stall_count > 200 * LANES) begin
            fail($sformatf("STALL_QUEUE %0d for 200 one-bin CUs a lane", stall_count));
        end
        write_register(ADDR_STALL_QUEUE, 0);
        write_register(ADDR_STALL_REFIT, 0);
        repeat (100) @(posedge clk);
        expect_register(ADDR_STALL_QUEUE, 0, "STALL_QUEUE while idle");
        expect_register(ADDR_STALL_REFIT, 0, "STALL_REFIT while idle");

        // WRITES DURING A REFIT
        // Taken after the window opened, so they apply to the next picture.
        ready_mode = READY_RANDOM;
        ready_percent = 40;
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
            push_one_bin_cu(bucket % LANES, bucket, random.between(64, 4000));
        end
        scales_before = scales_received;
        stream.flush(1'b1);
        while (scales_received == scales_before) begin
            @(posedge clk);
        end
        set_refit_registers(32'h800, 3, 12'h200, 12'hE00);
        ready_mode = READY_HIGH;
        wait_quiet();
        push_short_picture(60, 3, 4);
        finish_run();
    endtask

    // TEST: RESETS
    // One register transfer raced against a core reset that starts a given
    // number of clk cycles after cfg_req rises.
    task automatic race_core_reset(bit write, int offset);
        logic [31:0] data;
        logic [31:0] final_value;
        bit acknowledged;

        write_register(ADDR_FLOOR, 32'h1234);
        fork
            cfg_access(write, ADDR_FLOOR, 32'h5678, data, acknowledged);
            begin
                @(posedge cfg_req);
                repeat (offset) @(posedge clk);
                #(clk_period_ns / 3.0);
                pulse_core_reset(core_reset_ns);
            end
        join
        if (!acknowledged) begin
            fail($sformatf("core reset %0d cycles into a transfer: no acknowledge", offset));
        end
        if (!write && data !== 32'h1234 && data !== 32'h40) begin
            fail($sformatf("core reset %0d cycles into a read: FLOOR read 0x%08h", offset, data));
        end
        wait_core_ready();
        read_register(ADDR_FLOOR, final_value);
        if (write && final_value !== 32'h5678 && final_value !== 32'h40) begin
            fail($sformatf("core reset %0d cycles into a write: FLOOR is 0x%08h", offset, final_value));
        end
        if (!write && final_value !== 32'h40) begin
            fail($sformatf("core reset %0d cycles into a read: FLOOR is 0x%08h", offset, final_value));
        end
        model.floor_value = final_value;
    endtask

    task automatic race_snapshot_reset(int offset);
        logic [31:0] data;
        bit acknowledged;

        for (int lane = 0; lane < LANES; lane++) begin
            stream.push_bypass_element(lane, 2, 5, 3, 16'h4000, 1'b1);
        end
        stream.flush(1'b0);
        repeat (40) @(posedge clk);
        fork
            cfg_access(1'b1, ADDR_SUM_INDEX, 21, data, acknowledged);
            begin
                @(posedge cfg_req);
                repeat (offset) @(posedge clk);
                #(clk_period_ns / 3.0);
                pulse_core_reset(core_reset_ns);
            end
        join
        if (!acknowledged) begin
            fail($sformatf("core reset %0d cycles into a snapshot: no acknowledge", offset));
        end
        wait_core_ready();
        expect_register(ADDR_SUM_SQUARE, 0, $sformatf("snapshot raced by a core reset at %0d", offset));
    endtask

    task automatic test_resets();
        logic [31:0] data;
        int transfer_cycles;
        int filled_bucket;
        longint start_cycle;

        // CORE RESET IN MID-TRAFFIC
        // The first picture's refit runs and the second picture streams in.
        // Init words are offered during the reset and across its release,
        // and a register read raised during the reset is taken after it.
        stream.push_init_stream('1, 0);
        push_short_picture(100, 3, 4);
        push_short_picture(400, 3, 4);
        write_register(ADDR_FLOOR, 32'h1234);
        while (model.pictures < 1) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        between_edges();
        fork
            pulse_core_reset(core_reset_ns);
            begin
                #(clk_period_ns);
                stream.push_init_stream('1, 0);
                #(core_reset_ns / 2.0);
                read_register(ADDR_FLOOR, data);
                if (data !== 32'h40) begin
                    fail($sformatf("FLOOR read raised during a core reset: 0x%08h", data));
                end
            end
        join
        push_short_picture(100, 3, 4);
        wait_quiet();
        check_sums("after a core reset");

        // ACCESS IN THE FIRST CYCLE AFTER A CORE RESET
        // The snapshot of a bucket that held data waits for the clear pass.
        write_register(ADDR_CLAMP_LOW, 32'h321);
        push_short_picture(300, 3, 4);
        repeat (150) @(posedge clk);
        filled_bucket = 0;
        for (int bucket = BUCKETS - 1; bucket >= 0; bucket--) begin
            if (model.square_sum[bucket] != 0) begin
                filled_bucket = bucket;
            end
        end
        between_edges();
        pulse_core_reset(core_reset_ns);
        write_register(ADDR_SUM_INDEX, filled_bucket);
        expect_register(ADDR_SUM_SQUARE, 0, "square sum read right after a core reset");
        expect_register(ADDR_SUM_CROSS, 0, "cross sum read right after a core reset");
        expect_register(ADDR_CLAMP_LOW, 32'h100, "CLAMP_LOW after a core reset");
        stream.push_init_stream('1, 0);
        push_short_picture(100, 3, 4);
        wait_quiet();

        // CORE RESET WITH CLOSED STAGING BANKS
        // One-bin CUs in every lane keep the queue stall on, so closed banks
        // are waiting to drain when the reset comes.
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 200; index++) begin
                push_random_one_bin_cu(lane, 32, 4000);
            end
        end
        stream.flush(1'b0);
        repeat (120) @(posedge clk);
        between_edges();
        pulse_core_reset(core_reset_ns);
        stream.push_init_stream('1, 0);
        push_short_picture(100, 3, 4);
        wait_quiet();
        check_sums("after a core reset with closed banks");

        // REGISTER PORT RESET IN MID-TRAFFIC
        write_register(ADDR_DECAY, 3);
        push_short_picture(300, 3, 4);
        repeat (100) @(posedge clk);
        fork
            read_register(ADDR_FLOOR, data);
            begin
                @(posedge cfg_req);
                repeat (2) @(posedge cfg_clk);
                #(1.7);
                pulse_cfg_reset(cfg_reset_ns);
                expect_register(ADDR_DECAY, 3, "DECAY in the first cycle after a register port reset");
            end
        join
        fork
            begin
                #(2.3);
                pulse_cfg_reset(cfg_reset_ns);
            end
            begin
                // raised during the reset and held across its release
                #(cfg_reset_ns / 2.0);
                expect_register(ADDR_FLOOR, 32'h40, "FLOOR read across a register port reset");
            end
        join
        wait_quiet();

        // BOTH RESETS TOGETHER
        push_short_picture(300, 3, 4);
        repeat (150) @(posedge clk);
        between_edges();
        fork
            pulse_core_reset(core_reset_ns);
            pulse_cfg_reset(cfg_reset_ns);
        join
        stream.push_init_stream('1, 0);
        expect_register(ADDR_DECAY, 2, "DECAY in the first cycle after both resets");
        push_short_picture(100, 3, 4);
        wait_quiet();

        // CORE RESET AT EACH CYCLE OF A TRANSFER
        start_cycle = cycle;
        write_register(ADDR_FLOOR, 32'h40);
        transfer_cycles = int'(cycle - start_cycle) + 8;
        $display("one register write takes about %0d clk cycles", transfer_cycles - 8);
        for (int offset = 0; offset <= transfer_cycles; offset++) begin
            race_core_reset(1'b0, offset);
            race_core_reset(1'b1, offset);
        end
        for (int offset = 0; offset <= transfer_cycles; offset += 3) begin
            race_snapshot_reset(offset);
        end

        stream.push_init_stream('1, 0);
        push_short_picture(100, 3, 4);
        finish_run();
    endtask

    // TEST: BURST
    task automatic measure_burst(string name);
        longint bins_before;
        real lane_bins_per_cycle;
        bins_before = bins_accepted;
        first_vector_cycle = -1;
        wait_quiet();
        lane_bins_per_cycle = real'(bins_accepted - bins_before)
                              / (LANES * real'(last_vector_cycle - first_vector_cycle + 1));
        $display("FIGURE %s_lane_bins_per_cycle %0.4f", name, lane_bins_per_cycle);
    endtask

    // The served lane is granted alone twice, so the round robin searches
    // from the waiting lane next. The contender and the waiting lane then
    // close four-group CUs in one vector, and the waiting lane follows with
    // two one-bin CUs, the second of which must wait for a free bank.
    task automatic merge_order_case(int rotation, output logic [31:0] stall_queue);
        int served;
        int contender;
        int waiting;
        served = (rotation + 1) % LANES;
        contender = rotation % LANES;
        waiting = (rotation + 2) % LANES;

        write_register(ADDR_STALL_QUEUE, 0);
        for (int index = 0; index < 2; index++) begin
            push_one_bin_cu(served, 9, random.between(64, 4000));
            stream.flush(1'b0);
            stream.push_idle(30);
        end
        for (int element = 0; element < 4; element++) begin
            stream.push_element(contender, 4 * element, 3, 1, random.between(32, 96), element == 3);
            stream.push_element(waiting, 4 * element + 1, 4, 1, random.between(32, 96), element == 3);
        end
        push_one_bin_cu(waiting, 8 * 6 + 4, random.between(64, 4000));
        push_one_bin_cu(waiting, 8 * 7 + 4, random.between(64, 4000));
        stream.flush(1'b0);
        wait_quiet();
        read_register(ADDR_STALL_QUEUE, stall_queue);
    endtask

    task automatic test_burst();
        logic [31:0] stall_queue[LANES];

        stream.scramble_unread = 1'b0;
        stream.push_init_stream('1, 0);
        wait_quiet();

        // MERGE DISTANCES
        // Lane 0 alone sends bucket 77 every first to fourth observation and
        // in CUs of one to four bins. Then all lanes hit it in one vector,
        // and in pairs of lanes two and three apart.
        for (int distance = 1; distance <= 4; distance++) begin
            for (int round = 0; round < 8; round++) begin
                push_one_bin_cu(0, 77, random.between(64, 4000));
                for (int filler = 1; filler < distance; filler++) begin
                    push_one_bin_cu(0, 78 + filler, random.between(64, 4000));
                end
            end
        end
        for (int distance = 1; distance <= 4; distance++) begin
            for (int round = 0; round < 6; round++) begin
                stream.push_element(0, 77 >> 3, 77 & 7, distance, random.between(64, 4000), 1'b1);
            end
        end
        stream.flush(1'b0);
        for (int round = 0; round < 18; round++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                int bucket;
                case (round / 6)
                    0: bucket = 77;
                    1: bucket = (lane % 2 == 0) ? 77 : 90;
                    default: bucket = (lane == 0 || lane == 3) ? 77 : 90;
                endcase
                push_one_bin_cu(lane, bucket, random.between(64, 4000));
            end
        end
        stream.flush(1'b1);
        wait_quiet();

        // 16 BINS IN 4 GROUPS, ENDS ALIGNED
        for (int unit = 0; unit < 125; unit++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                int block_class;
                block_class = random.below(8);
                for (int element = 0; element < 4; element++) begin
                    stream.push_element(lane, (4 * element + unit + lane) % 16, block_class, 4,
                                        random.between(128, 384), element == 3);
                end
            end
        end
        stream.flush(1'b1);
        measure_burst("burst_cu16_groups4");

        // CODED CU, THEN SKIP CUS
        for (int unit = 0; unit < 60; unit++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int element = 0; element < 8; element++) begin
                    stream.push_element(lane, 2 * element + (unit % 2), 2, 2, random.between(64, 192), element == 7);
                end
                for (int skip = 0; skip < 8; skip++) begin
                    int group;
                    int estimate;
                    group = random.below(16);
                    estimate = random.between(32, 96);
                    push_one_bin_cu(lane, 8 * group + 5, estimate);
                end
            end
        end
        stream.flush(1'b1);
        measure_burst("burst_coded_then_skip");

        // ONE-BIN CUS
        for (int lane = 0; lane < LANES; lane++) begin
            for (int index = 0; index < 500; index++) begin
                push_random_one_bin_cu(lane, 32, 96);
            end
        end
        stream.flush(1'b1);
        measure_burst("burst_one_bin_cus");

        // MERGE ORDER AFTER A LONE LANE
        // The lanes are alike and the search order turns with them, so the
        // case gives one STALL_QUEUE count in all four rotations.
        for (int rotation = 0; rotation < LANES; rotation++) begin
            merge_order_case(rotation, stall_queue[rotation]);
            $display("STALL_QUEUE %0d for the merge order case with lane %0d served alone", stall_queue[rotation],
                     (rotation + 1) % LANES);
        end
        if (stall_queue[0] == 0) begin
            fail("bench stimulus: the merge order case raised no queue stall");
        end
        for (int rotation = 1; rotation < LANES; rotation++) begin
            if (stall_queue[rotation] !== stall_queue[0]) begin
                fail($sformatf("merge order: STALL_QUEUE %0d after lane %0d was served alone, %0d after lane 1",
                               stall_queue[rotation], (rotation + 1) % LANES, stall_queue[0]));
            end
        end
        finish_run();
    endtask

    // MAIN
    initial begin
        // bench state, set here because a netlist run fills it at random
        error_count = 0;
        cycle = 0;
        cfg_cycle = 0;
        last_progress_cycle = 0;
        bins_accepted = 0;
        vectors_accepted = 0;
        inits_accepted = 0;
        scales_received = 0;
        first_vector_cycle = -1;
        last_vector_cycle = 0;
        last_scale_cycle = 0;
        ready_low_cycles = 0;
        last_scale_latency_max = 0;
        current_valid = 1'b0;
        idle_left = 0;
        driver_enabled = 1'b0;
        driver_slice = -1;
        checks_enabled = 1'b0;
        scale_check_enabled = 1'b0;
        scale_was_stalled = 1'b0;
        cfg_checks_enabled = 1'b0;
        core_quiet_from = 0;
        core_quiet_until = 0;
        driver_resume_cycle = -1;
        cfg_quiet_from = 0;
        cfg_quiet_until = 0;
        cfg_reset_count = 0;
        core_reset_count = 0;
        cfg_busy = 1'b0;
        cfg_busy_write = 1'b0;
        ready_mode = READY_HIGH;
        ready_percent = 100;
        ready_long_holds = 1'b0;
        ready_hold_left = 0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random = new(seed);
        noise = new(seed + 1000);
        cfg_noise = new(seed + 2000);
        ready_random = new(seed + 3000);
        stream = new(random);
        model = new();

        // PORTS AT POWER-UP
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        scale_ready = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        bin_valid = 1'b0;
        init_valid = 1'b0;
        bin_lane_valid = '0;
        bin_slot = '0;
        bin_picture_end = 1'b0;
        init_word = '0;
        init_lane_mask = '0;
        init_offered = 1'b0;

        // Shortest legal resets: rst_n covers 16 clk and 3 cfg_clk cycles,
        // cfg_rst_n 4 cfg_clk cycles.
        #0.1;
        core_reset_ns = 16.0 * clk_period_ns;
        if (core_reset_ns < 3.0 * 2.0 * CFG_HALF_PERIOD_NS) begin
            core_reset_ns = 3.0 * 2.0 * CFG_HALF_PERIOD_NS;
        end
        cfg_reset_ns = 4.0 * 2.0 * CFG_HALF_PERIOD_NS;
        $display("test %s, seed %0d", test_name, seed);

        // STARTUP RESET
        // Both resets are asserted from time 0 and released at their minimum
        // length, after which outputs are judged.
        fork
            #(core_reset_ns) release_core_reset();
            #(cfg_reset_ns) release_cfg_reset();
        join_none
        core_quiet_from = 0;
        core_quiet_until = RUN_CYCLE_LIMIT * 2;
        cfg_quiet_from = 0;
        cfg_quiet_until = RUN_CYCLE_LIMIT * 2;
        wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
        checks_enabled = 1'b1;
        cfg_checks_enabled = 1'b1;
        scale_check_enabled = 1'b1;
        driver_enabled = 1'b1;
        last_progress_cycle = cycle;

        case (test_name)
            "workload":     test_workload();
            "coder":        test_coder();
            "refit":        test_refit();
            "marker":       test_marker();
            "random":       test_random();
            "backpressure": test_backpressure();
            "init":         test_init();
            "registers":    test_registers();
            "resets":       test_resets();
            "burst":        test_burst();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_with_verdict();
            end
        endcase
    end

endmodule
