module sync_bit (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic sync_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage <= 1'b0;
            q          <= 1'b0;
        end else begin
            sync_stage <= d;
            q          <= sync_stage;
        end
    end

endmodule
