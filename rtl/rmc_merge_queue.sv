// Round-robin merge of the lanes' observations into the accumulate pipeline.
module rmc_merge_queue #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  issue_enable,

    // LANES
    input  logic [LANES-1:0]      obs_valid,
    output logic [LANES-1:0]      obs_ready,
    input  logic [7*LANES-1:0]    obs_bucket,
    input  logic [16*LANES-1:0]   obs_estimate,
    input  logic [16*LANES-1:0]   obs_actual,

    // ACCUMULATE
    output logic                  merge_valid,
    output logic [6:0]            merge_bucket,
    output logic [15:0]           merge_estimate,
    output logic [15:0]           merge_actual,
    output logic                  merge_empty
);

    localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

    // LANE BUFFERS
    logic [LANES-1:0]     held;
    logic [6:0]           held_bucket   [LANES];
    logic [15:0]          held_estimate [LANES];
    logic [15:0]          held_actual   [LANES];
    logic [LANES-1:0]     take;

    // ROUND ROBIN
    logic [LANE_BITS-1:0] last_lane;
    logic [LANE_BITS-1:0] granted_lane;
    logic [LANES-1:0]     grant;

    // The search starts at the lane after the last one granted.
    always_comb begin
        logic found;
        grant = '0;
        granted_lane = last_lane;
        found = 1'b0;
        for (int offset = 1; offset <= LANES; offset++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane == (int'(last_lane) + offset) % LANES && issue_enable && !found && held[lane]) begin
                    grant[lane] = 1'b1;
                    granted_lane = LANE_BITS'(lane);
                    found = 1'b1;
                end
            end
        end
    end

    // A buffer takes a new observation in the cycle that it issues its own.
    assign obs_ready = ~held | grant;
    assign take = obs_valid & obs_ready;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            held <= '0;
            last_lane <= '0;
        end else begin
            held <= take | (held & ~grant);
            if (merge_valid) begin
                last_lane <= granted_lane;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (take[lane]) begin
                held_bucket[lane] <= obs_bucket[7*lane +: 7];
                held_estimate[lane] <= obs_estimate[16*lane +: 16];
                held_actual[lane] <= obs_actual[16*lane +: 16];
            end
        end
    end

    // ISSUE
    always_comb begin
        merge_bucket = '0;
        merge_estimate = '0;
        merge_actual = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            merge_bucket = merge_bucket | ({7{grant[lane]}} & held_bucket[lane]);
            merge_estimate = merge_estimate | ({16{grant[lane]}} & held_estimate[lane]);
            merge_actual = merge_actual | ({16{grant[lane]}} & held_actual[lane]);
        end
    end

    assign merge_valid = |grant;
    assign merge_empty = ~|held;

endmodule
