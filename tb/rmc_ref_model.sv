package rmc_ref_model;

    timeunit 1ns;
    timeprecision 1ps;

    // SIZES
    localparam int LANES = 4;
    localparam int CONTEXTS = 512;
    localparam int GROUPS = 16;
    localparam int CLASSES = 8;
    localparam int BUCKETS = 128;
    localparam int SLOT_BITS = 36;

    // REGISTER MAP
    localparam logic [3:0] ADDR_FLOOR = 4'd0;
    localparam logic [3:0] ADDR_DECAY = 4'd1;
    localparam logic [3:0] ADDR_CLAMP_LOW = 4'd2;
    localparam logic [3:0] ADDR_CLAMP_HIGH = 4'd3;
    localparam logic [3:0] ADDR_STALL_QUEUE = 4'd4;
    localparam logic [3:0] ADDR_STALL_REFIT = 4'd5;
    localparam logic [3:0] ADDR_STALL_EGRESS = 4'd6;
    localparam logic [3:0] ADDR_SUM_INDEX = 4'd7;
    localparam logic [3:0] ADDR_SUM_SQUARE = 4'd8;
    localparam logic [3:0] ADDR_SUM_CROSS = 4'd9;

    localparam logic [31:0] FLOOR_RESET = 32'h40;
    localparam logic [4:0] DECAY_RESET = 5'd2;
    localparam logic [11:0] CLAMP_LOW_RESET = 12'h100;
    localparam logic [11:0] CLAMP_HIGH_RESET = 12'hFFF;

    localparam int unsigned ELEMENT_BITS_MAX = 16'hFFFF;
    localparam int unsigned QUOTIENT_SATURATED = 8191;

    // Slot fields, bit 35 first, as they stand in bin_slot.
    typedef struct packed {
        logic [8:0]  context_index;
        logic        bin;
        logic        bypass;
        logic [3:0]  group;
        logic [2:0]  block_class;
        logic        element_end;
        logic        cu_end;
        logic [15:0] estimate;
    } slot_t;

    typedef struct packed {
        logic [3:0]  shift_index;
        logic [13:0] state1;               // pStateIdx1
        logic [9:0]  state0;               // pStateIdx0
    } context_t;

    typedef struct {
        logic [6:0]  bucket;
        logic [11:0] value;
        int          picture;
    } scale_t;

    // LOG TABLE
    // L(R) = round(64 x log2(R / 256)) for R in 256 to 511, indexed by R[7:0].
    // No entry lies within 0.001 of a rounding tie, so double precision is exact.
    function automatic int unsigned log_bits(int unsigned index);
        real value;
        value = 64.0 * $ln(real'(256 + index) / 256.0) / $ln(2.0);
        return int'($floor(value + 0.5));
    endfunction

    // BIN CODER
    // One regular bin: range update with renormalization, then two-rate adaptation.
    function automatic void code_regular_bin(ref context_t state, ref int unsigned range,
                                             input logic bin, output int unsigned shifts);
        int unsigned shift0;
        int unsigned shift1;
        int unsigned probability;
        int unsigned most_probable;
        int unsigned lps_range;
        int unsigned next_state0;
        int unsigned next_state1;

        shift0 = (state.shift_index >> 2) + 2;
        shift1 = (state.shift_index & 4'd3) + 3 + shift0;
        probability = state.state1 + 16 * state.state0;
        most_probable = probability >> 14;
        if (most_probable == 1) begin
            lps_range = (((range >> 5) * ((32767 - probability) >> 9)) >> 1) + 4;
        end else begin
            lps_range = (((range >> 5) * (probability >> 9)) >> 1) + 4;
        end

        if (bin == most_probable[0]) begin
            range = range - lps_range;
        end else begin
            range = lps_range;
        end
        shifts = 0;
        while (range < 256) begin
            range = range << 1;
            shifts = shifts + 1;
        end

        next_state0 = state.state0 - (state.state0 >> shift0) + ((1023 * bin) >> shift0);
        next_state1 = state.state1 - (state.state1 >> shift1) + ((16383 * bin) >> shift1);
        state.state0 = next_state0[9:0];
        state.state1 = next_state1[13:0];
    endfunction

    // REFIT ARITHMETIC
    function automatic int unsigned refit_quotient(logic [31:0] square_sum, logic [31:0] cross_sum);
        longint unsigned dividend;
        longint unsigned quotient;
        longint unsigned remainder;

        if ({32'd0, cross_sum} >= 64'd8 * square_sum) begin
            return QUOTIENT_SATURATED;
        end
        dividend = {32'd0, cross_sum} << 10;
        quotient = dividend / square_sum;
        remainder = dividend % square_sum;
        if (2 * remainder > square_sum) begin
            quotient = quotient + 1;
        end else if (2 * remainder == square_sum && quotient[0]) begin
            quotient = quotient + 1;
        end
        return int'(quotient);
    endfunction

    // The high clamp is applied last, so it wins when CLAMP_LOW is above CLAMP_HIGH.
    function automatic logic [11:0] refit_scale(int unsigned quotient, logic [11:0] clamp_low,
                                                logic [11:0] clamp_high);
        int unsigned value;
        value = quotient;
        if (value < clamp_low) begin
            value = clamp_low;
        end
        if (value > clamp_high) begin
            value = clamp_high;
        end
        return value[11:0];
    endfunction

    function automatic logic [31:0] saturating_add32(logic [31:0] sum, logic [31:0] addend);
        logic [32:0] total;
        total = {1'b0, sum} + {1'b0, addend};
        return total[32] ? 32'hFFFF_FFFF : total[31:0];
    endfunction

    function automatic logic [15:0] saturating_add16(logic [15:0] sum, logic [15:0] addend);
        logic [16:0] total;
        total = {1'b0, sum} + {1'b0, addend};
        return total[16] ? 16'hFFFF : total[15:0];
    endfunction

    // CALIBRATOR MODEL
    // Works on accepted transfers in acceptance order and does not depend on
    // cycle timing. Errors in the stimulus itself are counted in stimulus_errors.
    class rmc_model;

        int unsigned log_table[256];

        // lanes
        context_t    contexts[LANES][CONTEXTS];
        bit          context_loaded[LANES][CONTEXTS];
        int unsigned range[LANES];
        bit          range_loaded[LANES];
        bit          element_open[LANES];
        int unsigned element_first_range[LANES];
        longint unsigned element_bits[LANES];
        logic [2:0]  last_class[LANES];
        bit          staging_valid[LANES][GROUPS];
        logic [15:0] staging_estimate[LANES][GROUPS];
        logic [15:0] staging_actual[LANES][GROUPS];

        // sums
        logic [31:0] square_sum[BUCKETS];
        logic [31:0] cross_sum[BUCKETS];

        // registers
        logic [31:0] floor_value;
        logic [4:0]  decay;
        logic [11:0] clamp_low;
        logic [11:0] clamp_high;

        // results
        scale_t      expected[$];
        int          pictures;
        int          picture_scales[$];
        longint      observations;
        longint      bin_count;
        longint      shift_counts[7];          // regular bins by renormalization shifts
        bit          shift_index_coded[16];
        int          stimulus_errors;
        string       last_stimulus_error;

        function new();
            for (int index = 0; index < 256; index++) begin
                log_table[index] = log_bits(index);
            end
            pictures = 0;
            stimulus_errors = 0;
            for (int shifts = 0; shifts < 7; shifts++) begin
                shift_counts[shifts] = 0;
            end
            for (int shift_index = 0; shift_index < 16; shift_index++) begin
                shift_index_coded[shift_index] = 1'b0;
            end
            last_stimulus_error = "";
            reset_core();
        endfunction

        // A core reset clears everything but the context memories, whose
        // contents are then unknown until the next init words.
        function void reset_core();
            for (int lane = 0; lane < LANES; lane++) begin
                for (int index = 0; index < CONTEXTS; index++) begin
                    contexts[lane][index] = '0;
                    context_loaded[lane][index] = 1'b0;
                end
                range[lane] = 510;
                range_loaded[lane] = 1'b0;
                element_open[lane] = 1'b0;
                element_first_range[lane] = 510;
                element_bits[lane] = 0;
                last_class[lane] = '0;
                for (int group = 0; group < GROUPS; group++) begin
                    staging_valid[lane][group] = 1'b0;
                    staging_estimate[lane][group] = '0;
                    staging_actual[lane][group] = '0;
                end
            end
            for (int bucket = 0; bucket < BUCKETS; bucket++) begin
                square_sum[bucket] = '0;
                cross_sum[bucket] = '0;
            end
            floor_value = FLOOR_RESET;
            decay = DECAY_RESET;
            clamp_low = CLAMP_LOW_RESET;
            clamp_high = CLAMP_HIGH_RESET;
            expected.delete();
            observations = 0;
            bin_count = 0;
        endfunction

        function void stimulus_error(string message);
            stimulus_errors++;
            last_stimulus_error = message;
        endfunction

        // REGISTERS
        function void write_register(logic [3:0] address, logic [31:0] data);
            case (address)
                ADDR_FLOOR:      floor_value = data;
                ADDR_DECAY:      decay = data[4:0];
                ADDR_CLAMP_LOW:  clamp_low = data[11:0];
                ADDR_CLAMP_HIGH: clamp_high = data[11:0];
                default:         ;
            endcase
        endfunction

        function logic [31:0] register_value(logic [3:0] address);
            case (address)
                ADDR_FLOOR:      return floor_value;
                ADDR_DECAY:      return {27'd0, decay};
                ADDR_CLAMP_LOW:  return {20'd0, clamp_low};
                ADDR_CLAMP_HIGH: return {20'd0, clamp_high};
                default:         return '0;
            endcase
        endfunction

        // INIT WORD
        function void init_word(logic [63:0] word, logic [LANES-1:0] lane_mask);
            int unsigned address;
            address = word[63:56];
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_mask[lane]) begin
                    if (element_open[lane]) begin
                        stimulus_error($sformatf("init word inside an element in lane %0d", lane));
                    end
                    contexts[lane][2 * address] = word[27:0];
                    contexts[lane][2 * address + 1] = word[55:28];
                    context_loaded[lane][2 * address] = 1'b1;
                    context_loaded[lane][2 * address + 1] = 1'b1;
                    range[lane] = 510;
                    range_loaded[lane] = 1'b1;
                end
            end
        endfunction

        // BIN VECTOR
        function void vector(logic [LANES-1:0] lane_valid, logic [SLOT_BITS*LANES-1:0] slots,
                             logic picture_end);
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_valid[lane]) begin
                    code_slot(lane, slots[SLOT_BITS*lane +: SLOT_BITS]);
                end
            end
            if (picture_end) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    if (element_open[lane]) begin
                        stimulus_error($sformatf("marker inside an element in lane %0d", lane));
                    end
                    close_cu(lane, last_class[lane]);
                end
                refit();
            end
        endfunction

        function void code_slot(int lane, slot_t slot);
            int unsigned shifts;
            longint unsigned actual;

            bin_count++;
            last_class[lane] = slot.block_class;
            if (!element_open[lane]) begin
                element_open[lane] = 1'b1;
                element_first_range[lane] = range[lane];
                element_bits[lane] = 0;
            end

            if (slot.bypass) begin
                element_bits[lane] += 64;
            end else begin
                if (!context_loaded[lane][slot.context_index] || !range_loaded[lane]) begin
                    stimulus_error($sformatf("bin on context %0d of lane %0d before its init word",
                                             slot.context_index, lane));
                end
                shift_index_coded[contexts[lane][slot.context_index].shift_index] = 1'b1;
                code_regular_bin(contexts[lane][slot.context_index], range[lane], slot.bin, shifts);
                shift_counts[shifts]++;
                element_bits[lane] += 64 * shifts;
            end

            if (slot.element_end) begin
                actual = element_bits[lane] + log_table[element_first_range[lane] & 255]
                         - log_table[range[lane] & 255];
                if (actual > ELEMENT_BITS_MAX) begin
                    actual = ELEMENT_BITS_MAX;
                end
                stage(lane, slot.group, slot.estimate, actual[15:0]);
                element_open[lane] = 1'b0;
            end

            if (slot.cu_end) begin
                if (!slot.element_end) begin
                    stimulus_error($sformatf("CU end without element end in lane %0d", lane));
                end
                close_cu(lane, slot.block_class);
            end
        endfunction

        function void stage(int lane, logic [3:0] group, logic [15:0] estimate, logic [15:0] actual);
            staging_estimate[lane][group] = saturating_add16(staging_estimate[lane][group], estimate);
            staging_actual[lane][group] = saturating_add16(staging_actual[lane][group], actual);
            staging_valid[lane][group] = 1'b1;
        endfunction

        function void close_cu(int lane, logic [2:0] block_class);
            for (int group = 0; group < GROUPS; group++) begin
                if (staging_valid[lane][group]) begin
                    observe({group[3:0], block_class}, staging_estimate[lane][group],
                            staging_actual[lane][group]);
                    staging_valid[lane][group] = 1'b0;
                    staging_estimate[lane][group] = '0;
                    staging_actual[lane][group] = '0;
                end
            end
        endfunction

        // ACCUMULATE
        function void observe(logic [6:0] bucket, logic [15:0] estimate, logic [15:0] actual);
            logic [31:0] square_product;
            logic [31:0] cross_product;
            square_product = ({16'd0, estimate} * {16'd0, estimate}) >> 6;
            cross_product = ({16'd0, estimate} * {16'd0, actual}) >> 6;
            square_sum[bucket] = saturating_add32(square_sum[bucket], square_product);
            cross_sum[bucket] = saturating_add32(cross_sum[bucket], cross_product);
            observations++;
        endfunction

        // REFIT AND DECAY
        function void refit();
            int scales;
            scales = 0;
            for (int bucket = 0; bucket < BUCKETS; bucket++) begin
                if (square_sum[bucket] != 0 && square_sum[bucket] >= floor_value) begin
                    expected.push_back('{bucket: bucket[6:0],
                                         value: refit_scale(refit_quotient(square_sum[bucket], cross_sum[bucket]),
                                                            clamp_low, clamp_high),
                                         picture: pictures});
                    scales++;
                end
                square_sum[bucket] = square_sum[bucket] - (square_sum[bucket] >> decay);
                cross_sum[bucket] = cross_sum[bucket] - (cross_sum[bucket] >> decay);
            end
            picture_scales.push_back(scales);
            pictures++;
        endfunction

    endclass

endpackage
