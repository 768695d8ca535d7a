// Observation staging of one lane: three banks of sixteen group entries in rotation.
module rmc_lane_staging (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        advance,            // lane registers move at this edge

    // FROM L6
    input  logic        element_end,
    input  logic [3:0]  group,
    input  logic [15:0] estimate,
    input  logic [15:0] actual,
    input  logic        close,
    input  logic [2:0]  close_class,
    output logic [1:0]  closed_banks,

    // OBSERVATIONS
    output logic        obs_valid,
    input  logic        obs_ready,
    output logic [6:0]  obs_bucket,
    output logic [15:0] obs_estimate,
    output logic [15:0] obs_actual
);

    // BANKS
    // The active bank takes element ends. Closed banks wait in rotation order
    // behind it and drain one entry a cycle, also while the lanes are stalled.
    // Both bank pointers are one-hot.
    logic [15:0] entry_valid [3];
    logic [15:0] entry_estimate [3][16];
    logic [15:0] entry_actual [3][16];
    logic [2:0]  bank_class [3];
    logic [2:0]  active_bank;
    logic [2:0]  drain_bank;
    logic [1:0]  closed_count;

    // BANK SELECTION
    logic        entry_held;
    logic [15:0] held_estimate;
    logic [15:0] held_actual;
    logic [15:0] drain_valid;
    logic [2:0]  drain_class;
    logic [3:0]  drain_group;
    logic [15:0] drain_estimate;
    logic [15:0] drain_actual;

    always_comb begin
        entry_held = 1'b0;
        held_estimate = '0;
        held_actual = '0;
        drain_valid = '0;
        drain_class = '0;
        drain_estimate = '0;
        drain_actual = '0;
        for (int bank = 0; bank < 3; bank++) begin
            entry_held = entry_held | (active_bank[bank] & entry_valid[bank][group]);
            held_estimate = held_estimate | ({16{active_bank[bank]}} & entry_estimate[bank][group]);
            held_actual = held_actual | ({16{active_bank[bank]}} & entry_actual[bank][group]);
            drain_valid = drain_valid | ({16{drain_bank[bank]}} & entry_valid[bank]);
            drain_class = drain_class | ({3{drain_bank[bank]}} & bank_class[bank]);
            drain_estimate = drain_estimate | ({16{drain_bank[bank]}} & entry_estimate[bank][drain_group]);
            drain_actual = drain_actual | ({16{drain_bank[bank]}} & entry_actual[bank][drain_group]);
        end
    end

    // ELEMENT END
    logic        write_entry;
    logic [16:0] estimate_sum;
    logic [16:0] actual_sum;
    logic [15:0] estimate_next;
    logic [15:0] actual_next;

    assign write_entry = advance & element_end;
    assign estimate_sum = {1'b0, entry_held ? held_estimate : 16'd0} + {1'b0, estimate};
    assign actual_sum = {1'b0, entry_held ? held_actual : 16'd0} + {1'b0, actual};
    assign estimate_next = estimate_sum[16] ? 16'hFFFF : estimate_sum[15:0];
    assign actual_next = actual_sum[16] ? 16'hFFFF : actual_sum[15:0];

    // DRAIN
    // The lowest valid entry of the oldest closed bank goes to the output
    // register. A bank is free once its last entry is taken, or at once if
    // the CU had no element end.
    logic        bank_waiting;
    logic        drain_any;
    logic        drain_single;
    logic        output_open;
    logic        take_entry;
    logic        bank_done;
    logic        close_bank;

    assign bank_waiting = closed_count != 2'd0;
    assign drain_any = |drain_valid;
    assign drain_single = (drain_valid & (drain_valid - 16'd1)) == 16'd0;

    always_comb begin
        drain_group = 4'd0;
        for (int index = 15; index >= 0; index--) begin
            if (drain_valid[index]) begin
                drain_group = 4'(index);
            end
        end
    end

    assign output_open = ~obs_valid | obs_ready;
    assign take_entry = output_open & bank_waiting & drain_any;
    assign bank_done = bank_waiting & (~drain_any | (take_entry & drain_single));
    assign close_bank = advance & close;

    // ENTRIES
    // The active bank is never the one that drains, so a set and a clear
    // never meet on one entry.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            entry_valid <= '{default: '0};
        end else begin
            for (int bank = 0; bank < 3; bank++) begin
                if (write_entry & active_bank[bank]) begin
                    entry_valid[bank][group] <= 1'b1;
                end
                if (take_entry & drain_bank[bank]) begin
                    entry_valid[bank][drain_group] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 3; bank++) begin
            if (write_entry & active_bank[bank]) begin
                entry_estimate[bank][group] <= estimate_next;
                entry_actual[bank][group] <= actual_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 3; bank++) begin
            if (close_bank & active_bank[bank]) begin
                bank_class[bank] <= close_class;
            end
        end
    end

    // ROTATION
    always_ff @(posedge clk) begin
        if (core_reset) begin
            active_bank <= 3'b001;
        end else if (close_bank) begin
            active_bank <= {active_bank[1:0], active_bank[2]};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            drain_bank <= 3'b001;
        end else if (bank_done) begin
            drain_bank <= {drain_bank[1:0], drain_bank[2]};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            closed_count <= 2'd0;
        end else begin
            closed_count <= closed_count + {1'b0, close_bank} - {1'b0, bank_done};
        end
    end

    assign closed_banks = closed_count;

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (core_reset) begin
            obs_valid <= 1'b0;
        end else if (output_open) begin
            obs_valid <= take_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (take_entry) begin
            obs_bucket <= {drain_group, drain_class};
            obs_estimate <= drain_estimate;
            obs_actual <= drain_actual;
        end
    end

endmodule
