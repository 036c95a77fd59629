// Response crossbar: grants each core port to one tile a cycle and gathers the
// granted waiters from the spine. It counts the waiters queued in each tile for
// each port and holds one credit per word of each port's output stage. A grant
// goes round robin to a tile with a queued waiter while the port holds a
// credit, and the tiles drive zero on every port bus they are not granted, so
// the buses are simply ORed on the way west.
module rce_rsp_xbar #(
    parameter int QUEUE_DEPTH = 3,
    parameter int OUT_DEPTH = 4
) (
    input  logic          clk,
    input  logic          rst_n,

    input  logic [31:0]   wq_push,
    output logic [31:0]   wq_grant,

    input  logic [31:0]   wtr_valid,
    input  logic [255:0]  wtr_id,
    input  logic [383:0]  wtr_tag,
    input  logic [2047:0] wtr_data,

    input  logic [3:0]    out_free,
    output logic [3:0]    out_write,
    output logic [31:0]   out_id,
    output logic [47:0]   out_tag,
    output logic [255:0]  out_data
);

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (clk),
        .reset (!rst_n),
        .armed (checks_armed)
    );

    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam int CREDIT_WIDTH = $clog2(OUT_DEPTH + 1);
    localparam logic [COUNT_WIDTH-1:0] QUEUE_FULL = COUNT_WIDTH'(QUEUE_DEPTH);
    localparam logic [CREDIT_WIDTH-1:0] CREDIT_RESET = CREDIT_WIDTH'(OUT_DEPTH);

    for (genvar n = 0; n < 4; n++) begin : g_port
        logic [COUNT_WIDTH-1:0]  count_q [8];
        logic [CREDIT_WIDTH-1:0] credit_q;
        logic [CREDIT_WIDTH-1:0] credit_up;
        logic [CREDIT_WIDTH-1:0] credit_down;
        logic [7:0]              push;
        logic [7:0]              waiting;
        logic [7:0]              grant_now;
        logic                    grant_any;
        logic [7:0]              grant_q;
        logic                    arrive_q;

        // The free pulse comes from the port's pin ready, so it only selects
        // between counts formed from the register.
        assign credit_up = credit_q + 1'b1;
        assign credit_down = credit_q - 1'b1;

        // Round-robin pick
        always_comb begin
            for (int t = 0; t < 8; t++) begin
                push[t] = wq_push[4*t+n];
                waiting[t] = (count_q[t] != '0) | push[t];
            end
        end

        rce_round_robin #(
            .WIDTH (8)
        ) u_round_robin (
            .clk       (clk),
            .rst_n     (rst_n),
            .request   (waiting),
            .allow     (credit_q != '0),
            .grant     (grant_now),
            .grant_any (grant_any)
        );

        // Queued waiters and output credits
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit_q <= CREDIT_RESET;
                arrive_q <= 1'b0;
                for (int t = 0; t < 8; t++) begin
                    count_q[t] <= '0;
                end
            end else begin
                if (grant_any & !out_free[n]) begin
                    credit_q <= credit_down;
                end else if (out_free[n] & !grant_any) begin
                    credit_q <= credit_up;
                end
                for (int t = 0; t < 8; t++) begin
                    if (push[t] & !grant_now[t]) begin
                        count_q[t] <= count_q[t] + 1'b1;
                    end else if (grant_now[t] & !push[t]) begin
                        count_q[t] <= count_q[t] - 1'b1;
                    end
                end
                arrive_q <= (grant_q != '0);
            end
        end

        // Grant registers
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                grant_q <= '0;
            end else begin
                grant_q <= grant_now;
            end
        end

        for (genvar t = 0; t < 8; t++) begin : g_grant
            assign wq_grant[4*t+n] = grant_q[t];
        end

        // Port bus chain
        // The waiter granted in cycle g is on its tile's bus in cycle g+2,
        // which is when arrive_q is high.
        // The buses are ORed a column at a time from the east end, tile t
        // sitting in column t % 4. The stage wires are kept, because
        // synthesis otherwise balances the OR into one tree that gathers all
        // eight tiles' buses in the middle of the spine, where they took
        // most of the global route's overflow (run e07).
        logic        chain_valid;
        logic [7:0]  chain_id;
        logic [11:0] chain_tag;
        logic [63:0] chain_data;
        (* keep *) logic [3:0][84:0] stage_bus;

        for (genvar c = 3; c >= 0; c--) begin : g_column
            logic [84:0] column_bus;

            always_comb begin
                column_bus = '0;
                for (int t = c; t < 8; t += 4) begin
                    column_bus = column_bus | {wtr_valid[4*t+n], wtr_id[32*t+8*n +: 8],
                                               wtr_tag[48*t+12*n +: 12], wtr_data[256*t+64*n +: 64]};
                end
            end

            if (c == 3) begin : g_east
                assign stage_bus[c] = column_bus;
            end else begin : g_west
                assign stage_bus[c] = stage_bus[c+1] | column_bus;
            end
        end

        assign {chain_valid, chain_id, chain_tag, chain_data} = stage_bus[0];

        assign out_write[n] = arrive_q;
        assign out_id[8*n +: 8] = chain_id;
        assign out_tag[12*n +: 12] = chain_tag;
        assign out_data[64*n +: 64] = chain_data;

        // Checks
        always_ff @(posedge clk) begin
            if (rst_n && checks_armed) begin
                assert (chain_valid == arrive_q);
                assert (!(out_free[n] & !grant_any & (credit_q == CREDIT_RESET)));
                for (int t = 0; t < 8; t++) begin
                    assert (!(push[t] & !grant_now[t] & (count_q[t] == QUEUE_FULL)));
                end
            end
        end
    end

endmodule
