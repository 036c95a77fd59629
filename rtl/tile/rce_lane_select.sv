// Broadcast input register and the per-bank pick of the lane addressed to it.
// A lane's valid is already decoded for this tile by the top. The lane select
// is done ahead of the input register, so each bank's compare starts straight
// from its own address register, and so is the one-hot order of each request
// among this cycle's takes from the free list. Requester ID and tag stay per
// lane for the waiter slot writes.
module rce_lane_select #(
    parameter int LANES = 4,
    parameter int BANKS = 4
) (
    input  logic                         core_clk,
    input  logic                         reset,
    input  logic                         scan_en,

    input  logic [LANES-1:0]             req_valid,
    input  logic [LANES*2-1:0]           req_bank,
    input  logic [LANES*52-1:0]          req_addr,
    input  logic [LANES*8-1:0]           req_id,
    input  logic [LANES*12-1:0]          req_tag,

    output logic [BANKS-1:0]             bank_request,
    output logic [BANKS-1:0][51:0]       bank_addr,
    output logic [BANKS-1:0][BANKS-1:0]  bank_order,
    output logic [LANES-1:0]             lane_take,
    output logic [LANES-1:0][BANKS-1:0]  lane_order,
    output logic [BANKS:0]               take_count,
    output logic [LANES-1:0][7:0]        lane_id,
    output logic [LANES-1:0][11:0]       lane_tag
);

    logic [LANES-1:0][BANKS-1:0] select_next;
    logic [BANKS-1:0]            request_next;
    logic [BANKS-1:0][BANKS-1:0] bank_order_next;
    logic [LANES-1:0][BANKS-1:0] lane_order_next;
    logic [BANKS:0]              count_next;

    // decode
    always_comb begin
        request_next = '0;
        for (int l = 0; l < LANES; l++) begin
            for (int b = 0; b < BANKS; b++) begin
                select_next[l][b] = req_valid[l] && (req_bank[2*l +: 2] == 2'(b));
                request_next[b] = request_next[b] | select_next[l][b];
            end
        end
    end

    // take order
    always_comb begin
        int lower;
        lower = 0;
        for (int b = 0; b < BANKS; b++) begin
            bank_order_next[b] = '0;
            bank_order_next[b][lower] = 1'b1;
            lower = lower + int'(request_next[b]);
        end
        count_next = '0;
        count_next[lower] = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            lane_order_next[l] = '0;
            for (int b = 0; b < BANKS; b++) begin
                lane_order_next[l] = lane_order_next[l] | ({BANKS{select_next[l][b]}} & bank_order_next[b]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            bank_request <= '0;
            lane_take <= '0;
            take_count <= (BANKS+1)'(1);
        end else begin
            bank_request <= request_next;
            lane_take <= req_valid;
            take_count <= count_next;
        end
        bank_order <= bank_order_next;
        lane_order <= lane_order_next;
    end

    // lane payload
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic        lane_clk;
        logic [7:0]  id_q;
        logic [11:0] tag_q;

        rce_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (req_valid[l] || reset),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            id_q <= req_id[8*l +: 8];
            tag_q <= req_tag[12*l +: 12];
        end

        assign lane_id[l] = id_q;
        assign lane_tag[l] = tag_q;
    end

    // bank address
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic        bank_clk;
        logic [51:0] addr_in;
        logic [51:0] addr_q;

        always_comb begin
            addr_in = '0;
            for (int l = 0; l < LANES; l++) begin
                addr_in = addr_in | ({52{select_next[l][b]}} & req_addr[52*l +: 52]);
            end
        end

        rce_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (request_next[b] || reset),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            addr_q <= addr_in;
        end

        assign bank_addr[b] = addr_q;
    end

endmodule
