`timescale 1ns/1ps
module sram_clock_edges (
    input logic rclk,
    input logic wclk,
    input logic ren_in,
    input logic wen_in
);

    localparam int PRINT_LIMIT = 4;

    logic        read_open;
    logic        write_open;
    int unsigned read_edges = 0;
    int unsigned write_edges = 0;
    int unsigned stray_edges = 0;
    string       stray_times = "";

    // ENABLES OF THE CYCLE
    // The port enables and scan_en are sampled at the falling edge of the
    // bench clock, which is what the gate's latch holds at the next rising
    // edge. At the rising edge itself the flops that drive the enables switch
    // in the same time step as the gated clock, so a read there would race.
    always @(negedge moberly_rmc_tb.clk) begin
        read_open = ren_in === 1'b1 || moberly_rmc_tb.scan_en === 1'b1;
        write_open = wen_in === 1'b1 || moberly_rmc_tb.scan_en === 1'b1;
    end

    task automatic stray(input string pin);
        stray_edges++;
        if (stray_edges <= PRINT_LIMIT) begin
            stray_times = {stray_times, stray_edges > 1 ? ", " : "", $sformatf("%s %0.3f ns", pin, $realtime)};
        end
    endtask

    // GATED EDGES
    // Only rises to 1 are counted. A rise to an unknown before reset is left
    // to the reset check, because the gates pass unknown enables until then.
    always @(posedge rclk) begin
        if (rclk === 1'b1) begin
            read_edges++;
            if (read_open !== 1'b1) stray("rclk");
        end
    end

    always @(posedge wclk) begin
        if (wclk === 1'b1) begin
            write_edges++;
            if (write_open !== 1'b1) stray("wclk");
        end
    end

    final begin
        if (read_edges == 0 || write_edges == 0) begin
            $error("SRAM CLOCK FAIL %m: rclk %0d wclk %0d edges, a port clock never rose", read_edges, write_edges);
        end else if (stray_edges > 0) begin
            $error("SRAM CLOCK FAIL %m: %0d of rclk %0d wclk %0d edges with neither the enable nor scan_en high, first %s",
                   stray_edges, read_edges, write_edges, stray_times);
        end else begin
            $display("SRAM CLOCK PASS %m rclk %0d wclk %0d edges", read_edges, write_edges);
        end
    end

endmodule

bind fakeregfile_128x64 sram_clock_edges u_clock_edges (.*);
