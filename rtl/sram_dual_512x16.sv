module sram_dual_512x16 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [15:0] write_data,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [15:0] read_data
);

    logic [15:0] macro_data;
    logic        read_pending;
    logic        data_clk;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (read_clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_data),
        .B_BM        (16'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
    end

    clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        read_data <= macro_data;
    end

endmodule
