module reacq #(
    parameter int TAPS = 32
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        sample_clk,
    input  logic        sample_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic [1:0]  fe_sample_i,
    input  logic [1:0]  fe_sample_q,
    input  logic        fe_sample_valid,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    input  logic [63:0] aid_data,
    input  logic        aid_valid,
    output logic        aid_ready,

    output logic [63:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // scan is stitched after placement
    assign scan_out = 8'd0;

endmodule
