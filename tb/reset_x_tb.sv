module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 4;
    localparam real CLK_HALF_PERIOD_NS = 0.625;
    localparam real CFG_HALF_PERIOD_NS = 5.0;
    localparam real CFG_PHASE_NS = 3.3;                // keeps cfg_clk edges off clk edges
    localparam real CORE_RESET_NS = 30.0;              // 16 clk and 3 cfg_clk cycles
    localparam real CFG_RESET_NS = 40.0;               // 4 cfg_clk cycles
    localparam int CHECKED_CYCLES = 800;               // clk cycles after the later release
    localparam int CFG_TIMEOUT = 64;                   // cfg_clk cycles for one handshake phase
    localparam int UNKNOWN_PRINT_LIMIT = 10;

    // DUT PORTS
    logic                  clk;
    logic                  rst_n;
    logic                  cfg_clk;
    logic                  cfg_rst_n;
    logic                  bin_valid;
    logic                  bin_ready;
    logic [LANES-1:0]      bin_lane_valid;
    logic [36*LANES-1:0]   bin_slot;
    logic                  bin_picture_end;
    logic                  init_valid;
    logic                  init_ready;
    logic [63:0]           init_word;
    logic [LANES-1:0]      init_lane_mask;
    logic                  scale_valid;
    logic                  scale_ready;
    logic [6:0]            scale_bucket;
    logic [11:0]           scale_value;
    logic                  cfg_req;
    logic                  cfg_ack;
    logic                  cfg_write;
    logic [3:0]            cfg_addr;
    logic [31:0]           cfg_wdata;
    logic [31:0]           cfg_rdata;
    logic                  scan_en;
    logic [16:0]           scan_in;
    logic [16:0]           scan_out;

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

    // CLOCKS
    initial begin
        clk = 1'b0;
        forever #(CLK_HALF_PERIOD_NS) clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #(CFG_PHASE_NS);
        forever #(CFG_HALF_PERIOD_NS) cfg_clk = ~cfg_clk;
    end

    // RESETS
    // Both pins are low from the first instant, as after power-up, and rise
    // after exactly their minimum low times.
    bit core_released;
    bit cfg_released;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fork
            begin
                #(CORE_RESET_NS);
                rst_n = 1'b1;
                core_released = 1'b1;
            end
            begin
                #(CFG_RESET_NS);
                cfg_rst_n = 1'b1;
                cfg_released = 1'b1;
            end
        join
    end

    // TRAFFIC
    // A vector that carries only the picture-end marker is offered through
    // the reset and after it, so the clear pass, the stall and empty refit
    // passes all run. No bin is coded, because the contexts are undefined.
    initial begin
        bin_valid = 1'b1;
        bin_lane_valid = '0;
        bin_slot = '0;
        bin_picture_end = 1'b1;
        init_valid = 1'b0;
        init_word = '0;
        init_lane_mask = '0;
        scale_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // REGISTER TRANSFERS
    // A read request is held high across the release, then writes and reads
    // follow back to back.
    int transfers;

    task automatic transfer(input bit write, input logic [3:0] address, input logic [31:0] data);
        int waited;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        cfg_req = 1'b1;
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
            @(posedge cfg_clk);
            waited++;
        end
        if (cfg_ack !== 1'b1) begin
            $error("no acknowledge of address %0d", address);
        end
        #1 cfg_req = 1'b0;
        waited = 0;
        while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
            @(posedge cfg_clk);
            waited++;
        end
        if (cfg_ack !== 1'b0) begin
            $error("acknowledge of address %0d stays high", address);
        end
        transfers++;
        #1;
    endtask

    initial begin
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        transfer(1'b0, 4'd0, '0);
        forever begin
            transfer(1'b1, 4'd0, 32'h0000_0100);
            transfer(1'b0, 4'd0, '0);
            transfer(1'b0, 4'd5, '0);
        end
    end

    // CONTROL OUTPUT CHECK
    int core_checked;
    int cfg_checked;
    int unknowns;
    int markers;

    task automatic report_unknown(input string name, input logic value);
        unknowns++;
        if (unknowns <= UNKNOWN_PRINT_LIMIT) begin
            $error("%s is %b at %0t", name, value, $realtime);
        end
    endtask

    always @(negedge clk) begin
        if (core_released) begin
            core_checked++;
            if (bin_valid && bin_ready === 1'b1) begin
                markers++;
            end
            if ($isunknown(bin_ready)) begin
                report_unknown("bin_ready", bin_ready);
            end
            if ($isunknown(init_ready)) begin
                report_unknown("init_ready", init_ready);
            end
            if ($isunknown(scale_valid)) begin
                report_unknown("scale_valid", scale_valid);
            end
        end
        if (cfg_released) begin
            cfg_checked++;
            if ($isunknown(cfg_ack)) begin
                report_unknown("cfg_ack", cfg_ack);
            end
        end
    end

    // RUN
    initial begin
        wait (core_released && cfg_released);
        repeat (CHECKED_CYCLES) @(posedge clk);
        $display("checked bin_ready, init_ready and scale_valid in %0d clk cycles, cfg_ack in %0d",
                 core_checked, cfg_checked);
        $display("%0d marker vectors and %0d register transfers taken", markers, transfers);
        if (unknowns == 0) begin
            $display("RESET X PASS");
        end else begin
            $error("RESET X FAIL: %0d unknown control outputs", unknowns);
        end
        $finish;
    end

endmodule
