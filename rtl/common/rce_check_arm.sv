// Arms a module's assertions once its reset has been seen for three cycles.
// A simulation may start in any state, the reset's own registers included, so
// checks taken before that would judge state that no reset has set. Synthesis
// keeps nothing of it, since only assertions read its output.
module rce_check_arm (
    input  logic clk,
    input  logic reset,
    output logic armed
);

    logic [1:0] reset_cycles;

    initial begin
        reset_cycles = 2'd0;
    end

    always @(posedge clk) begin
        if (reset && !armed) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    assign armed = (reset_cycles == 2'd3);

endmodule
