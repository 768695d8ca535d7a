// Block-wide lane stall: cause flags, register copies and cycle counters.
module rmc_stall #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              core_reset,

    // CAUSES
    input  logic [LANES-1:0]  queue_request,
    input  logic              marker_l5,
    input  logic              marker_l6,
    input  logic              refit_done,
    input  logic              egress_hold,

    // STALL COPIES
    output logic [LANES-1:0]  stall_lane,
    output logic              stall_ingress,
    output logic              stall_next,

    // DRAIN STATUS
    input  logic [LANES-1:0]  lane_idle,
    output logic              lanes_drained,

    // COUNTERS
    input  logic [2:0]        stall_count_clear,
    output logic [31:0]       stall_count_queue,
    output logic [31:0]       stall_count_refit,
    output logic [31:0]       stall_count_egress
);

    // QUEUE CAUSE
    logic queue_flag;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            queue_flag <= 1'b0;
        end else begin
            queue_flag <= |queue_request;
        end
    end

    // REFIT CAUSE
    // The flag is set two edges before the lanes must hold, by working out
    // whether the marker leaves L6 at one of the next two edges. Those edges
    // are already decided by the stall copies and their next value, so the
    // marker always passes before the hold, and the vector behind it never does.
    logic advance_now;
    logic advance_then;
    logic marker_passing;
    logic refit_flag;

    assign advance_now = ~stall_ingress;
    assign advance_then = ~stall_next;
    assign marker_passing = (marker_l6 & (advance_now | advance_then))
                          | (marker_l5 & advance_now & advance_then);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            refit_flag <= 1'b0;
        end else begin
            refit_flag <= (refit_flag & ~refit_done) | marker_passing;
        end
    end

    // STALL COPIES
    // One copy for each lane band and one at ingress, all loaded with the same
    // value. Synthesis keeps them apart so that each enable net stays in its band.
    assign stall_next = queue_flag | refit_flag | egress_hold;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stall_lane <= '0;
            stall_ingress <= 1'b0;
        end else begin
            stall_lane <= {LANES{stall_next}};
            stall_ingress <= stall_next;
        end
    end

    // DRAIN STATUS
    logic marker_passed;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            marker_passed <= 1'b0;
        end else begin
            marker_passed <= (marker_passed & ~refit_done) | (marker_l6 & advance_now);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            lanes_drained <= 1'b0;
        end else begin
            lanes_drained <= marker_passed & ~refit_done & (&lane_idle);
        end
    end

    // COUNTERS
    // A write of the register clears its counter, and the clear wins over a count.
    logic [2:0]  cause;
    logic [31:0] count [3];

    assign cause = {egress_hold, refit_flag, queue_flag};

    for (genvar index = 0; index < 3; index++) begin : g_counter
        always_ff @(posedge clk) begin
            if (core_reset | stall_count_clear[index]) begin
                count[index] <= '0;
            end else if (cause[index] & ~(&count[index])) begin
                count[index] <= count[index] + 32'd1;
            end
        end
    end

    assign stall_count_queue = count[0];
    assign stall_count_refit = count[1];
    assign stall_count_egress = count[2];

endmodule
