`timescale 1ns/1ps
module sram_reset_x (
    input logic        rclk,
    input logic        wclk,
    input logic        ren_in,
    input logic [6:0]  raddr_in,
    input logic        wen_in,
    input logic [6:0]  waddr_in,
    input logic [63:0] wdata_in
);

    localparam int PRINT_LIMIT = 10;

    int unsigned checked = 0;
    int unsigned unknowns = 0;

    task automatic report(input string pin);
        unknowns++;
        if (unknowns <= PRINT_LIMIT) begin
            $display("%t: %m: %s is unknown", $realtime, pin);
        end
    endtask

    // CHECKS AFTER RESET
    // Both edges of clk are sampled, since a gated clock can be unknown only
    // while clk is high. Addresses and write data count only while enabled.
    always @(reset_x_tb.clk) begin
        #0.1;
        if (reset_x_tb.core_released) begin
            checked++;
            if ($isunknown(rclk)) report("rclk");
            if ($isunknown(wclk)) report("wclk");
            if ($isunknown(ren_in)) report("ren_in");
            if ($isunknown(wen_in)) report("wen_in");
            if (ren_in === 1'b1 && $isunknown(raddr_in)) report("raddr_in");
            if (wen_in === 1'b1 && $isunknown(waddr_in)) report("waddr_in");
            if (wen_in === 1'b1 && $isunknown(wdata_in)) report("wdata_in");
        end
    end

    final begin
        if (checked == 0) begin
            $error("SRAM X FAIL: %m checked no edge");
        end else if (unknowns > 0) begin
            $error("SRAM X FAIL: %m had %0d unknown pins in %0d edges", unknowns, checked);
        end else begin
            $display("SRAM X PASS %m in %0d edges", checked);
        end
    end

endmodule

bind fakeregfile_128x64 sram_reset_x u_reset_x (.*);
