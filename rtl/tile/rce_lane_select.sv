// Broadcast input register and the per-bank pick of the lane addressed to it.
// Lane valids and bank requests arrive already decoded for this tile, so each
// bank's address gate opens on its own request pin and the take order starts
// from the four request bits. The lane select is done ahead of the input
// register, so each bank's compare starts straight from its own address
// register. Requester ID and tag stay per lane for the waiter slot writes.
module rce_lane_select #(
    parameter int LANES = 4,
    parameter int BANKS = 4
) (
    input  logic                         core_clk,
    input  logic                         reset,
    input  logic                         scan_en,

    input  logic [LANES-1:0]             req_valid,
    input  logic [BANKS-1:0]             req_bank_valid,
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
    logic [BANKS-1:0][LANES-1:0] bank_lanes;
    logic [BANKS-1:0][BANKS-1:0] bank_order_next;
    logic [LANES-1:0][BANKS-1:0] lane_order_next;
    logic [BANKS:0]              count_next;

    // lane decode
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int b = 0; b < BANKS; b++) begin
                select_next[l][b] = req_valid[l] && (req_bank[2*l +: 2] == 2'(b));
                bank_lanes[b][l] = select_next[l][b];
            end
        end
    end

    // take order
    // A lane takes the order of its own bank, picked by its bank pins, so the
    // lane decode does not sit in front of the count.
    always_comb begin
        int lower;
        lower = 0;
        for (int b = 0; b < BANKS; b++) begin
            bank_order_next[b] = '0;
            bank_order_next[b][lower] = 1'b1;
            lower = lower + int'(req_bank_valid[b]);
        end
        count_next = '0;
        count_next[lower] = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            lane_order_next[l] = {BANKS{req_valid[l]}} & bank_order_next[req_bank[2*l +: 2]];
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            bank_request <= '0;
            lane_take <= '0;
            take_count <= (BANKS+1)'(1);
        end else begin
            bank_request <= req_bank_valid;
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
            .enable      (req_bank_valid[b] || reset),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            addr_q <= addr_in;
        end

        assign bank_addr[b] = addr_q;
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
            for (int b = 0; b < BANKS; b++) begin
                assert (req_bank_valid[b] == (bank_lanes[b] != '0));
            end
        end
    end

endmodule
