module carrier_nco (
    input  logic              core_clk,
    input  logic              core_reset_n,
    input  logic              test_mode,
    input  logic              seq_issue,
    input  logic              seq_pass_load,
    input  logic [3:0]        head_sample,
    input  logic [31:0]       preload_phase,
    input  logic [47:0]       preload_frequency,
    input  logic [15:0]       preload_rate,
    output logic [31:0]       final_phase,
    output logic [47:0]       final_frequency,
    output logic [15:0]       final_rate,
    output logic signed [4:0] corr_wi,
    output logic signed [4:0] corr_wq
);

    logic [31:0]       phase;
    logic [47:0]       frequency;
    logic [15:0]       rate;
    logic signed [2:0] cosine;
    logic signed [2:0] sine;
    logic signed [2:0] sample_i;
    logic signed [2:0] sample_q;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;
    logic              rate_clk;

    // phase and frequency after the sample at the head
    assign final_phase     = phase + frequency[47:16];
    assign final_frequency = frequency + {{32{rate[15]}}, rate};
    assign final_rate      = rate;

    always_ff @(posedge core_clk) begin
        if (seq_pass_load) begin
            phase     <= preload_phase;
            frequency <= preload_frequency;
        end else if (seq_issue) begin
            phase     <= final_phase;
            frequency <= final_frequency;
        end
    end

    // the rate changes only at a pass load
    clock_gate u_rate_gate (
        .clk         (core_clk),
        .enable      (seq_pass_load),
        .test_enable (test_mode),
        .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
        rate <= preload_rate;
    end

    // sector table
    always_comb begin
        case (phase[31:29])
            3'd0: cosine = 3'sd2;
            3'd1: cosine = 3'sd1;
            3'd2: cosine = -3'sd1;
            3'd3: cosine = -3'sd2;
            3'd4: cosine = -3'sd2;
            3'd5: cosine = -3'sd1;
            3'd6: cosine = 3'sd1;
            default: cosine = 3'sd2;
        endcase
    end

    always_comb begin
        case (phase[31:29])
            3'd0: sine = 3'sd1;
            3'd1: sine = 3'sd2;
            3'd2: sine = 3'sd2;
            3'd3: sine = 3'sd1;
            3'd4: sine = -3'sd1;
            3'd5: sine = -3'sd2;
            3'd6: sine = -3'sd2;
            default: sine = -3'sd1;
        endcase
    end

    // sign and magnitude to -3, -1, +1, +3
    assign sample_i = head_sample[3] ? -$signed({1'b0, head_sample[2], 1'b1}) : $signed({1'b0, head_sample[2], 1'b1});
    assign sample_q = head_sample[1] ? -$signed({1'b0, head_sample[0], 1'b1}) : $signed({1'b0, head_sample[0], 1'b1});

    // wipe-off
    assign mixed_i = 5'(sample_i * cosine) + 5'(sample_q * sine);
    assign mixed_q = 5'(sample_q * cosine) - 5'(sample_i * sine);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            corr_wi <= 5'sd0;
            corr_wq <= 5'sd0;
        end else if (seq_issue) begin
            corr_wi <= mixed_i;
            corr_wq <= mixed_q;
        end
    end

endmodule
