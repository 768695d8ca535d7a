`timescale 1ns/1ps
module sram_enable_duty #(
    parameter real FROM_NS = 1000.0,
    parameter real TO_NS = 23000.0
) (
    input logic clk,
    input logic read_enable,
    input logic write_enable
);

    int unsigned cycles = 0;
    int unsigned reads = 0;
    int unsigned writes = 0;
    int unsigned either = 0;

    // CYCLES IN THE POWER WINDOW
    always @(posedge clk) begin
        if ($realtime >= FROM_NS && $realtime < TO_NS) begin
            cycles++;
            if (read_enable) reads++;
            if (write_enable) writes++;
            if (read_enable || write_enable) either++;
        end
    end

    final begin
        $display("DUTY %m cycles %0d read %0d write %0d either %0d", cycles, reads, writes, either);
    end

endmodule

bind rmc_ram_128x64 sram_enable_duty u_enable_duty (.*);
