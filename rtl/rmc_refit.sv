// Per-picture refit of the bucket scales, with the decay of the sums and their clear after reset.
module rmc_refit #(
    parameter int CAPACITY = 19
) (
    input  logic                           clk,
    input  logic                           core_reset,

    // PASS START
    input  logic                           lanes_drained,
    input  logic                           merge_empty,
    input  logic                           accumulate_empty,

    // SETTINGS
    input  logic [31:0]                    setting_floor,
    input  logic [4:0]                     setting_decay,
    input  logic [11:0]                    setting_clamp_low,
    input  logic [11:0]                    setting_clamp_high,

    // SUMS MEMORY
    output logic                           refit_read_valid,
    output logic [6:0]                     refit_read_bucket,
    input  logic [63:0]                    sums_read_data,
    output logic                           refit_write_valid,
    output logic [6:0]                     refit_write_bucket,
    output logic [63:0]                    refit_write_data,

    // EGRESS
    input  logic [$clog2(CAPACITY+1)-1:0]  egress_free,
    output logic                           scale_push,
    output logic [6:0]                     scale_push_bucket,
    output logic [11:0]                    scale_push_value,

    // STATUS
    output logic                           refit_active,
    output logic                           refit_done,
    output logic                           clear_done
);

    localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);
    localparam logic [13:0] QUOTIENT_SATURATED = 14'd8191;

    // CLEAR PASS
    logic       clearing;
    logic [6:0] clear_bucket;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            clearing <= 1'b1;
            clear_bucket <= '0;
            clear_done <= 1'b0;
        end else if (clearing) begin
            clear_bucket <= clear_bucket + 7'd1;
            if (clear_bucket == 7'd127) begin
                clearing <= 1'b0;
            end
        end else if (!refit_write_valid) begin
            clear_done <= 1'b1;
        end
    end

    // PASS CONTROL
    logic                   pass_start;
    logic                   pass_end;
    logic [7:0]             issue_count;
    logic [COUNT_WIDTH-1:0] in_flight;      // issued, not yet out of the round stage
    logic [2:0]             read_stage;
    logic                   divider_busy;
    logic                   round_valid;

    // Ignore lanes_drained for three cycles after a pass. The lanes clear
    // their marker state only once they see refit_done, and the registered
    // lanes_drained lags behind that.
    logic [1:0]             holdoff;

    assign pass_start = lanes_drained
        && merge_empty
        && accumulate_empty
        && clear_done
        && !refit_active
        && holdoff == 2'd0;

    assign pass_end = refit_active
        && issue_count[7]
        && read_stage == 3'b000
        && !refit_write_valid
        && !divider_busy
        && !round_valid;

    // A bucket is issued only with an egress place for it and for every
    // bucket still in flight, so the divider never has to stop.
    assign refit_read_valid = refit_active && !issue_count[7] && in_flight < egress_free;
    assign refit_read_bucket = issue_count[6:0];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            refit_active <= 1'b0;
            refit_done <= 1'b0;
            issue_count <= '0;
            holdoff <= '0;
        end else begin
            refit_done <= pass_end;
            if (pass_start) begin
                refit_active <= 1'b1;
                issue_count <= '0;
            end else if (pass_end) begin
                refit_active <= 1'b0;
                holdoff <= 2'd3;
            end else begin
                if (refit_read_valid) begin
                    issue_count <= issue_count + 8'd1;
                end
                if (holdoff != 2'd0) begin
                    holdoff <= holdoff - 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight + COUNT_WIDTH'(refit_read_valid) - COUNT_WIDTH'(round_valid);
        end
    end

    // SETTINGS OF THE PASS
    logic [31:0] pass_floor;
    logic [4:0]  pass_decay;
    logic [11:0] pass_clamp_low;
    logic [11:0] pass_clamp_high;

    always_ff @(posedge clk) begin
        if (pass_start) begin
            pass_floor <= setting_floor;
            pass_decay <= setting_decay;
            pass_clamp_low <= setting_clamp_low;
            pass_clamp_high <= setting_clamp_high;
        end
    end

    // SUMS READ
    logic [6:0] read_bucket [3];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_stage <= '0;
        end else begin
            read_stage <= {read_stage[1:0], refit_read_valid};
        end
    end

    always_ff @(posedge clk) begin
        read_bucket[0] <= refit_read_bucket;
        read_bucket[1] <= read_bucket[0];
        read_bucket[2] <= read_bucket[1];
    end

    // DECAY AND DIVIDER ENTRY
    logic [31:0] square_sum;
    logic [31:0] cross_sum;
    logic [31:0] decayed_square;
    logic [31:0] decayed_cross;
    logic        skip;
    logic        saturate;

    assign square_sum = sums_read_data[31:0];
    assign cross_sum = sums_read_data[63:32];
    assign decayed_square = square_sum - (square_sum >> pass_decay);
    assign decayed_cross = cross_sum - (cross_sum >> pass_decay);
    assign skip = square_sum == 32'd0 || square_sum < pass_floor;
    assign saturate = (cross_sum >> 3) >= square_sum;

    // The decayed sums are registered here, ahead of the accumulate write
    // register, to keep the shifter and subtractor off the memory write path.
    // The extra cycle is safe because a pass reads every bucket only once.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            refit_write_valid <= 1'b0;
        end else begin
            refit_write_valid <= clearing || read_stage[2];
        end
    end

    always_ff @(posedge clk) begin
        if (clearing) begin
            refit_write_bucket <= clear_bucket;
            refit_write_data <= '0;
        end else if (read_stage[2]) begin
            refit_write_bucket <= read_bucket[2];
            refit_write_data <= {decayed_cross, decayed_square};
        end
    end

    // DIVIDER
    logic        divider_valid;
    logic        divider_send;
    logic        divider_saturate;
    logic [6:0]  divider_bucket;
    logic [12:0] divider_quotient;
    logic [31:0] divider_remainder;
    logic [31:0] divider_divisor;

    rmc_divider u_divider (
        .clk           (clk),
        .core_reset    (core_reset),
        .in_valid      (read_stage[2]),
        .in_send       (!skip),
        .in_saturate   (saturate),
        .in_bucket     (read_bucket[2]),
        .in_dividend   (cross_sum),
        .in_divisor    (square_sum),
        .out_valid     (divider_valid),
        .out_send      (divider_send),
        .out_saturate  (divider_saturate),
        .out_bucket    (divider_bucket),
        .out_quotient  (divider_quotient),
        .out_remainder (divider_remainder),
        .out_divisor   (divider_divisor),
        .divider_busy  (divider_busy)
    );

    // ROUNDING
    // The rounded quotient keeps 14 bits, because 8191.5 and above round to 8192.
    logic [32:0] twice_remainder;
    logic [32:0] divisor_wide;
    logic        round_up;
    logic [13:0] rounded;
    logic        round_send;
    logic [6:0]  round_bucket;
    logic [13:0] round_quotient;

    assign twice_remainder = {divider_remainder, 1'b0};
    assign divisor_wide = {1'b0, divider_divisor};
    assign round_up = twice_remainder > divisor_wide
        || (twice_remainder == divisor_wide && divider_quotient[0]);
    assign rounded = divider_saturate ? QUOTIENT_SATURATED : {1'b0, divider_quotient} + 14'(round_up);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= divider_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (divider_valid) begin
            round_send <= divider_send;
            round_bucket <= divider_bucket;
            round_quotient <= rounded;
        end
    end

    // CLAMP
    // CLAMP_HIGH is applied last, so it wins over a CLAMP_LOW above it.
    logic [13:0] raised;

    assign raised = round_quotient < 14'(pass_clamp_low) ? 14'(pass_clamp_low) : round_quotient;
    assign scale_push_value = raised > 14'(pass_clamp_high) ? pass_clamp_high : raised[11:0];
    assign scale_push_bucket = round_bucket;
    assign scale_push = round_valid && round_send;

endmodule
