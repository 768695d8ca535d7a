// Scale FIFO in front of the scale port.
module rmc_egress #(
    parameter int CAPACITY = 19
) (
    input  logic                           clk,
    input  logic                           core_reset,

    // REFIT
    input  logic                           scale_push,
    input  logic [6:0]                     scale_push_bucket,
    input  logic [11:0]                    scale_push_value,
    output logic [$clog2(CAPACITY+1)-1:0]  egress_free,

    // SCALE PORT
    output logic                           scale_valid,
    input  logic                           scale_ready,
    output logic [6:0]                     scale_bucket,
    output logic [11:0]                    scale_value,

    output logic                           egress_hold
);

    localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);
    localparam int ENTRIES = CAPACITY - 1;      // the port register holds one more
    localparam int POINTER_WIDTH = $clog2(ENTRIES);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);

    // STORAGE
    logic [18:0]              entry [ENTRIES];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   stored;

    logic                     port_moves;
    logic                     any_stored;
    logic                     next_valid;
    logic [18:0]              head;
    logic [18:0]              next_scale;
    logic [COUNT_WIDTH-1:0]   stored_if_moving;
    logic [COUNT_WIDTH-1:0]   stored_if_holding;

    // scale_ready arrives late in the cycle, so every value that depends on it
    // is prepared from registers and only selected by port_moves.
    assign port_moves = !scale_valid || scale_ready;
    assign any_stored = stored != '0;
    assign next_valid = any_stored || scale_push;
    assign next_scale = any_stored ? head : {scale_push_bucket, scale_push_value};

    // The entry count is no power of two, so the pointers are decoded in full
    // to keep every index inside the array.
    always_comb begin
        head = '0;
        for (int index = 0; index < ENTRIES; index++) begin
            if (read_pointer == POINTER_WIDTH'(index)) begin
                head = entry[index];
            end
        end
    end

    // A push always writes the free entry at the write pointer. The pointer
    // moves on only when the scale stays in the array rather than going
    // straight to the port register.
    always_ff @(posedge clk) begin
        for (int index = 0; index < ENTRIES; index++) begin
            if (scale_push && write_pointer == POINTER_WIDTH'(index)) begin
                entry[index] <= {scale_push_bucket, scale_push_value};
            end
        end
    end

    // POINTERS AND COUNT
    assign stored_if_moving = any_stored ? stored - COUNT_WIDTH'(!scale_push) : stored;
    assign stored_if_holding = stored + COUNT_WIDTH'(scale_push);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
        end else begin
            if (scale_push && (any_stored || !port_moves)) begin
                write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + POINTER_WIDTH'(1);
            end
            if (any_stored && port_moves) begin
                read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + POINTER_WIDTH'(1);
            end
            stored <= port_moves ? stored_if_moving : stored_if_holding;
        end
    end

    // PORT REGISTERS
    always_ff @(posedge clk) begin
        if (core_reset) begin
            scale_valid <= 1'b0;
            scale_bucket <= '0;
            scale_value <= '0;
        end else if (port_moves) begin
            scale_valid <= next_valid;
            if (next_valid) begin
                scale_bucket <= next_scale[18:12];
                scale_value <= next_scale[11:0];
            end
        end
    end

    // FREE PLACES AND HOLD FLAG
    logic [COUNT_WIDTH-1:0] free_if_taken;
    logic [COUNT_WIDTH-1:0] free_if_kept;

    assign free_if_kept = egress_free - COUNT_WIDTH'(scale_push);
    assign free_if_taken = free_if_kept + COUNT_WIDTH'(scale_valid);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            egress_free <= COUNT_WIDTH'(CAPACITY);
            egress_hold <= 1'b0;
        end else begin
            egress_free <= scale_ready ? free_if_taken : free_if_kept;
            egress_hold <= scale_valid && !scale_ready;
        end
    end

endmodule
