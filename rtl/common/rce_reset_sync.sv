// Reset synchronizer: asserted asynchronously, released on the second clock edge
module rce_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic sync_stage1;
    logic sync_stage2;

    // Keep: synthesis would merge two synchronizers of the same reset into one
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Shift mode holds the reset inactive, so every scan flop shifts freely
    assign rst_n_out = sync_stage2 | test_mode;

endmodule
