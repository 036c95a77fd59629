// Request crossbar: grants the four skid heads over the 32 (tile, bank) pairs
// that the ports have hashed them to. A head is granted when its bank and tile
// show room and no head of higher priority wants the same bank, so at most one
// lane reaches a bank in a cycle. Priority is least recently granted, kept as
// one bit per pair of ports, and the winners are registered on the broadcast
// lanes, with a valid for each lane in each tile and a request bit for each
// bank.
module rce_req_xbar (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   head_valid,
    input  logic [207:0] head_addr,
    input  logic [31:0]  head_id,
    input  logic [47:0]  head_tag,
    input  logic [11:0]  head_tile,
    input  logic [7:0]   head_bank,
    output logic [3:0]   head_pop,

    input  logic [31:0]  room_entry,
    input  logic [7:0]   room_slot,

    output logic [31:0]  req_valid,
    output logic [31:0]  req_bank_valid,
    output logic [7:0]   req_bank,
    output logic [207:0] req_addr,
    output logic [31:0]  req_id,
    output logic [47:0]  req_tag
);

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (clk),
        .reset (!rst_n),
        .armed (checks_armed)
    );

    // Target of each head
    logic [4:0] head_target [4];
    logic [3:0] room_ok;
    logic [3:0] blocked;
    logic [3:0] grant;

    for (genvar p = 0; p < 4; p++) begin : g_target
        assign head_target[p] = {head_tile[3*p +: 3], head_bank[2*p +: 2]};
        assign room_ok[p] = room_entry[head_target[p]] & room_slot[head_tile[3*p +: 3]];
    end

    // Pairwise priority
    // A pair register is set while the lower-numbered port beats the other.
    // The winners of a cycle move below the ports that were not granted, which
    // keeps the order total and lets a waiting port rise to the top.
    logic [3:0] beats [4];

    for (genvar p = 0; p < 4; p++) begin : g_prio_row
        assign beats[p][p] = 1'b0;

        for (genvar q = p + 1; q < 4; q++) begin : g_prio_col
            logic prio_q;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    prio_q <= 1'b1;
                end else if (grant[p] & !grant[q]) begin
                    prio_q <= 1'b0;
                end else if (grant[q] & !grant[p]) begin
                    prio_q <= 1'b1;
                end
            end

            assign beats[p][q] = prio_q;
            assign beats[q][p] = !prio_q;
        end
    end

    // Grant
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            blocked[p] = 1'b0;
            for (int q = 0; q < 4; q++) begin
                if (q != p) begin
                    blocked[p] = blocked[p] | (head_valid[q] & beats[q][p] & (head_target[q] == head_target[p]));
                end
            end
            grant[p] = head_valid[p] & room_ok[p] & !blocked[p];
        end
    end

    assign head_pop = grant;

    // Lane valids and bank requests for each tile
    // The tile and bank decodes are registered here, so a tile takes its lanes
    // and opens its bank gates without a compare at its input pins.
    logic [7:0][3:0] lane_valid_next;
    logic [7:0][3:0] bank_valid_next;
    logic [7:0][3:0] req_valid_q;
    logic [7:0][3:0] req_bank_valid_q;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            for (int p = 0; p < 4; p++) begin
                lane_valid_next[t][p] = grant[p] & (head_tile[3*p +: 3] == 3'(t));
            end
            for (int b = 0; b < 4; b++) begin
                bank_valid_next[t][b] = 1'b0;
                for (int p = 0; p < 4; p++) begin
                    bank_valid_next[t][b] = bank_valid_next[t][b] | (grant[p] & (head_target[p] == 5'(4*t + b)));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= '0;
            req_bank_valid_q <= '0;
        end else begin
            req_valid_q <= lane_valid_next;
            req_bank_valid_q <= bank_valid_next;
        end
    end

    assign req_valid = req_valid_q;
    assign req_bank_valid = req_bank_valid_q;

    // The lane payload follows its head whenever the head is valid, so it
    // changes only when a new request reaches the head.
    for (genvar p = 0; p < 4; p++) begin : g_lane
        logic        lane_gated_clk;
        logic [1:0]  bank_q;
        logic [51:0] addr_q;
        logic [7:0]  id_q;
        logic [11:0] tag_q;

        rce_clock_gate u_lane_gate (
            .clk         (clk),
            .enable      (head_valid[p] | !rst_n),
            .test_enable (scan_en),
            .gated_clk   (lane_gated_clk)
        );

        always_ff @(posedge lane_gated_clk) begin
            if (!rst_n) begin
                bank_q <= '0;
                addr_q <= '0;
                id_q <= '0;
                tag_q <= '0;
            end else begin
                bank_q <= head_bank[2*p +: 2];
                addr_q <= head_addr[52*p +: 52];
                id_q <= head_id[8*p +: 8];
                tag_q <= head_tag[12*p +: 12];
            end
        end

        assign req_bank[2*p +: 2] = bank_q;
        assign req_addr[52*p +: 52] = addr_q;
        assign req_id[8*p +: 8] = id_q;
        assign req_tag[12*p +: 12] = tag_q;
    end

    // Checks
    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            for (int p = 0; p < 4; p++) begin
                for (int q = p + 1; q < 4; q++) begin
                    assert (!(grant[p] & grant[q] & (head_target[p] == head_target[q])));
                end
            end
        end
    end

endmodule
