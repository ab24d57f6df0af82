module sample_writer (
    input  logic        sample_clk,
    input  logic        sample_reset_n,
    input  logic        test_mode,
    input  logic [1:0]  fe_sample_i,
    input  logic [1:0]  fe_sample_q,
    input  logic        fe_sample_valid,
    output logic        sample_write_enable,
    output logic [8:0]  sample_write_address,
    output logic [15:0] sample_write_data,
    output logic [1:0]  sample_block_gray
);

    logic [1:0]  position;
    logic [11:0] packed_samples;
    logic [7:0]  word;
    logic        half;
    logic        word_load;
    logic        word_clk;

    // packing, four samples a word
    assign word_load = fe_sample_valid & (position == 2'd3);

    always_ff @(posedge sample_clk or negedge sample_reset_n) begin
        if (!sample_reset_n) begin
            position            <= 2'd0;
            sample_write_enable <= 1'b0;
        end else begin
            sample_write_enable <= word_load;
            if (fe_sample_valid)
                position <= position + 2'd1;
        end
    end

    always_ff @(posedge sample_clk) begin
        if (fe_sample_valid) begin
            case (position)
                2'd0: packed_samples[3:0]  <= {fe_sample_i, fe_sample_q};
                2'd1: packed_samples[7:4]  <= {fe_sample_i, fe_sample_q};
                2'd2: packed_samples[11:8] <= {fe_sample_i, fe_sample_q};
                default: begin
                end
            endcase
        end
    end

    // full word
    clock_gate u_word_gate (
        .clk         (sample_clk),
        .enable      (word_load),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        sample_write_data <= {fe_sample_i, fe_sample_q, packed_samples};
    end

    // word address and block count
    always_ff @(posedge sample_clk or negedge sample_reset_n) begin
        if (!sample_reset_n) begin
            word              <= 8'd0;
            half              <= 1'b0;
            sample_block_gray <= 2'b00;
        end else if (sample_write_enable) begin
            word <= word + 8'd1;
            if (word == 8'd255) begin
                half              <= ~half;
                sample_block_gray <= {sample_block_gray[0], ~sample_block_gray[1]};
            end
        end
    end

    assign sample_write_address = {half, word};

endmodule
