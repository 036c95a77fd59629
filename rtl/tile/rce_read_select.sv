// Read offer of the tile.
// Every entry whose read is not yet sent has its pending bit set. Each bank
// picks, round robin, its first pending entry after the one it offered last,
// and a second round robin picks among the banks; the winner is registered as
// the offer and held until the top's grant. The grant arrives in the cycle
// after the top took the offer, clears that entry's pending bit and lets the
// next pick load.
module rce_read_select #(
    parameter int ENTRIES = 12,
    parameter int BANKS = 4
) (
    input  logic                                core_clk,
    input  logic                                reset,
    input  logic                                scan_en,
    input  logic [2:0]                          tile_id,

    input  logic [BANKS-1:0][ENTRIES-1:0]       read_pending,
    input  logic [BANKS-1:0][ENTRIES-1:0][51:0] entry_addr,
    input  logic [BANKS-1:0][ENTRIES-1:0][2:0]  entry_generation,
    output logic [BANKS-1:0][ENTRIES-1:0]       read_clear,

    output logic                                rd_valid,
    output logic [51:0]                         rd_addr,
    output logic [11:0]                         rd_tag,
    input  logic                                rd_grant
);

    function automatic logic [ENTRIES-1:0] entry_prefix(input logic [ENTRIES-1:0] value);
        logic [ENTRIES-1:0] result;
        result = value;
        for (int d = 1; d < ENTRIES; d = d * 2) begin
            result = result | (result << d);
        end
        return result;
    endfunction

    function automatic logic [BANKS-1:0] bank_prefix(input logic [BANKS-1:0] value);
        logic [BANKS-1:0] result;
        result = value;
        for (int d = 1; d < BANKS; d = d * 2) begin
            result = result | (result << d);
        end
        return result;
    endfunction

    // offered entry, one-hot
    logic [BANKS-1:0][ENTRIES-1:0] offered;

    assign read_clear = {(BANKS*ENTRIES){rd_grant}} & offered;

    // pick in each bank
    logic [BANKS-1:0][ENTRIES-1:0] entry_after;
    logic [BANKS-1:0][ENTRIES-1:0] candidate;
    logic [BANKS-1:0][ENTRIES-1:0] entry_reach;
    logic [BANKS-1:0][ENTRIES-1:0] entry_pick;
    logic [BANKS-1:0]              bank_has;
    logic [BANKS-1:0][51:0]        bank_addr;
    logic [BANKS-1:0][2:0]         bank_generation;
    logic [BANKS-1:0][3:0]         bank_entry;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic [ENTRIES-1:0] reach_after;
            logic [ENTRIES-1:0] reach_all;

            candidate[b] = read_pending[b] & ~offered[b];
            reach_after = entry_prefix(candidate[b] & entry_after[b]);
            reach_all = entry_prefix(candidate[b]);
            entry_reach[b] = reach_after[ENTRIES-1] ? reach_after : reach_all;
            entry_pick[b] = entry_reach[b] & ~(entry_reach[b] << 1);
            bank_has[b] = reach_all[ENTRIES-1];

            bank_addr[b] = '0;
            bank_generation[b] = '0;
            bank_entry[b] = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                bank_addr[b] = bank_addr[b] | ({52{entry_pick[b][e]}} & entry_addr[b][e]);
                bank_generation[b] = bank_generation[b] | ({3{entry_pick[b][e]}} & entry_generation[b][e]);
                bank_entry[b] = bank_entry[b] | ({4{entry_pick[b][e]}} & 4'(e));
            end
        end
    end

    // pick among banks
    logic [BANKS-1:0] bank_after;
    logic [BANKS-1:0] bank_reach;
    logic [BANKS-1:0] bank_pick;

    always_comb begin
        logic [BANKS-1:0] reach_after;
        logic [BANKS-1:0] reach_all;

        reach_after = bank_prefix(bank_has & bank_after);
        reach_all = bank_prefix(bank_has);
        bank_reach = reach_after[BANKS-1] ? reach_after : reach_all;
        bank_pick = bank_reach & ~(bank_reach << 1);
    end

    // offer fields
    logic [51:0] pick_addr;
    logic [2:0]  pick_generation;
    logic [1:0]  pick_bank;
    logic [3:0]  pick_entry;

    always_comb begin
        pick_addr = '0;
        pick_generation = '0;
        pick_bank = '0;
        pick_entry = '0;
        for (int b = 0; b < BANKS; b++) begin
            pick_addr = pick_addr | ({52{bank_pick[b]}} & bank_addr[b]);
            pick_generation = pick_generation | ({3{bank_pick[b]}} & bank_generation[b]);
            pick_bank = pick_bank | ({2{bank_pick[b]}} & 2'(b));
            pick_entry = pick_entry | ({4{bank_pick[b]}} & bank_entry[b]);
        end
    end

    // offer register
    // The offer registers are clocked while an offer stands or a read is
    // pending, and load on the grant or while no offer stands. rd_grant comes
    // late from the top, so it selects in the data path: in the gate's enable
    // it met the gate's clock, which runs well ahead of the registers. The
    // registers hold their value in the data path when there is nothing to
    // pick, which keeps the select logic out of the gate enable.
    logic offer_active;
    logic offer_step;
    logic offer_load;
    logic offer_clk;

    assign offer_active = rd_valid || (read_pending != '0);
    assign offer_step = rd_grant || !rd_valid;
    assign offer_load = bank_has != '0;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            rd_valid <= 1'b0;
        end else if (!rd_valid || rd_grant) begin
            rd_valid <= offer_load;
        end
    end

    rce_clock_gate u_offer_gate (
        .clk         (core_clk),
        .enable      (offer_active || reset),
        .test_enable (scan_en),
        .gated_clk   (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
        if (reset || (offer_step && offer_load)) begin
            rd_addr <= pick_addr;
        end
        if (reset) begin
            rd_tag <= '0;
            bank_after <= '0;
        end else if (offer_step && offer_load) begin
            rd_tag <= {pick_generation, tile_id, pick_bank, pick_entry};
            bank_after <= bank_reach << 1;
        end
    end

    // A grant with nothing to follow clears the offered one-hot. It is then zero
    // whenever no offer stands, and the candidates need no rd_valid.
    always_ff @(posedge offer_clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (reset) begin
                offered[b] <= '0;
            end else if (offer_step) begin
                offered[b] <= {ENTRIES{bank_pick[b]}} & entry_pick[b];
            end
        end
    end

    // round-robin position in each bank
    for (genvar b = 0; b < BANKS; b++) begin : g_bank_position
        logic [ENTRIES-1:0] after_q;

        always_ff @(posedge offer_clk) begin
            if (reset) begin
                after_q <= '0;
            end else if (offer_step && bank_pick[b]) begin
                after_q <= entry_reach[b] << 1;
            end
        end

        assign entry_after[b] = after_q;
    end

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (core_clk),
        .reset (reset),
        .armed (checks_armed)
    );

    // checks
    always_ff @(posedge core_clk) begin
        if (!reset && checks_armed) begin
            assert (!rd_grant || rd_valid);
        end
    end

endmodule
