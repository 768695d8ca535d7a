package rmc_stimulus;

    timeunit 1ns;
    timeprecision 1ps;

    import rmc_ref_model::*;

    typedef enum int {
        ITEM_VECTOR,
        ITEM_INIT,
        ITEM_IDLE
    } item_kind_t;

    typedef struct {
        item_kind_t                 kind;
        logic [LANES-1:0]           lane_valid;
        logic [SLOT_BITS*LANES-1:0] slots;
        logic                       picture_end;
        logic [63:0]                word;
        logic [LANES-1:0]           lane_mask;
        int                         idle_cycles;
        int                         slice;
    } item_t;

    // RANDOM NUMBERS
    // A generator of our own (xorshift64*), so that a seed gives the same
    // stimulus in every simulator and from every start state.
    class rmc_random;

        longint unsigned state;

        function new(longint unsigned seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
            if (state == 0) begin
                state = 1;
            end
        endfunction

        function longint unsigned next();
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int unsigned below(int unsigned limit);
            longint unsigned value;
            value = next() >> 32;
            return int'(value % limit);
        endfunction

        function int between(int low, int high);
            return low + int'(below(high - low + 1));
        endfunction

        function bit chance(int unsigned numerator, int unsigned denominator);
            return below(denominator) < numerator;
        endfunction

        function logic [35:0] junk_slot();
            longint unsigned value;
            value = next();
            return value[35:0];
        endfunction

    endclass

    // STIMULUS STREAM
    // Bins are queued per lane and then packed into vectors. Items leave in
    // order, and the driver offers exactly one of them at a time.
    class rmc_stream;

        rmc_random random;
        slot_t     lane_slots[LANES][$];
        item_t     items[$];
        int        slice;
        int        pending_init[int];       // init words queued, by slice

        int        lane_skip_percent;      // chance that a lane slot stays empty
        int        idle_percent;           // chance of an idle gap before a vector
        int        idle_max;
        bit        scramble_unread;        // random group and class where the block does not read them
        int        wide_estimate_percent;  // estimates drawn from the whole 16-bit range

        function new(rmc_random random);
            this.random = random;
            slice = 0;
            lane_skip_percent = 0;
            idle_percent = 0;
            idle_max = 1;
            scramble_unread = 1'b1;
            wide_estimate_percent = 0;
        endfunction

        // SLOTS
        function slot_t make_slot(int context_index, bit bin, bit bypass, int group, int block_class,
                                  bit element_end, bit cu_end, int estimate);
            slot_t slot;
            slot.context_index = context_index[8:0];
            slot.bin = bin;
            slot.bypass = bypass;
            slot.group = group[3:0];
            slot.block_class = block_class[2:0];
            slot.element_end = element_end;
            slot.cu_end = cu_end;
            slot.estimate = estimate[15:0];
            if (!element_end) begin
                slot.estimate = random.below(65536);
            end
            if (scramble_unread && !element_end) begin
                slot.group = random.below(16);
            end
            if (scramble_unread && !cu_end) begin
                slot.block_class = random.below(8);
            end
            return slot;
        endfunction

        function void push_slot(int lane, slot_t slot);
            lane_slots[lane].push_back(slot);
        endfunction

        function int pending_slots();
            int total;
            total = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                total += lane_slots[lane].size();
            end
            return total;
        endfunction

        function int element_estimate(int length);
            if (wide_estimate_percent > 0 && random.below(100) < wide_estimate_percent) begin
                return random.below(65536);
            end
            return random.between(32 * length, 96 * length);
        endfunction

        // One element on contexts of its group, with the workload's bypass and bin odds.
        function void push_element(int lane, int group, int block_class, int length, int estimate, bit cu_end);
            for (int index = 0; index < length; index++) begin
                bit last;
                int context_index;
                bit bin;
                bit bypass;
                last = (index == length - 1);
                context_index = 32 * group + random.below(32);
                bin = random.chance(1, 4);
                bypass = random.chance(1, 8);
                push_slot(lane, make_slot(context_index, bin, bypass, group, block_class, last, last && cu_end,
                                          estimate));
            end
        endfunction

        // An element of bypass bins costs exactly 64 per bin.
        function void push_bypass_element(int lane, int group, int block_class, int length, int estimate,
                                          bit cu_end);
            for (int index = 0; index < length; index++) begin
                bit last;
                int context_index;
                bit bin;
                last = (index == length - 1);
                context_index = random.below(512);
                bin = random.chance(1, 2);
                push_slot(lane, make_slot(context_index, bin, 1'b1, group, block_class, last, last && cu_end,
                                          estimate));
            end
        endfunction

        // CU GENERATORS
        // Returns the bins used, never more than bins_left. An element cut
        // short by bins_left ends the lane's stream, with its CU left open.
        function int push_workload_cu(int lane, int bins_left);
            int elements;
            int block_class;
            int used;
            elements = random.between(2, 8);
            block_class = random.below(8);
            used = 0;
            for (int element = 0; element < elements && used < bins_left; element++) begin
                int group;
                int length;
                group = random.below(16);
                length = random.between(1, 12);
                if (used + length > bins_left) begin
                    length = bins_left - used;
                end
                push_element(lane, group, block_class, length, random.between(32 * length, 96 * length),
                             element == elements - 1);
                used += length;
            end
            return used;
        endfunction

        function void push_short_cu(int lane, int max_elements, int max_length, int max_group);
            int elements;
            int block_class;
            elements = random.between(1, max_elements);
            block_class = random.below(8);
            for (int element = 0; element < elements; element++) begin
                int length;
                int group;
                int estimate;
                length = random.between(1, max_length);
                group = random.below(max_group + 1);
                estimate = element_estimate(length);
                push_element(lane, group, block_class, length, estimate, element == elements - 1);
            end
        endfunction

        // VECTORS
        function void push_vector(logic [LANES-1:0] lane_valid, logic [SLOT_BITS*LANES-1:0] slots,
                                  logic picture_end);
            item_t item;
            item.kind = ITEM_VECTOR;
            item.lane_valid = lane_valid;
            item.slots = slots;
            item.picture_end = picture_end;
            item.word = {random.next()};
            item.lane_mask = random.below(16);
            item.idle_cycles = 0;
            item.slice = slice;
            items.push_back(item);
        endfunction

        // A vector with no bins, such as the marker of an empty picture.
        function void push_empty_vector(logic picture_end);
            logic [SLOT_BITS*LANES-1:0] slots;
            for (int lane = 0; lane < LANES; lane++) begin
                slots[SLOT_BITS*lane +: SLOT_BITS] = random.junk_slot();
            end
            push_vector('0, slots, picture_end);
        endfunction

        // Packs the lane queues into vectors. With picture_end set, the vector
        // that takes the last queued bin carries the marker.
        function void flush(bit picture_end);
            bit emitted;
            emitted = 1'b0;
            while (pending_slots() > 0) begin
                logic [LANES-1:0]           lane_valid;
                logic [SLOT_BITS*LANES-1:0] slots;
                bit                         drained;
                if (idle_percent > 0 && random.below(100) < idle_percent) begin
                    push_idle(random.between(1, idle_max));
                end
                drained = 1'b1;
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_valid[lane] = 1'b0;
                    slots[SLOT_BITS*lane +: SLOT_BITS] = random.junk_slot();
                    if (lane_slots[lane].size() > 0 && random.below(100) >= lane_skip_percent) begin
                        lane_valid[lane] = 1'b1;
                        slots[SLOT_BITS*lane +: SLOT_BITS] = lane_slots[lane].pop_front();
                    end
                    if (lane_slots[lane].size() > 0) begin
                        drained = 1'b0;
                    end
                end
                push_vector(lane_valid, slots, picture_end && drained);
                emitted = 1'b1;
            end
            if (picture_end && !emitted) begin
                push_empty_vector(1'b1);
            end
        endfunction

        // Every lane gets exactly `vectors` bins, so every slot is full.
        function void push_workload_picture(int vectors);
            for (int lane = 0; lane < LANES; lane++) begin
                int filled;
                filled = 0;
                while (filled < vectors) begin
                    filled += push_workload_cu(lane, vectors - filled);
                end
            end
            flush(1'b1);
        endfunction

        // INIT WORDS
        // Every slice's words are pushed after begin_slice(), so that the
        // driver can check that no vector is offered inside a slice's stream.
        function void begin_slice();
            slice++;
            pending_init[slice] = 0;
        endfunction

        function context_t random_context();
            context_t value;
            value.shift_index = random.below(16);
            value.state1 = random.below(16384);
            value.state0 = random.below(1024);
            return value;
        endfunction

        function void push_init(int address, context_t odd_context, context_t even_context,
                                logic [LANES-1:0] lane_mask);
            item_t item;
            item.kind = ITEM_INIT;
            item.word = {address[7:0], odd_context, even_context};
            item.lane_mask = lane_mask;
            item.lane_valid = random.below(16);
            for (int lane = 0; lane < LANES; lane++) begin
                item.slots[SLOT_BITS*lane +: SLOT_BITS] = random.junk_slot();
            end
            item.picture_end = random.chance(1, 2);
            item.idle_cycles = 0;
            item.slice = slice;
            if (!pending_init.exists(slice)) begin
                pending_init[slice] = 0;
            end
            pending_init[slice]++;
            items.push_back(item);
        endfunction

        function void push_random_init(int address, logic [LANES-1:0] lane_mask);
            context_t odd_context;
            context_t even_context;
            odd_context = random_context();
            even_context = random_context();
            push_init(address, odd_context, even_context, lane_mask);
        endfunction

        // All 256 words in address order, with random idle gaps when asked.
        function void push_init_stream(logic [LANES-1:0] lane_mask, int gap_percent);
            begin_slice();
            for (int address = 0; address < 256; address++) begin
                push_random_init(address, lane_mask);
                if (gap_percent > 0 && address < 255 && random.below(100) < gap_percent) begin
                    push_idle(random.between(1, 3));
                end
            end
        endfunction

        function void push_idle(int cycles);
            item_t item;
            if (cycles <= 0) begin
                return;
            end
            item.kind = ITEM_IDLE;
            item.lane_valid = '0;
            item.slots = '0;
            item.picture_end = 1'b0;
            item.word = '0;
            item.lane_mask = '0;
            item.idle_cycles = cycles;
            item.slice = slice;
            items.push_back(item);
        endfunction

    endclass

endpackage
