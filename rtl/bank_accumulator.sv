module bank_accumulator #(
    parameter int TAPS = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,

    // dump tag from the sequencer
    input  logic               corr_valid,
    input  logic               corr_dump,
    input  logic [3:0]         dump_window,
    input  logic               dump_parity,
    input  logic               dump_first,
    input  logic               dump_discard,
    input  logic               dump_close,
    input  logic [4:0]         close_epoch,
    input  logic               close_last,
    input  logic               close_first,
    input  logic               close_done,
    input  logic               close_sign,
    input  logic [7:0]         close_block,
    input  logic [7:0]         close_dwell,
    input  logic [4:0]         close_power_shift,
    input  logic [7:0]         close_bin_step,
    output logic               dump_done,

    // dump chain
    input  logic               chain_valid,
    input  logic signed [15:0] chain_i,
    input  logic signed [15:0] chain_q,

    // bank memories
    output logic               bank0_enable,
    output logic               bank0_write,
    output logic [8:0]         bank0_address,
    output logic [31:0]        bank0_write_data,
    output logic [31:0]        bank0_write_mask,
    input  logic [31:0]        bank0_read_data,
    output logic               bank1_enable,
    output logic               bank1_write,
    output logic [8:0]         bank1_address,
    output logic [31:0]        bank1_write_data,
    output logic [31:0]        bank1_write_mask,
    input  logic [31:0]        bank1_read_data,

    // combiner reads
    input  logic               bank_read,
    input  logic               bank_read_parity,
    input  logic [8:0]         bank_read_address,
    output logic               bank_read_valid,
    output logic [31:0]        bank_read_data,

    // combiner entries
    output logic               entry_valid,
    input  logic               entry_ready,
    output logic [3:0]         entry_window,
    output logic               entry_parity,
    output logic [4:0]         entry_epoch,
    output logic               entry_last,
    output logic               entry_first,
    output logic               entry_done,
    output logic               entry_sign,
    output logic               entry_saturated,
    output logic [7:0]         entry_block,
    output logic [7:0]         entry_dwell,
    output logic [4:0]         entry_power_shift,
    output logic [7:0]         entry_bin_step
);

    // dump tag
    logic [3:0] tag_window;
    logic       tag_parity;
    logic       tag_first;
    logic       tag_close;
    logic [4:0] tag_epoch;
    logic       tag_last;
    logic       tag_interval_first;
    logic       tag_done;
    logic       tag_sign;
    logic [7:0] tag_block;
    logic [7:0] tag_dwell;
    logic [4:0] tag_power_shift;
    logic [7:0] tag_bin_step;

    logic       dump_start;
    logic       tag_clk;

    assign dump_start = corr_valid && corr_dump;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (dump_start),
        .test_enable (test_mode),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_window <= '0;
            tag_parity <= 1'b0;
        end else begin
            tag_window <= dump_window;
            tag_parity <= dump_parity;
        end
    end

    always_ff @(posedge tag_clk) begin
        tag_epoch <= close_epoch;
        tag_last <= close_last;
        tag_interval_first <= close_first;
        tag_done <= close_done;
        tag_sign <= close_sign;
        tag_block <= close_block;
        tag_dwell <= close_dwell;
        tag_power_shift <= close_power_shift;
        tag_bin_step <= close_bin_step;
    end

    always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_first <= 1'b0;
            tag_close <= 1'b0;
        end else begin
            tag_first <= dump_first;
            tag_close <= dump_close && !dump_discard;
        end
    end

    // words taken from the chain
    logic                busy;
    logic [4:0]          take_count;
    logic signed [15:0]  word_i;
    logic signed [15:0]  word_q;
    logic [4:0]          word_index;
    logic                take;
    logic                word_clk;

    assign take = busy && chain_valid;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_i <= chain_i;
        word_q <= chain_q;
        word_index <= take_count;
    end

    // a later dump reads word k two cycles before the chain delivers it, on odd cycles from the dump
    logic       reading;
    logic       read_turn;
    logic [4:0] read_count;
    logic       dump_read;
    logic       read_wait;
    logic       read_back;
    logic [31:0] dump_read_data;

    assign dump_read = reading && read_turn;
    assign dump_read_data = tag_parity ? bank1_read_data : bank0_read_data;

    // saturating add of a later dump
    logic signed [16:0] total_i;
    logic signed [16:0] total_q;
    logic signed [15:0] clamped_i;
    logic signed [15:0] clamped_q;
    logic               overflow_i;
    logic               overflow_q;

    assign total_i = 17'(signed'(dump_read_data[31:16])) + 17'(word_i);
    assign total_q = 17'(signed'(dump_read_data[15:0])) + 17'(word_q);
    assign overflow_i = total_i[16] != total_i[15];
    assign overflow_q = total_q[16] != total_q[15];
    assign clamped_i = overflow_i ? {total_i[16], {15{!total_i[16]}}} : total_i[15:0];
    assign clamped_q = overflow_q ? {total_q[16], {15{!total_q[16]}}} : total_q[15:0];

    // write register
    logic        write_pending;
    logic [31:0] write_word;
    logic [4:0]  write_index;
    logic        write_final;
    logic        load_write;
    logic [4:0]  load_index;
    logic        load_final;
    logic        write_clk;

    assign load_write = (take && tag_first) || read_back;
    assign load_index = tag_first ? take_count : word_index;
    assign load_final = load_write && load_index == 5'(TAPS - 1);

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (load_write),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (take && tag_first)
            write_word <= {chain_i, chain_q};
        else
            write_word <= {clamped_i, clamped_q};
        write_index <= load_index;
    end

    // finishing a dump: dump_done comes with the last write unless the entry must wait for a free slot
    logic        finish;
    logic        post_ready;
    logic        holding;
    logic        post;
    logic        slot_free;
    logic        dump_saturated;
    logic [11:0] bank_flag;
    logic        epoch_flag;

    assign finish = write_pending && write_final;
    assign slot_free = !entry_valid || entry_ready;
    assign post = post_ready || (holding && slot_free);
    assign epoch_flag = tag_first ? dump_saturated : bank_flag[tag_window] || dump_saturated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            take_count <= '0;
            reading <= 1'b0;
            read_turn <= 1'b0;
            read_count <= '0;
            read_wait <= 1'b0;
            read_back <= 1'b0;
            write_pending <= 1'b0;
            write_final <= 1'b0;
            post_ready <= 1'b0;
            holding <= 1'b0;
            dump_saturated <= 1'b0;
            dump_done <= 1'b0;
            bank_flag <= '0;
        end else begin
            read_wait <= dump_read;
            read_back <= read_wait;
            write_pending <= load_write;
            if (load_write)
                write_final <= load_final;
            dump_done <= 1'b0;
            post_ready <= 1'b0;

            if (dump_start) begin
                busy <= !dump_discard;
                take_count <= '0;
                reading <= !dump_discard && !dump_first;
                read_turn <= 1'b1;
                read_count <= '0;
                dump_saturated <= 1'b0;
                dump_done <= dump_discard;
            end else begin
                if (take) begin
                    take_count <= take_count + 5'd1;
                    if (take_count == 5'(TAPS - 1))
                        busy <= 1'b0;
                end
                if (reading) begin
                    read_turn <= !read_turn;
                    if (read_turn) begin
                        read_count <= read_count + 5'd1;
                        if (read_count == 5'(TAPS - 1))
                            reading <= 1'b0;
                    end
                end
            end

            if (read_back && (overflow_i || overflow_q))
                dump_saturated <= 1'b1;

            if (load_final) begin
                if (tag_close && !slot_free) begin
                    holding <= 1'b1;
                end else begin
                    dump_done <= 1'b1;
                    post_ready <= tag_close;
                end
            end else if (holding && slot_free) begin
                holding <= 1'b0;
                dump_done <= 1'b1;
            end

            if (finish)
                bank_flag[tag_window] <= epoch_flag;
        end
    end

    // combiner entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else if (post) begin
            entry_valid <= 1'b1;
        end else if (entry_ready) begin
            entry_valid <= 1'b0;
        end
    end

    logic entry_clk;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (post),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_window <= tag_window;
        entry_parity <= tag_parity;
        entry_epoch <= tag_epoch;
        entry_last <= tag_last;
        entry_first <= tag_interval_first;
        entry_done <= tag_done;
        entry_sign <= tag_sign;
        entry_saturated <= epoch_flag;
        entry_block <= tag_block;
        entry_dwell <= tag_dwell;
        entry_power_shift <= tag_power_shift;
        entry_bin_step <= tag_bin_step;
    end

    // combiner read request, served in a cycle that the dump leaves free
    logic       request_pending;
    logic       request_parity;
    logic [8:0] request_address;
    logic [1:0] request_issue;
    logic [1:0] request_wait;
    logic [1:0] request_back;
    logic [1:0] dump_use;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            dump_use[p] = tag_parity == 1'(p) && (dump_read || write_pending);
            request_issue[p] = request_pending && request_parity == 1'(p) && !dump_use[p];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
            request_wait <= '0;
            request_back <= '0;
            bank_read_valid <= 1'b0;
        end else begin
            if (bank_read)
                request_pending <= 1'b1;
            else if (|request_issue)
                request_pending <= 1'b0;
            request_wait <= request_issue;
            request_back <= request_wait;
            bank_read_valid <= |request_back;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_read) begin
            request_parity <= bank_read_parity;
            request_address <= bank_read_address;
        end
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (|request_back),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (request_back[0])
            bank_read_data <= bank0_read_data;
        else
            bank_read_data <= bank1_read_data;
    end

    // bank ports
    logic [8:0] dump_address;

    assign dump_address = {tag_window, write_pending ? write_index : read_count};

    assign bank0_enable = dump_use[0] || request_issue[0];
    assign bank0_write = tag_parity == 1'b0 && write_pending;
    assign bank0_address = dump_use[0] ? dump_address : request_address;
    assign bank0_write_data = write_word;
    assign bank0_write_mask = '1;

    assign bank1_enable = dump_use[1] || request_issue[1];
    assign bank1_write = tag_parity == 1'b1 && write_pending;
    assign bank1_address = dump_use[1] ? dump_address : request_address;
    assign bank1_write_data = write_word;
    assign bank1_write_mask = '1;

endmodule
