// Bucket sums read-modify-write, and the sums memory shared with the refit and the snapshot.
module rmc_accumulate (
    input  logic        clk,
    input  logic        core_reset,

    // OBSERVATIONS
    input  logic        merge_valid,
    input  logic [6:0]  merge_bucket,
    input  logic [15:0] merge_estimate,
    input  logic [15:0] merge_actual,

    // REFIT AND CLEAR PASSES
    input  logic        sums_busy,
    input  logic        refit_read_valid,
    input  logic [6:0]  refit_read_bucket,
    input  logic        refit_write_valid,
    input  logic [6:0]  refit_write_bucket,
    input  logic [63:0] refit_write_data,

    // SNAPSHOT
    input  logic        snapshot_request,
    input  logic [6:0]  snapshot_bucket,
    output logic        snapshot_done,

    output logic [63:0] sums_read_data,
    output logic        accumulate_empty
);

    // PIPELINE REGISTERS
    logic        read_enable;
    logic [6:0]  read_address;      // also the A1 bucket
    logic        a1_valid;
    logic [15:0] a1_estimate;
    logic [15:0] a1_actual;

    logic        a2_valid;
    logic [6:0]  a2_bucket;
    logic [23:0] a2_square_high;
    logic [17:0] a2_square_low;
    logic [23:0] a2_cross_high;
    logic [17:0] a2_cross_low;

    logic        a3_valid;
    logic [6:0]  a3_bucket;
    logic [25:0] a3_square;
    logic [25:0] a3_cross;
    logic        a3_from_a4;
    logic        a3_from_a5;
    logic        a3_from_a6;

    logic        write_enable;      // A4
    logic [6:0]  write_address;
    logic [63:0] write_data;

    // A5 and A6 keep the two words written last. A read sampled at the edge
    // of a write gets no defined data, so A3 forwards from them as well.
    logic        a5_valid;
    logic [6:0]  a5_bucket;
    logic [63:0] a5_data;
    logic [63:0] a6_data;

    logic [63:0] memory_read_data;
    logic [1:0]  snapshot_stage;
    logic        snapshot_launch;

    assign accumulate_empty = !(a1_valid || a2_valid || a3_valid || write_enable);

    // READ PORT
    // Observations and refit reads never meet, because the merge queue is held
    // while a pass runs. A snapshot waits until no write can land on its read.
    assign snapshot_launch = snapshot_request
        && snapshot_stage == 2'b00
        && !snapshot_done
        && !merge_valid
        && !refit_read_valid
        && !sums_busy
        && accumulate_empty;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_enable <= 1'b0;
            a1_valid <= 1'b0;
        end else begin
            read_enable <= merge_valid || refit_read_valid || snapshot_launch;
            a1_valid <= merge_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_valid) begin
            read_address <= merge_bucket;
        end else if (refit_read_valid) begin
            read_address <= refit_read_bucket;
        end else if (snapshot_launch) begin
            read_address <= snapshot_bucket;
        end
    end

    // A1 PRODUCTS
    always_ff @(posedge clk) begin
        if (merge_valid) begin
            a1_estimate <= merge_estimate;
            a1_actual <= merge_actual;
        end
    end

    // Each 16 x 16 product is split at the second operand's byte boundary.
    // The low six bits of the low half never reach the truncated result.
    logic [23:0] square_high;
    logic [17:0] square_low;
    logic [23:0] cross_high;
    logic [17:0] cross_low;

    assign square_high = 24'(a1_estimate) * 24'(a1_estimate[15:8]);
    assign square_low = 18'((24'(a1_estimate) * 24'(a1_estimate[7:0])) >> 6);
    assign cross_high = 24'(a1_estimate) * 24'(a1_actual[15:8]);
    assign cross_low = 18'((24'(a1_estimate) * 24'(a1_actual[7:0])) >> 6);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            a2_valid <= 1'b0;
        end else begin
            a2_valid <= a1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (a1_valid) begin
            a2_bucket <= read_address;
            a2_square_high <= square_high;
            a2_square_low <= square_low;
            a2_cross_high <= cross_high;
            a2_cross_low <= cross_low;
        end
    end

    // A2 PRODUCT SUMS AND FORWARD SELECT
    logic match_a3;
    logic match_a4;
    logic match_a5;

    assign match_a3 = a3_valid && a3_bucket == a2_bucket;
    assign match_a4 = write_enable && write_address == a2_bucket;
    assign match_a5 = a5_valid && a5_bucket == a2_bucket;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            a3_valid <= 1'b0;
        end else begin
            a3_valid <= a2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (a2_valid) begin
            a3_bucket <= a2_bucket;
            a3_square <= {a2_square_high, 2'b00} + 26'(a2_square_low);
            a3_cross <= {a2_cross_high, 2'b00} + 26'(a2_cross_low);
            a3_from_a4 <= match_a3;
            a3_from_a5 <= !match_a3 && match_a4;
            a3_from_a6 <= !match_a3 && !match_a4 && match_a5;
        end
    end

    // A3 SATURATING ADDS
    logic        from_memory;
    logic [63:0] old_sums;
    logic [32:0] square_total;
    logic [32:0] cross_total;
    logic [63:0] new_sums;

    assign from_memory = !(a3_from_a4 || a3_from_a5 || a3_from_a6);
    assign old_sums = ({64{a3_from_a4}} & write_data)
        | ({64{a3_from_a5}} & a5_data)
        | ({64{a3_from_a6}} & a6_data)
        | ({64{from_memory}} & sums_read_data);

    assign square_total = {1'b0, old_sums[31:0]} + 33'(a3_square);
    assign cross_total = {1'b0, old_sums[63:32]} + 33'(a3_cross);
    assign new_sums[31:0] = square_total[32] ? '1 : square_total[31:0];
    assign new_sums[63:32] = cross_total[32] ? '1 : cross_total[31:0];

    // A4 WRITE PORT
    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= a3_valid || refit_write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (a3_valid) begin
            write_address <= a3_bucket;
            write_data <= new_sums;
        end else if (refit_write_valid) begin
            write_address <= refit_write_bucket;
            write_data <= refit_write_data;
        end
    end

    // WRITTEN WORDS
    always_ff @(posedge clk) begin
        if (core_reset) begin
            a5_valid <= 1'b0;
        end else begin
            a5_valid <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        a5_bucket <= write_address;
        a5_data <= write_data;
        a6_data <= a5_data;
    end

    // SUMS MEMORY
    rmc_ram_128x64 u_sums (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (memory_read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    always_ff @(posedge clk) begin
        sums_read_data <= memory_read_data;
    end

    // SNAPSHOT
    always_ff @(posedge clk) begin
        if (core_reset) begin
            snapshot_stage <= 2'b00;
            snapshot_done <= 1'b0;
        end else begin
            snapshot_stage <= {snapshot_stage[0], snapshot_launch};
            snapshot_done <= snapshot_stage[1];
        end
    end

endmodule
