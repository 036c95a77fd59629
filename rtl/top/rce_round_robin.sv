// Round-robin pick of one request a cycle.
// The lowest request above the last grant wins, else the lowest request of all.
// The position moves only on a grant, and nothing is granted while allow is low.
module rce_round_robin #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [WIDTH-1:0] request,
    input  logic             allow,
    output logic [WIDTH-1:0] grant,
    output logic             grant_any
);

    logic [WIDTH-1:0] mask_q;
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] pick_masked;
    logic [WIDTH-1:0] pick_all;
    logic [WIDTH-1:0] mask_next;
    logic             below;

    // pick
    always_comb begin
        masked = request & mask_q;
        pick_masked = '0;
        pick_all = '0;
        for (int i = WIDTH - 1; i >= 0; i--) begin
            if (masked[i]) begin
                pick_masked = WIDTH'(1) << i;
            end
            if (request[i]) begin
                pick_all = WIDTH'(1) << i;
            end
        end
        if (!allow) begin
            grant = '0;
        end else if (masked != '0) begin
            grant = pick_masked;
        end else begin
            grant = pick_all;
        end
        grant_any = (grant != '0);
        below = 1'b0;
        for (int i = 0; i < WIDTH; i++) begin
            mask_next[i] = below;
            below = below | grant[i];
        end
    end

    // position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask_q <= '1;
        end else if (grant_any) begin
            mask_q <= mask_next;
        end
    end

endmodule
