// functional model of the kit's clock gate, which yosys leaves out when it builds models from Liberty:
// the enable is latched while the clock is low and ANDed with the clock
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
