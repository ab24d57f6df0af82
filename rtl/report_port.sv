module report_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    output logic        beat_ready,

    output logic [63:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready
);

    logic        skid_valid;
    logic [63:0] skid_data;
    logic        output_free;

    // rpt_ready reaches only the load enables below, so its pin path stays short
    assign output_free = !rpt_valid || rpt_ready;
    assign beat_ready  = !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            rpt_valid  <= skid_valid || beat_valid;
            skid_valid <= 1'b0;
        end else if (beat_valid && !skid_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rpt_data <= '0;
        else if (output_free && skid_valid)
            rpt_data <= skid_data;
        else if (output_free && beat_valid)
            rpt_data <= beat_data;
    end

    // skid register
    always_ff @(posedge clk) begin
        if (!output_free && beat_valid && !skid_valid)
            skid_data <= beat_data;
    end

endmodule
