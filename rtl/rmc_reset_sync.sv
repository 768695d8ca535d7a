// Reset synchronizer that takes both assertion and release into the local clock.
module rmc_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset
);

    // No ASAP7 scan flop has an asynchronous reset, so the raw reset is only
    // sampled here and the rest of the domain sees a synchronous one.
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= ~reset_n_in;
        second_stage <= first_stage;
    end

    assign reset = second_stage;

endmodule
