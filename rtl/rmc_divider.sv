// Restoring divider of the refit, one quotient bit a stage.
module rmc_divider (
    input  logic        clk,
    input  logic        core_reset,

    input  logic        in_valid,
    input  logic        in_send,
    input  logic        in_saturate,
    input  logic [6:0]  in_bucket,
    input  logic [31:0] in_dividend,
    input  logic [31:0] in_divisor,

    output logic        out_valid,
    output logic        out_send,
    output logic        out_saturate,
    output logic [6:0]  out_bucket,
    output logic [12:0] out_quotient,
    output logic [31:0] out_remainder,
    output logic [31:0] out_divisor,
    output logic        divider_busy
);

    localparam int STEPS = 13;
    localparam int INTEGER_STEPS = 3;

    // STAGE BOUNDARIES
    logic [STEPS:0] stage_valid;
    logic [STEPS:0] stage_send;
    logic [STEPS:0] stage_saturate;
    logic [6:0]     stage_bucket    [STEPS+1];
    logic [31:0]    stage_remainder [STEPS+1];
    logic [31:0]    stage_divisor   [STEPS+1];
    logic [12:0]    stage_quotient  [STEPS+1];  // bits found so far, right-aligned

    assign stage_valid[0] = in_valid;
    assign stage_send[0] = in_send;
    assign stage_saturate[0] = in_saturate;
    assign stage_bucket[0] = in_bucket;
    assign stage_remainder[0] = in_dividend;
    assign stage_divisor[0] = in_divisor;
    assign stage_quotient[0] = '0;

    // STEPS
    // The integer steps (weights 4, 2 and 1) compare the dividend with the
    // divisor shifted left. Three are enough because a dividend of eight
    // divisors or more is saturated ahead of the divider.
    for (genvar step = 0; step < STEPS; step++) begin : g_step
        localparam int DIVISOR_SHIFT = step < INTEGER_STEPS ? INTEGER_STEPS - 1 - step : 0;
        localparam int REMAINDER_SHIFT = step < INTEGER_STEPS ? 0 : 1;

        logic [34:0]   shifted_remainder;
        logic [34:0]   trial;
        logic          subtract;
        logic [step:0] next_quotient;

        logic          valid;
        logic          send;
        logic          saturate;
        logic [6:0]    bucket;
        logic [31:0]   remainder;
        logic [31:0]   divisor;
        logic [step:0] quotient;

        assign shifted_remainder = 35'(stage_remainder[step]) << REMAINDER_SHIFT;
        assign trial = shifted_remainder - (35'(stage_divisor[step]) << DIVISOR_SHIFT);
        assign subtract = !trial[34];

        if (step == 0) begin : g_first
            assign next_quotient = subtract;
        end else begin : g_next
            assign next_quotient = {stage_quotient[step][step-1:0], subtract};
        end

        always_ff @(posedge clk) begin
            if (core_reset) begin
                valid <= 1'b0;
            end else begin
                valid <= stage_valid[step];
            end
        end

        always_ff @(posedge clk) begin
            if (stage_valid[step]) begin
                send <= stage_send[step];
                saturate <= stage_saturate[step];
                bucket <= stage_bucket[step];
                remainder <= subtract ? trial[31:0] : shifted_remainder[31:0];
                divisor <= stage_divisor[step];
                quotient <= next_quotient;
            end
        end

        assign stage_valid[step+1] = valid;
        assign stage_send[step+1] = send;
        assign stage_saturate[step+1] = saturate;
        assign stage_bucket[step+1] = bucket;
        assign stage_remainder[step+1] = remainder;
        assign stage_divisor[step+1] = divisor;
        assign stage_quotient[step+1] = 13'(quotient);
    end

    // RESULT
    assign out_valid = stage_valid[STEPS];
    assign out_send = stage_send[STEPS];
    assign out_saturate = stage_saturate[STEPS];
    assign out_bucket = stage_bucket[STEPS];
    assign out_quotient = stage_quotient[STEPS];
    assign out_remainder = stage_remainder[STEPS];
    assign out_divisor = stage_divisor[STEPS];
    assign divider_busy = |stage_valid[STEPS:1];

endmodule
