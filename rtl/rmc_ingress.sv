// Bin vector and init word registers at the west edge, with the port readies.
module rmc_ingress #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  stall,          // ingress stall copy
    input  logic                  stall_next,     // value the stall copies load next
    input  logic                  clear_done,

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

    // L0 TO THE LANES
    output logic [LANES-1:0]      slot_valid,
    output logic [36*LANES-1:0]   slot,
    output logic                  picture_end,
    output logic [LANES-1:0]      init_lane_valid,
    output logic [63:0]           init_data,

    // MARKER POSITION
    output logic                  marker_l5,
    output logic                  marker_l6
);

    // CLOCK GATE
    logic ingress_enable;
    logic ingress_clk;

    assign ingress_enable = ~stall;

    rmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (ingress_enable),
        .test_enable (scan_en),
        .gated_clk   (ingress_clk)
    );

    // HANDSHAKES
    logic bin_accept;
    logic init_accept;

    assign bin_accept = bin_valid & bin_ready;
    assign init_accept = init_valid & init_ready;

    // L0 VECTOR REGISTER
    logic [LANES-1:0]    lane_valid;
    logic                marker;
    logic [36*LANES-1:0] slot_data;

    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            lane_valid <= '0;
            marker <= 1'b0;
        end else begin
            lane_valid <= bin_lane_valid & {LANES{bin_accept}};
            marker <= bin_picture_end & bin_accept;
        end
    end

    always_ff @(posedge ingress_clk) begin
        if (bin_accept) begin
            slot_data <= bin_slot;
        end
    end

    assign slot_valid = lane_valid;
    assign slot = slot_data;
    assign picture_end = marker;

    // INIT REGISTER
    logic             init_held;
    logic [LANES-1:0] init_mask;
    logic [63:0]      init_held_word;

    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            init_held <= 1'b0;
        end else begin
            init_held <= init_accept;
        end
    end

    always_ff @(posedge ingress_clk) begin
        if (init_accept) begin
            init_mask <= init_lane_mask;
            init_held_word <= init_word;
        end
    end

    assign init_lane_valid = init_mask & {LANES{init_held}};
    assign init_data = init_held_word;

    // VECTOR AND MARKER TRACKING
    // The lanes advance in lockstep with these bits, so they tell which lane
    // stages hold a vector and where the picture-end marker is.
    logic       vector_l0;
    logic [5:1] vector_stage;
    logic [6:1] marker_stage;

    assign vector_l0 = (|lane_valid) | marker;

    always_ff @(posedge ingress_clk) begin
        if (core_reset) begin
            vector_stage <= '0;
            marker_stage <= '0;
        end else begin
            vector_stage <= {vector_stage[4:1], vector_l0};
            marker_stage <= {marker_stage[5:1], marker};
        end
    end

    assign marker_l5 = marker_stage[5];
    assign marker_l6 = marker_stage[6];

    // READIES
    // Both readies are plain registers. Init mode is init_valid seen at the
    // last edge, and an init word is taken only once no vector is left in L0
    // to L5, because an older vector's write-back would overwrite it.
    logic pipe_empty_next;
    logic bin_ready_next;
    logic init_ready_next;

    always_comb begin
        if (stall) begin
            pipe_empty_next = ~vector_l0 & ~(|vector_stage);
        end else begin
            pipe_empty_next = ~vector_l0 & ~(|vector_stage[4:1]) & ~bin_accept;
        end
    end

    assign bin_ready_next = clear_done & ~stall_next & ~init_valid;
    assign init_ready_next = clear_done & ~stall_next & init_valid & pipe_empty_next;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            bin_ready <= 1'b0;
            init_ready <= 1'b0;
        end else begin
            bin_ready <= bin_ready_next;
            init_ready <= init_ready_next;
        end
    end

endmodule
