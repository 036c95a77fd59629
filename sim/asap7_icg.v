// Behavioural model of the kit's ICG cells for the project's own simulations.
// The latch is transparent while CLK is low, as in the cell's Liberty function.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched <= ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
