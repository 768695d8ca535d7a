// One bin-coder lane: context store, range coder, bit counter and observation staging.
module rmc_lane (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        stall,              // this band's stall copy

    // L0 SLOT
    input  logic        slot_valid,
    input  logic [35:0] slot,
    input  logic        picture_end,

    // CONTEXT INIT
    input  logic        init_valid,
    input  logic [63:0] init_word,

    // OBSERVATIONS
    output logic        obs_valid,
    input  logic        obs_ready,
    output logic [6:0]  obs_bucket,
    output logic [15:0] obs_estimate,
    output logic [15:0] obs_actual,

    // STALL
    output logic        queue_request,
    output logic        idle
);

    // CLOCK GATE
    // Every register of L1 to L6 and the range, counter and init copy run on
    // this clock. The staging banks do not, because they drain during a stall.
    logic advance;
    logic lane_clk;

    assign advance = ~stall;

    rmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // SLOT FIELDS
    logic [8:0]  slot_context;
    logic        slot_bin;
    logic        slot_bypass;
    logic [3:0]  slot_group;
    logic [2:0]  slot_class;
    logic        slot_element_end;
    logic        slot_cu_end;
    logic [15:0] slot_estimate;

    assign slot_context = slot[35:27];
    assign slot_bin = slot[26];
    assign slot_bypass = slot[25];
    assign slot_group = slot[24:21];
    assign slot_class = slot[20:18];
    assign slot_element_end = slot[17];
    assign slot_cu_end = slot[16];
    assign slot_estimate = slot[15:0];

    // CU TRACKING
    // The marker closes a CU that is still open after this vector's slot, with
    // the class of the lane's last bin.
    logic       cu_open;
    logic [2:0] last_class;
    logic       slot_close;
    logic [2:0] slot_close_class;

    assign slot_close = (slot_valid & (slot_cu_end | picture_end))
                      | (~slot_valid & picture_end & cu_open);
    assign slot_close_class = slot_valid ? slot_class : last_class;

    always_ff @(posedge lane_clk) begin
        if (core_reset | picture_end) begin
            cu_open <= 1'b0;
        end else if (slot_valid) begin
            cu_open <= ~slot_cu_end;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (slot_valid) begin
            last_class <= slot_class;
        end
    end

    // L1
    logic        l1_valid;
    logic        l1_regular;
    logic        l1_element_end;
    logic        l1_close;
    logic [8:0]  l1_context;
    logic        l1_bin;
    logic [3:0]  l1_group;
    logic [15:0] l1_estimate;
    logic [2:0]  l1_close_class;

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            l1_valid <= 1'b0;
            l1_regular <= 1'b0;
            l1_element_end <= 1'b0;
            l1_close <= 1'b0;
        end else begin
            l1_valid <= slot_valid;
            l1_regular <= slot_valid & ~slot_bypass;
            l1_element_end <= slot_valid & slot_element_end;
            l1_close <= slot_close;
        end
    end

    always_ff @(posedge lane_clk) begin
        l1_context <= slot_context;
        l1_bin <= slot_bin;
        l1_group <= slot_group;
        l1_estimate <= slot_estimate;
        l1_close_class <= slot_close_class;
    end

    // CONTEXT MEMORIES
    // Context index bit 8 picks the memory, bits 7 to 1 the word and bit 0 the
    // half. The read address goes from L1 straight to the macros, and a read
    // enable held low keeps the read data for a frozen L2.
    logic        init_copy_valid;
    logic [63:0] init_copy_word;
    logic [8:1]  l4_context;
    logic        l4_regular;
    logic [55:0] l4_word;

    logic        read_enable_low;
    logic        read_enable_high;
    logic [63:0] read_data_low;
    logic [63:0] read_data_high;
    logic        write_select;
    logic        write_request;
    logic        write_enable_low;
    logic        write_enable_high;
    logic [6:0]  write_address;
    logic [55:0] write_word;

    assign read_enable_low = advance & l1_regular & ~l1_context[8];
    assign read_enable_high = advance & l1_regular & l1_context[8];

    assign write_select = init_copy_valid ? init_copy_word[63] : l4_context[8];
    assign write_request = init_copy_valid | l4_regular;
    assign write_enable_low = advance & write_request & ~write_select;
    assign write_enable_high = advance & write_request & write_select;
    assign write_address = init_copy_valid ? init_copy_word[62:56] : l4_context[7:1];
    assign write_word = init_copy_valid ? init_copy_word[55:0] : l4_word;

    rmc_ram_128x64 u_ram_low (
        .clk           (clk),
        .read_enable   (read_enable_low),
        .read_address  (l1_context[7:1]),
        .read_data     (read_data_low),
        .write_enable  (write_enable_low),
        .write_address (write_address),
        .write_data    ({8'd0, write_word})
    );

    rmc_ram_128x64 u_ram_high (
        .clk           (clk),
        .read_enable   (read_enable_high),
        .read_address  (l1_context[7:1]),
        .read_data     (read_data_high),
        .write_enable  (write_enable_high),
        .write_address (write_address),
        .write_data    ({8'd0, write_word})
    );

    // INIT COPY
    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            init_copy_valid <= 1'b0;
        end else begin
            init_copy_valid <= init_valid;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (init_valid) begin
            init_copy_word <= init_word;
        end
    end

    // L2
    logic        l2_valid;
    logic        l2_regular;
    logic        l2_element_end;
    logic        l2_close;
    logic [8:0]  l2_context;
    logic        l2_bin;
    logic [3:0]  l2_group;
    logic [15:0] l2_estimate;
    logic [2:0]  l2_close_class;

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            l2_valid <= 1'b0;
            l2_regular <= 1'b0;
            l2_element_end <= 1'b0;
            l2_close <= 1'b0;
        end else begin
            l2_valid <= l1_valid;
            l2_regular <= l1_regular;
            l2_element_end <= l1_element_end;
            l2_close <= l1_close;
        end
    end

    always_ff @(posedge lane_clk) begin
        l2_context <= l1_context;
        l2_bin <= l1_bin;
        l2_group <= l1_group;
        l2_estimate <= l1_estimate;
        l2_close_class <= l1_close_class;
    end

    // FORWARDING
    // The read in L2 was sampled at the edge of the write from L5, and writes
    // from L4 and L3 are still to come. Matching is on the word address,
    // because an update of one context rewrites its sibling too.
    logic        l3_regular;
    logic [8:0]  l3_context;
    logic [55:0] updated_word;
    logic        l5_regular;
    logic [8:1]  l5_context;
    logic [55:0] l5_word;

    logic [55:0] memory_word;
    logic        hit_l3;
    logic        hit_l4;
    logic        hit_l5;
    logic [55:0] forward_word;

    assign memory_word = l2_context[8] ? read_data_high[55:0] : read_data_low[55:0];
    assign hit_l3 = l3_regular & (l3_context[8:1] == l2_context[8:1]);
    assign hit_l4 = l4_regular & (l4_context == l2_context[8:1]);
    assign hit_l5 = l5_regular & (l5_context == l2_context[8:1]);

    always_comb begin
        if (hit_l3) begin
            forward_word = updated_word;
        end else if (hit_l4) begin
            forward_word = l4_word;
        end else if (hit_l5) begin
            forward_word = l5_word;
        end else begin
            forward_word = memory_word;
        end
    end

    // L3
    logic        l3_valid;
    logic        l3_element_end;
    logic        l3_close;
    logic        l3_bin;
    logic [3:0]  l3_group;
    logic [15:0] l3_estimate;
    logic [2:0]  l3_close_class;
    logic [55:0] l3_word;

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            l3_valid <= 1'b0;
            l3_regular <= 1'b0;
            l3_element_end <= 1'b0;
            l3_close <= 1'b0;
        end else begin
            l3_valid <= l2_valid;
            l3_regular <= l2_regular;
            l3_element_end <= l2_element_end;
            l3_close <= l2_close;
        end
    end

    always_ff @(posedge lane_clk) begin
        l3_context <= l2_context;
        l3_bin <= l2_bin;
        l3_group <= l2_group;
        l3_estimate <= l2_estimate;
        l3_close_class <= l2_close_class;
        l3_word <= forward_word;
    end

    // CONTEXT UPDATE
    logic [27:0] context_state;
    logic [3:0]  shift_index;
    logic [13:0] state_slow;
    logic [9:0]  state_fast;
    logic [2:0]  shift_fast;
    logic [3:0]  shift_slow;
    logic [9:0]  state_fast_next;
    logic [13:0] state_slow_next;
    logic [27:0] context_next;
    logic [14:0] probability;
    logic        most_probable;
    logic [4:0]  lps_index;

    assign context_state = l3_context[0] ? l3_word[55:28] : l3_word[27:0];
    assign shift_index = context_state[27:24];
    assign state_slow = context_state[23:10];
    assign state_fast = context_state[9:0];

    assign shift_fast = {1'b0, shift_index[3:2]} + 3'd2;
    assign shift_slow = {2'b0, shift_index[1:0]} + {1'b0, shift_fast} + 4'd3;

    assign state_fast_next = state_fast - (state_fast >> shift_fast) + ({10{l3_bin}} >> shift_fast);
    assign state_slow_next = state_slow - (state_slow >> shift_slow) + ({14{l3_bin}} >> shift_slow);
    assign context_next = {shift_index, state_slow_next, state_fast_next};

    assign updated_word = l3_context[0] ? {context_next, l3_word[27:0]} : {l3_word[55:28], context_next};

    // The LPS index is (32767 - p) >> 9 for an MPS of one, which is the
    // inverse of p[13:9] because p stays below 32768.
    assign probability = {1'b0, state_slow} + {1'b0, state_fast, 4'd0};
    assign most_probable = probability[14];
    assign lps_index = most_probable ? ~probability[13:9] : probability[13:9];

    // L4
    logic        l4_valid;
    logic        l4_element_end;
    logic        l4_close;
    logic        l4_is_lps;
    logic [4:0]  l4_lps_index;
    logic [3:0]  l4_group;
    logic [15:0] l4_estimate;
    logic [2:0]  l4_close_class;

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            l4_valid <= 1'b0;
            l4_regular <= 1'b0;
            l4_element_end <= 1'b0;
            l4_close <= 1'b0;
        end else begin
            l4_valid <= l3_valid;
            l4_regular <= l3_regular;
            l4_element_end <= l3_element_end;
            l4_close <= l3_close;
        end
    end

    always_ff @(posedge lane_clk) begin
        l4_context <= l3_context[8:1];
        l4_word <= updated_word;
        l4_is_lps <= l3_bin ^ most_probable;
        l4_lps_index <= lps_index;
        l4_group <= l3_group;
        l4_estimate <= l3_estimate;
        l4_close_class <= l3_close_class;
    end

    // RANGE LOOP
    logic [8:0] range;
    logic [8:0] lps_range;
    logic [8:0] mps_range;
    logic [2:0] lps_shift;
    logic [8:0] lps_renormalized;
    logic [8:0] mps_renormalized;
    logic [8:0] range_next;
    logic [2:0] shift_next;

    assign lps_range = ((range[8:5] * l4_lps_index) >> 1) + 9'd4;
    assign mps_range = range - lps_range;

    // The LPS range lies in 4 to 236 and the MPS range never falls below 128.
    always_comb begin
        if (lps_range[7]) begin
            lps_shift = 3'd1;
        end else if (lps_range[6]) begin
            lps_shift = 3'd2;
        end else if (lps_range[5]) begin
            lps_shift = 3'd3;
        end else if (lps_range[4]) begin
            lps_shift = 3'd4;
        end else if (lps_range[3]) begin
            lps_shift = 3'd5;
        end else begin
            lps_shift = 3'd6;
        end
    end

    assign lps_renormalized = lps_range << lps_shift;
    assign mps_renormalized = mps_range[8] ? mps_range : {mps_range[7:0], 1'b0};
    assign range_next = l4_is_lps ? lps_renormalized : mps_renormalized;
    assign shift_next = l4_is_lps ? lps_shift : {2'b0, ~mps_range[8]};

    always_ff @(posedge lane_clk) begin
        if (core_reset | init_copy_valid) begin
            range <= 9'd510;
        end else if (l4_regular) begin
            range <= range_next;
        end
    end

    // L5
    logic        l5_valid;
    logic        l5_element_end;
    logic        l5_close;
    logic [7:0]  l5_range;
    logic [2:0]  l5_count;
    logic [3:0]  l5_group;
    logic [15:0] l5_estimate;
    logic [2:0]  l5_close_class;

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            l5_valid <= 1'b0;
            l5_regular <= 1'b0;
            l5_element_end <= 1'b0;
            l5_close <= 1'b0;
        end else begin
            l5_valid <= l4_valid;
            l5_regular <= l4_regular;
            l5_element_end <= l4_element_end;
            l5_close <= l4_close;
        end
    end

    // A bypass bin keeps the range and counts one bit.
    always_ff @(posedge lane_clk) begin
        l5_context <= l4_context;
        l5_word <= l4_word;
        l5_range <= l4_regular ? range_next[7:0] : range[7:0];
        l5_count <= l4_regular ? shift_next : 3'd1;
        l5_group <= l4_group;
        l5_estimate <= l4_estimate;
        l5_close_class <= l4_close_class;
    end

    // BIT FRACTION TABLE
    // Smallest R[7:0] at which round(64 x log2(R / 256)) reaches 1 to 64, from 60-digit logarithms.
    localparam logic [7:0] FRACTION_STEP [64] = '{
          2,   5,   8,  10,  13,  16,  19,  22,  25,  28,  31,  34,  38,  41,  44,  47,
         51,  54,  57,  61,  64,  68,  71,  75,  78,  82,  86,  89,  93,  97, 101, 105,
        109, 112, 116, 121, 125, 129, 133, 137, 141, 146, 150, 155, 159, 164, 168, 173,
        177, 182, 187, 192, 197, 201, 206, 211, 217, 222, 227, 232, 237, 243, 248, 254
    };

    function automatic logic [255:0][6:0] fraction_table();
        logic [255:0][6:0] fractions;
        for (int index = 0; index < 256; index++) begin
            fractions[index] = 7'd0;
            for (int step = 0; step < 64; step++) begin
                if (index >= int'(FRACTION_STEP[step])) begin
                    fractions[index] = fractions[index] + 7'd1;
                end
            end
        end
        return fractions;
    endfunction

    localparam logic [255:0][6:0] FRACTION = fraction_table();

    // BIT COUNTER
    // Each bin adds 64 x its count and the fraction of the range before it,
    // less the fraction after it, modulo 2^24. Over an element this sums to
    // 64 x count + L(R_first) - L(R_last). An init leaves the fraction of an
    // open element alone, so only a new element starts from the range of 510.
    logic        element_open;
    logic [23:0] element_bits;
    logic [6:0]  last_fraction;
    logic [6:0]  fraction;
    logic [23:0] bits_step;
    logic [23:0] element_bits_next;
    logic [15:0] actual_bits;

    assign fraction = FRACTION[l5_range];
    assign bits_step = {15'd0, l5_count, 6'd0} + {17'd0, last_fraction} - {17'd0, fraction};
    assign element_bits_next = (element_open ? element_bits : 24'd0) + bits_step;
    assign actual_bits = (|element_bits_next[23:16]) ? 16'hFFFF : element_bits_next[15:0];

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            element_open <= 1'b0;
            last_fraction <= 7'd64;
        end else if (l5_valid) begin
            element_open <= ~l5_element_end;
            last_fraction <= fraction;
        end else if (init_copy_valid & ~element_open) begin
            last_fraction <= 7'd64;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (l5_valid) begin
            element_bits <= element_bits_next;
        end
    end

    // L6
    logic        l6_element_end;
    logic        l6_close;
    logic [3:0]  l6_group;
    logic [15:0] l6_estimate;
    logic [15:0] l6_actual;
    logic [2:0]  l6_close_class;

    always_ff @(posedge lane_clk) begin
        if (core_reset) begin
            l6_element_end <= 1'b0;
            l6_close <= 1'b0;
        end else begin
            l6_element_end <= l5_element_end;
            l6_close <= l5_close;
        end
    end

    always_ff @(posedge lane_clk) begin
        l6_group <= l5_group;
        l6_estimate <= l5_estimate;
        l6_actual <= actual_bits;
        l6_close_class <= l5_close_class;
    end

    // STAGING
    logic [1:0] closed_banks;

    rmc_lane_staging u_staging (
        .clk            (clk),
        .core_reset     (core_reset),
        .advance        (advance),
        .element_end    (l6_element_end),
        .group          (l6_group),
        .estimate       (l6_estimate),
        .actual         (l6_actual),
        .close          (l6_close),
        .close_class    (l6_close_class),
        .closed_banks   (closed_banks),
        .obs_valid      (obs_valid),
        .obs_ready      (obs_ready),
        .obs_bucket     (obs_bucket),
        .obs_estimate   (obs_estimate),
        .obs_actual     (obs_actual)
    );

    // BANK RESERVATION
    // A request raised now holds the lanes from the third edge on. The close
    // that would reach the banks at that edge is in L4, L5 or L6, depending
    // on whether the two edges before it move, and it needs a free bank after
    // the closes ahead of it. The first of those edges is known from this
    // band's copy and the second is taken either way. Banks freed in between
    // are not counted. Without the copy, three closes frozen in L4 to L6
    // would keep the request up for ever.
    logic [2:0] claimed_before_l5;
    logic [2:0] claimed_before_l4;
    logic       hold_l4;
    logic       hold_l5;
    logic       hold_l6;

    assign claimed_before_l5 = {1'b0, closed_banks} + {2'd0, l6_close};
    assign claimed_before_l4 = claimed_before_l5 + {2'd0, l5_close};
    assign hold_l4 = l4_close & (claimed_before_l4 >= 3'd2);
    assign hold_l5 = l5_close & (claimed_before_l5 >= 3'd2);
    assign hold_l6 = l6_close & closed_banks[1];
    assign queue_request = hold_l5 | (advance ? hold_l4 : hold_l6);
    assign idle = (closed_banks == 2'd0) & ~obs_valid;

endmodule
