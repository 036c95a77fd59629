// Read arbiter at the east edge: holds the router's read credits and sends one
// tile's read offer a cycle. The pick is round robin over the offers while a
// credit is held, and skips the tile granted in the previous cycle, because
// that tile's offer register still shows the entry just sent. The granted
// offer is registered onto the rtr_req pins and the grant back to the tile.
module rce_read_arb (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [7:0]   rd_valid,
    input  logic [415:0] rd_addr,
    input  logic [95:0]  rd_tag,
    output logic [7:0]   rd_grant,

    input  logic         rtr_req_credit,
    output logic         rtr_req_valid,
    output logic [51:0]  rtr_req_addr,
    output logic [11:0]  rtr_req_tag,

    output logic         ev_read
);

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (clk),
        .reset (!rst_n),
        .armed (checks_armed)
    );

    // Read credits
    // Both neighbours of the count are formed early, so the late grant only
    // selects among them.
    logic       credit_in_q;
    logic [5:0] credit_q;
    logic [5:0] credit_up;
    logic [5:0] credit_down;
    logic       credit_held;
    logic       credit_allow;
    logic [7:0] grant_q;
    logic [7:0] grant_now;
    logic       grant_any;

    assign credit_up = credit_q + 6'd1;
    assign credit_down = credit_q - 6'd1;
    assign credit_held = (credit_q != 6'd0);

    // The registered pulse pays for a grant in its own cycle, so a read leaves
    // two cycles after its credit.
    assign credit_allow = credit_held | credit_in_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in_q <= 1'b0;
            credit_q <= '0;
        end else begin
            credit_in_q <= rtr_req_credit;
            if (credit_in_q & !grant_any) begin
                credit_q <= credit_up;
            end else if (grant_any & !credit_in_q) begin
                credit_q <= credit_down;
            end
        end
    end

    // Round-robin pick
    logic [7:0] eligible;

    assign eligible = rd_valid & ~grant_q;

    rce_round_robin #(
        .WIDTH (8)
    ) u_round_robin (
        .clk       (clk),
        .rst_n     (rst_n),
        .request   (eligible),
        .allow     (credit_allow),
        .grant     (grant_now),
        .grant_any (grant_any)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= '0;
        end else begin
            grant_q <= grant_now;
        end
    end

    assign rd_grant = grant_q;

    // Router request register
    logic        req_valid_q;
    logic [51:0] req_addr_q;
    logic [11:0] req_tag_q;
    logic [51:0] offer_addr;
    logic [11:0] offer_tag;
    logic        req_gated_clk;

    always_comb begin
        offer_addr = '0;
        offer_tag = '0;
        for (int t = 0; t < 8; t++) begin
            offer_addr = offer_addr | (rd_addr[52*t +: 52] & {52{grant_now[t]}});
            offer_tag = offer_tag | (rd_tag[12*t +: 12] & {12{grant_now[t]}});
        end
    end

    rce_clock_gate u_req_gate (
        .clk         (clk),
        .enable      (grant_any | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (req_gated_clk)
    );

    always_ff @(posedge req_gated_clk) begin
        if (!rst_n) begin
            req_addr_q <= '0;
            req_tag_q <= '0;
        end else begin
            req_addr_q <= offer_addr;
            req_tag_q <= offer_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= grant_any;
        end
    end

    assign rtr_req_valid = req_valid_q;
    assign rtr_req_addr = req_addr_q;
    assign rtr_req_tag = req_tag_q;
    assign ev_read = req_valid_q;

    // Checks
    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(credit_in_q & !grant_any & (credit_q == 6'h3f)));
        end
    end

endmodule
