module reset_link (
    input  logic clk,
    input  logic own_rst_n,
    input  logic far_rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic catch_far;
    logic sync_stage;
    logic sync_out;

    // The far domain's reset clears this flop at once, so a far reset of any length is caught even when no
    // edge of clk meets it. It is set again on the first edge of clk after the far reset rises.
    always_ff @(posedge clk or negedge far_rst_n) begin
        if (!far_rst_n) begin
            catch_far <= 1'b0;
        end else begin
            catch_far <= 1'b1;
        end
    end

    // The caught far reset goes through both stages, so that it clears this half of a crossing on an edge
    // of clk and a register outside this reset never samples the clear at a random phase. This domain's
    // own reset clears both stages at once.
    always_ff @(posedge clk or negedge own_rst_n) begin
        if (!own_rst_n) begin
            sync_stage <= 1'b0;
            sync_out   <= 1'b0;
        end else begin
            sync_stage <= catch_far;
            sync_out   <= sync_stage;
        end
    end

    // scan controls the reset directly from the pins
    assign sync_rst_n = test_mode ? (own_rst_n & far_rst_n) : sync_out;

endmodule
