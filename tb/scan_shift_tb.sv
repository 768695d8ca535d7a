module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 4;
    localparam int CHAINS = 17;
    localparam int CORE_CHAINS = 16;                   // chain 16 is on cfg_clk
    localparam int MAX_LENGTH = 4096;
    localparam int CHECKED_BITS = 256;                 // pattern bits checked at each scan_out
    localparam real HALF_PERIOD_NS = 5.0;              // shift mode, both clocks at 10 ns
    localparam real CFG_PHASE_NS = 3.3;                // keeps cfg_clk edges off clk edges
    localparam int MISMATCH_PRINT_LIMIT = 10;

    // DUT PORTS
    logic                  clk;
    logic                  rst_n;
    logic                  cfg_clk;
    logic                  cfg_rst_n;
    logic                  bin_valid;
    logic                  bin_ready;
    logic [LANES-1:0]      bin_lane_valid;
    logic [36*LANES-1:0]   bin_slot;
    logic                  bin_picture_end;
    logic                  init_valid;
    logic                  init_ready;
    logic [63:0]           init_word;
    logic [LANES-1:0]      init_lane_mask;
    logic                  scale_valid;
    logic                  scale_ready;
    logic [6:0]            scale_bucket;
    logic [11:0]           scale_value;
    logic                  cfg_req;
    logic                  cfg_ack;
    logic                  cfg_write;
    logic [3:0]            cfg_addr;
    logic [31:0]           cfg_wdata;
    logic [31:0]           cfg_rdata;
    logic                  scan_en;
    logic [CHAINS-1:0]     scan_in;
    logic [CHAINS-1:0]     scan_out;

    moberly_rmc dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .bin_valid       (bin_valid),
        .bin_ready       (bin_ready),
        .bin_lane_valid  (bin_lane_valid),
        .bin_slot        (bin_slot),
        .bin_picture_end (bin_picture_end),
        .init_valid      (init_valid),
        .init_ready      (init_ready),
        .init_word       (init_word),
        .init_lane_mask  (init_lane_mask),
        .scale_valid     (scale_valid),
        .scale_ready     (scale_ready),
        .scale_bucket    (scale_bucket),
        .scale_value     (scale_value),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // CHAIN LIST
    int chain_length [CHAINS];
    string chain_clock [CHAINS];
    int shift_edges;

    task automatic read_chains(input string path);
        int file;
        int chain;
        int position;
        string clock_name;
        string instance_name;
        int lines;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open chain list %s", path);
        end
        lines = 0;
        while ($fscanf(file, "%d %d %s %s\n", chain, position, clock_name, instance_name) == 4) begin
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "chain list line %0d: chain %0d out of range", lines + 1, chain);
            end
            if (position != chain_length[chain]) begin
                $fatal(1, "chain list line %0d: chain %0d position %0d, expected %0d",
                       lines + 1, chain, position, chain_length[chain]);
            end
            if (position == 0) begin
                chain_clock[chain] = clock_name;
            end else if (clock_name != chain_clock[chain]) begin
                $fatal(1, "chain %0d mixes clocks %s and %s", chain, chain_clock[chain], clock_name);
            end
            chain_length[chain]++;
            lines++;
        end
        $fclose(file);
        for (int k = 0; k < CHAINS; k++) begin
            if (chain_length[k] == 0 || chain_length[k] > MAX_LENGTH) begin
                $fatal(1, "chain %0d has %0d flops", k, chain_length[k]);
            end
            if (chain_clock[k] != (k < CORE_CHAINS ? "clk" : "cfg_clk")) begin
                $fatal(1, "chain %0d is on %s", k, chain_clock[k]);
            end
        end
        $display("chain list %s: %0d flops in %0d chains", path, lines, CHAINS);
    endtask

    // PATTERNS
    // Each chain gets its own pseudo-random sequence, so a chain that is cut
    // short, joined to another or bypassed shows a different stream.
    bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];

    function automatic void make_patterns();
        bit [31:0] state;
        for (int k = 0; k < CHAINS; k++) begin
            state = 32'h9E37_79B9 ^ (32'(k) * 32'h0101_0101);
            for (int i = 0; i <= MAX_LENGTH + CHECKED_BITS; i++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[k][i] = state[0];
            end
        end
    endfunction

    // SHIFT AND COMPARE
    // The scan flops have only QN, so a chain of L flops returns the pattern
    // bit shifted in L edges earlier, inverted when L is odd.
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];                             // mismatches that were x or z

    task automatic shift_chains(input bit on_cfg_clk);
        int first;
        int last;
        int expected;
        first = on_cfg_clk ? CORE_CHAINS : 0;
        last = on_cfg_clk ? CHAINS - 1 : CORE_CHAINS - 1;
        for (int edge_count = 0; edge_count <= shift_edges; edge_count++) begin
            if (on_cfg_clk) begin
                @(negedge cfg_clk);
            end else begin
                @(negedge clk);
            end
            for (int k = first; k <= last; k++) begin
                if (edge_count >= chain_length[k] && edge_count < chain_length[k] + CHECKED_BITS) begin
                    expected = pattern[k][edge_count - chain_length[k]] ^ chain_length[k][0];
                    checked[k]++;
                    if (scan_out[k] !== 1'(expected)) begin
                        mismatches[k]++;
                        if ($isunknown(scan_out[k])) begin
                            unknowns[k]++;
                        end
                        if (mismatches[k] <= MISMATCH_PRINT_LIMIT) begin
                            $error("chain %0d edge %0d: scan_out %b, expected %0d", k, edge_count,
                                   scan_out[k], expected);
                        end
                    end
                end
                scan_in[k] = pattern[k][edge_count];
            end
        end
    endtask

    // CLOCKS
    initial begin
        clk = 1'b0;
        forever #(HALF_PERIOD_NS) clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #(CFG_PHASE_NS);
        forever #(HALF_PERIOD_NS) cfg_clk = ~cfg_clk;
    end

    // RUN
    initial begin
        string chain_path;
        int total_mismatches;

        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        bin_valid = 1'b0;
        bin_lane_valid = '0;
        bin_slot = '0;
        bin_picture_end = 1'b0;
        init_valid = 1'b0;
        init_word = '0;
        init_lane_mask = '0;
        scale_ready = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        scan_en = 1'b1;
        scan_in = '0;

        if (!$value$plusargs("chains=%s", chain_path)) begin
            chain_path = "build/layout/scan_chains.txt";
        end
        read_chains(chain_path);
        make_patterns();
        shift_edges = 0;
        for (int k = 0; k < CHAINS; k++) begin
            shift_edges = chain_length[k] > shift_edges ? chain_length[k] : shift_edges;
        end
        shift_edges += CHECKED_BITS;

        fork
            shift_chains(1'b0);
            shift_chains(1'b1);
        join

        total_mismatches = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %2d on %-7s %4d flops, %4d bits checked, %4d wrong, %4d of them unknown", k,
                     chain_clock[k], chain_length[k], checked[k], mismatches[k], unknowns[k]);
            if (checked[k] != CHECKED_BITS) begin
                $error("chain %0d: %0d bits checked, expected %0d", k, checked[k], CHECKED_BITS);
                total_mismatches++;
            end
            total_mismatches += mismatches[k];
        end
        if (total_mismatches == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL: %0d wrong bits", total_mismatches);
        end
        $finish;
    end

endmodule
