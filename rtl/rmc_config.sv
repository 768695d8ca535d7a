// Register port on cfg_clk and the core registers behind it.
module rmc_config (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        cfg_reset_core,
    input  logic        cfg_clk,
    input  logic        cfg_reset,

    // REGISTER PORT
    input  logic        cfg_req,
    output logic        cfg_ack,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,

    // SETTINGS
    output logic [31:0] setting_floor,
    output logic [4:0]  setting_decay,
    output logic [11:0] setting_clamp_low,
    output logic [11:0] setting_clamp_high,

    // STALL COUNTERS
    input  logic [31:0] stall_count_queue,
    input  logic [31:0] stall_count_refit,
    input  logic [31:0] stall_count_egress,
    output logic [2:0]  stall_count_clear,

    // SUMS SNAPSHOT
    output logic        snapshot_request,
    output logic [6:0]  snapshot_bucket,
    input  logic        snapshot_done,
    input  logic [63:0] sums_read_data
);

    localparam logic [3:0] ADDRESS_FLOOR = 4'd0;
    localparam logic [3:0] ADDRESS_DECAY = 4'd1;
    localparam logic [3:0] ADDRESS_CLAMP_LOW = 4'd2;
    localparam logic [3:0] ADDRESS_CLAMP_HIGH = 4'd3;
    localparam logic [3:0] ADDRESS_STALL_QUEUE = 4'd4;
    localparam logic [3:0] ADDRESS_STALL_REFIT = 4'd5;
    localparam logic [3:0] ADDRESS_STALL_EGRESS = 4'd6;
    localparam logic [3:0] ADDRESS_SUM_INDEX = 4'd7;
    localparam logic [3:0] ADDRESS_SUM_SQUARE = 4'd8;
    localparam logic [3:0] ADDRESS_SUM_CROSS = 4'd9;

    // CFG_CLK SIDE
    typedef enum logic [2:0] {
        PORT_IDLE,
        PORT_HELD,
        PORT_WAIT,
        PORT_DONE,
        PORT_RELEASE
    } port_state_t;

    port_state_t port_state;
    logic        request_cfg;
    logic        ack_cfg;
    logic        held_write;
    logic [3:0]  held_address;
    logic [31:0] held_wdata;
    logic        ack_core;
    logic [31:0] read_data_core;

    // The request rises a cycle after the capture, so the held fields are
    // settled before the core can see it.
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            port_state <= PORT_IDLE;
            request_cfg <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (cfg_req) begin
                        port_state <= PORT_HELD;
                    end
                end
                PORT_HELD: begin
                    request_cfg <= 1'b1;
                    port_state <= PORT_WAIT;
                end
                PORT_WAIT: begin
                    if (ack_cfg) begin
                        cfg_ack <= 1'b1;
                        port_state <= PORT_DONE;
                    end
                end
                PORT_DONE: begin
                    if (!cfg_req) begin
                        request_cfg <= 1'b0;
                        port_state <= PORT_RELEASE;
                    end
                end
                PORT_RELEASE: begin
                    if (!ack_cfg) begin
                        cfg_ack <= 1'b0;
                        port_state <= PORT_IDLE;
                    end
                end
                default: begin
                    port_state <= PORT_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (port_state == PORT_IDLE && cfg_req) begin
            held_write <= cfg_write;
            held_address <= cfg_addr;
            held_wdata <= cfg_wdata;
        end
    end

    // Read data crosses only once the acknowledge is seen on cfg_clk.
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            cfg_rdata <= '0;
        end else if (port_state == PORT_WAIT && ack_cfg) begin
            cfg_rdata <= read_data_core;
        end
    end

    rmc_sync u_ack_sync (
        .clk      (cfg_clk),
        .reset    (cfg_reset),
        .data_in  (ack_core),
        .data_out (ack_cfg)
    );

    // CORE SIDE HANDSHAKE
    // The request synchronizer, acknowledge and read data are reset by
    // cfg_reset_core only. A core reset blocks new requests, but a transfer
    // taken before it still completes with its data.
    logic request_core;
    logic take;
    logic take_write;
    logic take_read;
    logic take_snapshot;

    rmc_sync u_request_sync (
        .clk      (clk),
        .reset    (cfg_reset_core),
        .data_in  (request_cfg),
        .data_out (request_core)
    );

    assign take = request_core && !ack_core && !snapshot_request && !core_reset;
    assign take_write = take && held_write;
    assign take_read = take && !held_write;
    assign take_snapshot = take_write && held_address == ADDRESS_SUM_INDEX;

    always_ff @(posedge clk) begin
        if (cfg_reset_core) begin
            ack_core <= 1'b0;
        end else if (take && !take_snapshot) begin
            ack_core <= 1'b1;
        end else if (snapshot_request && snapshot_done) begin
            ack_core <= 1'b1;
        end else if (!request_core) begin
            ack_core <= 1'b0;
        end
    end

    // READ DATA
    logic [31:0] sum_square;
    logic [31:0] sum_cross;
    logic [31:0] register_value;

    always_comb begin
        case (held_address)
            ADDRESS_FLOOR:        register_value = setting_floor;
            ADDRESS_DECAY:        register_value = {27'd0, setting_decay};
            ADDRESS_CLAMP_LOW:    register_value = {20'd0, setting_clamp_low};
            ADDRESS_CLAMP_HIGH:   register_value = {20'd0, setting_clamp_high};
            ADDRESS_STALL_QUEUE:  register_value = stall_count_queue;
            ADDRESS_STALL_REFIT:  register_value = stall_count_refit;
            ADDRESS_STALL_EGRESS: register_value = stall_count_egress;
            ADDRESS_SUM_INDEX:    register_value = {25'd0, snapshot_bucket};
            ADDRESS_SUM_SQUARE:   register_value = sum_square;
            ADDRESS_SUM_CROSS:    register_value = sum_cross;
            default:              register_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (cfg_reset_core) begin
            read_data_core <= '0;
        end else if (take_read) begin
            read_data_core <= register_value;
        end else if (take_write) begin
            read_data_core <= '0;
        end
    end

    // CORE REGISTERS
    always_ff @(posedge clk) begin
        if (core_reset) begin
            setting_floor <= 32'h40;
            setting_decay <= 5'd2;
            setting_clamp_low <= 12'h100;
            setting_clamp_high <= 12'hFFF;
            snapshot_bucket <= '0;
            stall_count_clear <= '0;
        end else begin
            stall_count_clear <= '0;
            if (take_write) begin
                case (held_address)
                    ADDRESS_FLOOR:        setting_floor <= held_wdata;
                    ADDRESS_DECAY:        setting_decay <= held_wdata[4:0];
                    ADDRESS_CLAMP_LOW:    setting_clamp_low <= held_wdata[11:0];
                    ADDRESS_CLAMP_HIGH:   setting_clamp_high <= held_wdata[11:0];
                    ADDRESS_STALL_QUEUE:  stall_count_clear[0] <= 1'b1;
                    ADDRESS_STALL_REFIT:  stall_count_clear[1] <= 1'b1;
                    ADDRESS_STALL_EGRESS: stall_count_clear[2] <= 1'b1;
                    ADDRESS_SUM_INDEX:    snapshot_bucket <= held_wdata[6:0];
                    default:              ;
                endcase
            end
        end
    end

    // SUMS SNAPSHOT
    // A SUM_INDEX write is acknowledged only once its snapshot is taken. Either
    // reset drops a waiting snapshot: after a core reset the transfer is taken
    // again, and after a register port reset it is lost, so a late snapshot can
    // never acknowledge the next transfer.
    always_ff @(posedge clk) begin
        if (core_reset || cfg_reset_core) begin
            snapshot_request <= 1'b0;
        end else if (take_snapshot) begin
            snapshot_request <= 1'b1;
        end else if (snapshot_done) begin
            snapshot_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            sum_square <= '0;
            sum_cross <= '0;
        end else if (snapshot_request && snapshot_done) begin
            sum_square <= sums_read_data[31:0];
            sum_cross <= sums_read_data[63:32];
        end
    end

endmodule
