module sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;
    logic        read_pending;
    logic        read_clk;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // read data is registered at the macro pins, since the macro's access takes most of the cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= enable & ~write;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
