// Two-stage synchronizer for a single-bit level
module rce_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic async_in,
    output logic sync_out
);

    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_stage1 <= RESET_VALUE;
            sync_stage2 <= RESET_VALUE;
        end else begin
            sync_stage1 <= async_in;
            sync_stage2 <= sync_stage1;
        end
    end

    assign sync_out = sync_stage2;

endmodule
