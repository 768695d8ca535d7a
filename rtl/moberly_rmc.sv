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
    logic                  stall_next;
    logic                  stall_ingress;
    logic [LANES-1:0]      stall_lane;
    logic [LANES-1:0]      slot_valid;
    logic [36*LANES-1:0]   slot;
    logic                  picture_end;
    logic [LANES-1:0]      init_lane_valid;
    logic [63:0]           init_data;
    logic                  marker_l5;
    logic                  marker_l6;
    logic [LANES-1:0]      queue_request;
    logic [LANES-1:0]      lane_idle;

    rmc_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .stall           (stall_ingress),
        .stall_next      (stall_next),
        .clear_done      (clear_done),
        .bin_valid       (bin_valid),
        .bin_ready       (bin_ready),
        .bin_lane_valid  (bin_lane_valid),
        .bin_slot        (bin_slot),
        .bin_picture_end (bin_picture_end),
        .init_valid      (init_valid),
        .init_ready      (init_ready),
        .init_word       (init_word),
        .init_lane_mask  (init_lane_mask),
        .slot_valid      (slot_valid),
        .slot            (slot),
        .picture_end     (picture_end),
        .init_lane_valid (init_lane_valid),
        .init_data       (init_data),
        .marker_l5       (marker_l5),
        .marker_l6       (marker_l6)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        rmc_lane u_lane (
            .clk           (clk),
            .core_reset    (core_reset),
            .scan_en       (scan_en),
            .stall         (stall_lane[lane]),
            .slot_valid    (slot_valid[lane]),
            .slot          (slot[36*lane +: 36]),
            .picture_end   (picture_end),
            .init_valid    (init_lane_valid[lane]),
            .init_word     (init_data),
            .obs_valid     (obs_valid[lane]),
            .obs_ready     (obs_ready[lane]),
            .obs_bucket    (obs_bucket[7*lane +: 7]),
            .obs_estimate  (obs_estimate[16*lane +: 16]),
            .obs_actual    (obs_actual[16*lane +: 16]),
            .queue_request (queue_request[lane]),
            .idle          (lane_idle[lane])
        );
    end

    rmc_stall #(
        .LANES (LANES)
    ) u_stall (
        .clk                (clk),
        .core_reset         (core_reset),
        .queue_request      (queue_request),
        .marker_l5          (marker_l5),
        .marker_l6          (marker_l6),
        .refit_done         (refit_done),
        .egress_hold        (egress_hold),
        .stall_lane         (stall_lane),
        .stall_ingress      (stall_ingress),
        .stall_next         (stall_next),
        .lane_idle          (lane_idle),
        .lanes_drained      (lanes_drained),
        .stall_count_clear  (stall_count_clear),
        .stall_count_queue  (stall_count_queue),
        .stall_count_refit  (stall_count_refit),
        .stall_count_egress (stall_count_egress)
    );

    // SHARED STRIP
    // A bucket holds its egress place from issue until its scale leaves the
    // port 18 cycles later, and the refit issues against registered counts,
    // so 19 places keep the divider fed while scale_ready stays high.
    localparam int EGRESS_CAPACITY = 19;

    logic                                 merge_valid;
    logic [6:0]                           merge_bucket;
    logic [15:0]                          merge_estimate;
    logic [15:0]                          merge_actual;
    logic                                 merge_empty;
    logic                                 accumulate_empty;
    logic                                 refit_active;
    logic                                 refit_read_valid;
    logic [6:0]                           refit_read_bucket;
    logic                                 refit_write_valid;
    logic [6:0]                           refit_write_bucket;
    logic [63:0]                          refit_write_data;
    logic [63:0]                          sums_read_data;
    logic [$clog2(EGRESS_CAPACITY+1)-1:0] egress_free;
    logic                                 scale_push;
    logic [6:0]                           scale_push_bucket;
    logic [11:0]                          scale_push_value;
    logic [31:0]                          setting_floor;
    logic [4:0]                           setting_decay;
    logic [11:0]                          setting_clamp_low;
    logic [11:0]                          setting_clamp_high;
    logic                                 snapshot_request;
    logic [6:0]                           snapshot_bucket;
    logic                                 snapshot_done;

    rmc_merge_queue #(
        .LANES (LANES)
    ) u_merge_queue (
        .clk            (clk),
        .core_reset     (core_reset),
        .issue_enable   (clear_done && !refit_active),
        .obs_valid      (obs_valid),
        .obs_ready      (obs_ready),
        .obs_bucket     (obs_bucket),
        .obs_estimate   (obs_estimate),
        .obs_actual     (obs_actual),
        .merge_valid    (merge_valid),
        .merge_bucket   (merge_bucket),
        .merge_estimate (merge_estimate),
        .merge_actual   (merge_actual),
        .merge_empty    (merge_empty)
    );

    rmc_accumulate u_accumulate (
        .clk                (clk),
        .core_reset         (core_reset),
        .merge_valid        (merge_valid),
        .merge_bucket       (merge_bucket),
        .merge_estimate     (merge_estimate),
        .merge_actual       (merge_actual),
        .sums_busy          (refit_active || !clear_done),
        .refit_read_valid   (refit_read_valid),
        .refit_read_bucket  (refit_read_bucket),
        .refit_write_valid  (refit_write_valid),
        .refit_write_bucket (refit_write_bucket),
        .refit_write_data   (refit_write_data),
        .snapshot_request   (snapshot_request),
        .snapshot_bucket    (snapshot_bucket),
        .snapshot_done      (snapshot_done),
        .sums_read_data     (sums_read_data),
        .accumulate_empty   (accumulate_empty)
    );

    rmc_refit #(
        .CAPACITY (EGRESS_CAPACITY)
    ) u_refit (
        .clk                (clk),
        .core_reset         (core_reset),
        .lanes_drained      (lanes_drained),
        .merge_empty        (merge_empty),
        .accumulate_empty   (accumulate_empty),
        .setting_floor      (setting_floor),
        .setting_decay      (setting_decay),
        .setting_clamp_low  (setting_clamp_low),
        .setting_clamp_high (setting_clamp_high),
        .refit_read_valid   (refit_read_valid),
        .refit_read_bucket  (refit_read_bucket),
        .sums_read_data     (sums_read_data),
        .refit_write_valid  (refit_write_valid),
        .refit_write_bucket (refit_write_bucket),
        .refit_write_data   (refit_write_data),
        .egress_free        (egress_free),
        .scale_push         (scale_push),
        .scale_push_bucket  (scale_push_bucket),
        .scale_push_value   (scale_push_value),
        .refit_active       (refit_active),
        .refit_done         (refit_done),
        .clear_done         (clear_done)
    );

    rmc_egress #(
        .CAPACITY (EGRESS_CAPACITY)
    ) u_egress (
        .clk               (clk),
        .core_reset        (core_reset),
        .scale_push        (scale_push),
        .scale_push_bucket (scale_push_bucket),
        .scale_push_value  (scale_push_value),
        .egress_free       (egress_free),
        .scale_valid       (scale_valid),
        .scale_ready       (scale_ready),
        .scale_bucket      (scale_bucket),
        .scale_value       (scale_value),
        .egress_hold       (egress_hold)
    );

    rmc_config u_config (
        .clk                (clk),
        .core_reset         (core_reset),
        .cfg_reset_core     (cfg_reset_core),
        .cfg_clk            (cfg_clk),
        .cfg_reset          (cfg_reset),
        .cfg_req            (cfg_req),
        .cfg_ack            (cfg_ack),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_rdata          (cfg_rdata),
        .setting_floor      (setting_floor),
        .setting_decay      (setting_decay),
        .setting_clamp_low  (setting_clamp_low),
        .setting_clamp_high (setting_clamp_high),
        .stall_count_queue  (stall_count_queue),
        .stall_count_refit  (stall_count_refit),
        .stall_count_egress (stall_count_egress),
        .stall_count_clear  (stall_count_clear),
        .snapshot_request   (snapshot_request),
        .snapshot_bucket    (snapshot_bucket),
        .snapshot_done      (snapshot_done),
        .sums_read_data     (sums_read_data)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

endmodule
