module correlator_tap (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               shadow_clk,
    input  logic               valid,
    input  logic               dump,
    input  logic               load,
    input  logic signed [4:0]  wi,
    input  logic signed [4:0]  wq,
    input  logic               replica,
    input  logic signed [15:0] chain_in_i,
    input  logic signed [15:0] chain_in_q,
    output logic signed [15:0] shadow_i,
    output logic signed [15:0] shadow_q
);

    logic signed [15:0] accumulator_i;
    logic signed [15:0] accumulator_q;
    logic signed [15:0] term_i;
    logic signed [15:0] term_q;
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;

    // replica bit 1 is a chip value of -1
    assign term_i = replica ? -16'(wi) : 16'(wi);
    assign term_q = replica ? -16'(wq) : 16'(wq);
    assign sum_i = accumulator_i + term_i;
    assign sum_q = accumulator_q + term_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_i <= '0;
            accumulator_q <= '0;
        end else if (valid) begin
            if (dump) begin
                accumulator_i <= '0;
                accumulator_q <= '0;
            end else begin
                accumulator_i <= sum_i;
                accumulator_q <= sum_q;
            end
        end
    end

    // shadow_clk runs only for a load or a shift
    always_ff @(posedge shadow_clk) begin
        if (load) begin
            shadow_i <= sum_i;
            shadow_q <= sum_q;
        end else begin
            shadow_i <= chain_in_i;
            shadow_q <= chain_in_q;
        end
    end

endmodule
