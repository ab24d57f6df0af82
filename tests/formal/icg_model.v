// the kit's clock gate, a latch open while CLK is low; the pick proof reads it only so that clock_gate
// elaborates, and takes clock_gate itself as a black box
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;
endmodule
