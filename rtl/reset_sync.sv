module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic sync_stage;
    logic sync_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage <= 1'b0;
            sync_out   <= 1'b0;
        end else begin
            sync_stage <= 1'b1;
            sync_out   <= sync_stage;
        end
    end

    // scan controls the reset directly from the pin
    assign sync_rst_n = test_mode ? rst_n : sync_out;

endmodule
