// CABAC rate-model calibrator: four lockstep bin-coder lanes, accumulate and per-picture refit.
module moberly_rmc #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  cfg_clk,
    input  logic                  cfg_rst_n,

    // BIN VECTORS
    input  logic                  bin_valid,
    output logic                  bin_ready,
    input  logic [LANES-1:0]      bin_lane_valid,
    input  logic [36*LANES-1:0]   bin_slot,
    input  logic                  bin_picture_end,

    // CONTEXT INIT
    input  logic                  init_valid,
    output logic                  init_ready,
    input  logic [63:0]           init_word,
    input  logic [LANES-1:0]      init_lane_mask,

    // SCALE EGRESS
    output logic                  scale_valid,
    input  logic                  scale_ready,
    output logic [6:0]            scale_bucket,
    output logic [11:0]           scale_value,

    // REGISTER PORT
    input  logic                  cfg_req,
    output logic                  cfg_ack,
    input  logic                  cfg_write,
    input  logic [3:0]            cfg_addr,
    input  logic [31:0]           cfg_wdata,
    output logic [31:0]           cfg_rdata,

    // SCAN
    input  logic                  scan_en,
    input  logic [16:0]           scan_in,
    output logic [16:0]           scan_out
);

    // RESETS
    logic core_reset;
    logic cfg_reset;
    logic cfg_reset_core;

    rmc_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset      (core_reset)
    );

    rmc_reset_sync u_cfg_reset_sync (
        .clk        (cfg_clk),
        .reset_n_in (cfg_rst_n),
        .reset      (cfg_reset)
    );

    // Core-side copy of the register port reset, for the handshake registers.
    rmc_reset_sync u_cfg_reset_core_sync (
        .clk        (clk),
        .reset_n_in (cfg_rst_n),
        .reset      (cfg_reset_core)
    );

    // LANES TO SHARED STRIP
    logic [LANES-1:0]      obs_valid;
    logic [LANES-1:0]      obs_ready;
    logic [7*LANES-1:0]    obs_bucket;
    logic [16*LANES-1:0]   obs_estimate;
    logic [16*LANES-1:0]   obs_actual;
    logic                  lanes_drained;
    logic                  refit_done;
    logic                  egress_hold;
    logic                  clear_done;
    logic [31:0]           stall_count_queue;
    logic [31:0]           stall_count_refit;
    logic [31:0]           stall_count_egress;
    logic [2:0]            stall_count_clear;

    // INGRESS, LANES AND STALL

    // SHARED STRIP

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

endmodule
