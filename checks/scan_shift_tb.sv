// Scan shift bench of the netlists: flushes a pattern through every chain
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef RCE_SCAN_ENGINE
    localparam int CHAINS = 17;
`else
    localparam int CHAINS = 4;
`endif
    localparam real PERIOD_NS = 10.0;
    localparam int  WALK_BITS = 64;
    localparam int  MARGIN    = 64;

    logic              core_clk  = 1'b0;
    logic              fab_clk   = 1'b0;
    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs stay open: in shift every scan flop takes SI whatever D is.
`ifdef RCE_SCAN_ENGINE
    rce_engine dut (
        .core_clk   (core_clk),
        .fab_clk    (fab_clk),
        .core_rst_n (1'b1),
        .fab_rst_n  (1'b1),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    rce_tile dut (
        .core_clk (core_clk),
        .rst_n    (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // Both clocks shift together, each chain being of one domain
    always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #(PERIOD_NS / 2.0) fab_clk = ~fab_clk;

    int traced_length [CHAINS];
    bit traced_parity [CHAINS];
    bit traced_ok     [CHAINS];

    // Chain lengths and polarities from the netlist trace
    task automatic read_chains(string path);
        int    handle;
        int    index;
        int    length;
        int    parity;
        string state;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("SCAN FAIL cannot read %s", path);
            $finish;
        end
        for (int k = 0; k < CHAINS; k++) begin
            traced_length[k] = -1;
        end
        while ($fscanf(handle, "%d %d %d %s", index, length, parity, state) == 4) begin
            if (index >= 0 && index < CHAINS) begin
                traced_length[index] = length;
                traced_parity[index] = parity[0];
                traced_ok[index]     = (state == "traced");
            end
        end
        $fclose(handle);
    endtask

    bit [CHAINS-1:0] pattern  [];
    bit [CHAINS-1:0] observed [];

    // Pattern of every chain: a walking one and a walking zero at chain-dependent places, then a PRBS31
    // stream seeded by the chain number, so that chains swapped at the ports are caught too.
    task automatic make_patterns(int length);
        bit [30:0] lfsr [CHAINS];
        pattern = new[length];
        for (int k = 0; k < CHAINS; k++) begin
            lfsr[k] = 31'h2545_F491 ^ (31'(k + 1) * 31'h0001_3579);
        end
        for (int t = 0; t < length; t++) begin
            for (int k = 0; k < CHAINS; k++) begin
                if (t < WALK_BITS / 2) begin
                    pattern[t][k] = (t == 4 + k);
                end else if (t < WALK_BITS) begin
                    pattern[t][k] = (t != WALK_BITS / 2 + 4 + k);
                end else begin
                    pattern[t][k] = lfsr[k][30] ^ lfsr[k][27];
                    lfsr[k] = {lfsr[k][29:0], pattern[t][k]};
                end
            end
        end
    endtask

    // Delay and polarity at which a chain's output repeats its pattern, or -1
    function automatic int find_delay(int chain, int max_delay, output bit inverted);
        for (int delay = 0; delay <= max_delay; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit same = 1'b1;
                for (int t = 0; t < pattern.size(); t++) begin
                    if (observed[t + delay][chain] != (pattern[t][chain] ^ polarity[0])) begin
                        same = 1'b0;
                        break;
                    end
                end
                if (same) begin
                    inverted = polarity[0];
                    return delay;
                end
            end
        end
        inverted = 1'b0;
        return -1;
    endfunction

    initial begin : shift
        string chains_path;
        int    longest;
        int    pattern_bits;
        int    cycles;
        int    failures;

        if (!$value$plusargs("chains=%s", chains_path)) begin
            $display("SCAN FAIL no +chains=FILE");
            $finish;
        end
        read_chains(chains_path);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (traced_length[k] > longest) begin
                longest = traced_length[k];
            end
        end
        pattern_bits = longest + WALK_BITS + MARGIN;
        cycles = pattern_bits + longest + MARGIN;
        make_patterns(pattern_bits);
        observed = new[cycles];

        // Shift: drive at the falling edge, then read the outputs, which show the last flop of each
        // chain (or scan_in itself on an empty chain)
        for (int t = 0; t < cycles; t++) begin
            @(negedge core_clk);
            scan_in = (t < pattern_bits) ? pattern[t] : '0;
            #(PERIOD_NS / 10.0);
            for (int k = 0; k < CHAINS; k++) begin
                observed[t][k] = (scan_out[k] === 1'b1);
            end
        end

        // Judge each chain
        failures = 0;
        $display("chain  netlist  shifted  inverted  result");
        for (int k = 0; k < CHAINS; k++) begin
            int delay;
            bit inverted;
            bit pass;
            delay = find_delay(k, cycles - pattern_bits, inverted);
            pass = traced_ok[k] && delay >= 0 && delay == traced_length[k] && inverted == traced_parity[k];
            if (!pass) begin
                failures++;
            end
            $display("%5d  %7d  %7s  %8s  %s", k, traced_length[k],
                     delay >= 0 ? $sformatf("%0d", delay) : "none",
                     delay >= 0 ? (inverted ? "yes" : "no") : "-",
                     pass ? "pass" : "FAIL");
        end
        $display("FIGURE shift_cycles %0d", cycles);
        if (failures == 0) begin
            $display("SCAN PASS %0d chains", CHAINS);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
