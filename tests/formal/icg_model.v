// the kit's clock gate as the proof reads it: a latch open while CLK is low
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
