module combiner #(
    parameter int TAPS = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,

    // epoch entries from the bank accumulator
    input  logic               entry_valid,
    output logic               entry_ready,
    input  logic [3:0]         entry_window,
    input  logic               entry_parity,
    input  logic [4:0]         entry_epoch,
    input  logic               entry_last,
    input  logic               entry_first,
    input  logic               entry_done,
    input  logic               entry_sign,
    input  logic               entry_saturated,
    input  logic [7:0]         entry_block,
    input  logic [7:0]         entry_dwell,
    input  logic [4:0]         entry_power_shift,
    input  logic [7:0]         entry_bin_step,

    // bank reads
    output logic               bank_read,
    output logic               bank_read_parity,
    output logic [8:0]         bank_read_address,
    input  logic               bank_read_valid,
    input  logic [31:0]        bank_read_data,

    // record memories
    output logic               record0_enable,
    output logic               record0_write,
    output logic [8:0]         record0_address,
    output logic [63:0]        record0_write_data,
    output logic [63:0]        record0_write_mask,
    input  logic [63:0]        record0_read_data,
    output logic               record1_enable,
    output logic               record1_write,
    output logic [8:0]         record1_address,
    output logic [63:0]        record1_write_data,
    output logic [63:0]        record1_write_mask,
    input  logic [63:0]        record1_read_data,
    output logic               record2_enable,
    output logic               record2_write,
    output logic [8:0]         record2_address,
    output logic [63:0]        record2_write_data,
    output logic [63:0]        record2_write_mask,
    input  logic [63:0]        record2_read_data,

    // completed dwells
    output logic               dwell_valid,
    output logic [3:0]         dwell_window,
    output logic [7:0]         dwell_block,
    output logic [7:0]         dwell_count,
    output logic               dwell_saturated,

    // peak search reads
    input  logic               scan_read,
    input  logic [3:0]         scan_window,
    input  logic [1:0]         scan_bin,
    input  logic [4:0]         scan_tap,
    output logic               scan_grant,
    output logic               scan_data_valid,
    output logic [19:0]        scan_power,
    input  logic [11:0]        scan_pending,
    input  logic               scan_active,
    output logic               scan_drop,
    output logic [3:0]         scan_drop_window
);

    typedef enum logic [2:0] {
        IDLE,
        CHECK,
        DROP_WAIT,
        RUN,
        DRAIN,
        FINISH
    } state_t;

    state_t state;

    // entry held for the whole pass over the records
    logic [3:0] window;
    logic       parity;
    logic [4:0] epoch;
    logic       last;
    logic       interval_first;
    logic       done;
    logic       sign;
    logic [7:0] block;
    logic [7:0] dwell;
    logic [4:0] power_shift;
    logic [7:0] bin_step;
    logic       run_saturated;
    logic [11:0] dwell_flag;
    logic [1:0] ram;
    logic [1:0] near;
    logic       far;
    logic       take_entry;
    logic       entry_clk;

    assign take_entry = entry_valid && entry_ready;
    assign ram = window[3:2];

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (take_entry),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
            near <= '0;
            far <= 1'b0;
            parity <= 1'b0;
            epoch <= '0;
            last <= 1'b0;
            interval_first <= 1'b0;
            done <= 1'b0;
            sign <= 1'b0;
        end else begin
            window <= entry_window;
            near[0] <= entry_window[3:2] == 2'd0;
            near[1] <= entry_window[3:2] == 2'd1;
            far <= entry_window[3:2] == 2'd2;
            parity <= entry_parity;
            epoch <= entry_epoch;
            last <= entry_last;
            interval_first <= entry_first;
            done <= entry_done;
            sign <= entry_sign;
        end
    end

    always_ff @(posedge entry_clk) begin
        block <= entry_block;
        dwell <= entry_dwell;
        power_shift <= entry_power_shift;
        bin_step <= entry_bin_step;
    end

    // bin phasors, one sector of eight per bin
    logic [8:0]  phase_one;
    logic [8:0]  phase_three;
    logic [8:0]  bin_phase [4];
    logic [2:0]  sector [4];

    assign phase_one = 9'(epoch) * 9'(bin_step);
    assign phase_three = phase_one + {phase_one[7:0], 1'b0};
    assign bin_phase[0] = -phase_three;
    assign bin_phase[1] = -phase_one;
    assign bin_phase[2] = phase_one;
    assign bin_phase[3] = phase_three;

    // an inverting wipe-off sign is half a turn of the phasor
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++)
            sector[b] <= 3'((bin_phase[b] + 9'd32) >> 6) ^ {sign, 2'b00};
    end

    // bank words, fetched ahead into a two-word queue
    logic [5:0]  fetch_tap;
    logic        fetch_outstanding;
    logic [1:0]  word_count;
    logic [31:0] word_head;
    logic [31:0] word_next;
    logic        fetch;
    logic        pop;
    logic        queue_clk;

    assign fetch = state != IDLE && state != FINISH && fetch_tap != 6'(TAPS)
                   && !fetch_outstanding && !bank_read && word_count != 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_tap <= '0;
            fetch_outstanding <= 1'b0;
            word_count <= '0;
            bank_read <= 1'b0;
        end else begin
            bank_read <= fetch;
            if (take_entry) begin
                fetch_tap <= '0;
            end else if (fetch) begin
                fetch_tap <= fetch_tap + 6'd1;
            end
            if (fetch)
                fetch_outstanding <= 1'b1;
            else if (bank_read_valid)
                fetch_outstanding <= 1'b0;
            if (bank_read_valid && !pop)
                word_count <= word_count + 2'd1;
            else if (pop && !bank_read_valid)
                word_count <= word_count - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            bank_read_parity <= parity;
            bank_read_address <= {window, fetch_tap[4:0]};
        end
    end

    // both queue words share one gate, since one decision loads the one or the other, and the body keeps
    // its hold conditions, so the gate opens whenever either word may load
    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (pop || bank_read_valid),
        .test_enable (test_mode),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (pop) begin
            word_head <= word_count == 2'd2 ? word_next : bank_read_data;
            if (word_count == 2'd2)
                word_next <= bank_read_data;
        end else if (bank_read_valid) begin
            if (word_count == 2'd0)
                word_head <= bank_read_data;
            else
                word_next <= bank_read_data;
        end
    end

    // record reads, four bins for each tap
    logic [4:0] issue_tap;
    logic [1:0] issue_bin;
    logic       issue;
    logic       write_now;
    logic       rotated_valid [1:4];

    // reads at least two cycles apart, so that the squarer takes I and Q of one record in turn
    assign issue = state == RUN && word_count != 2'd0 && !write_now && !rotated_valid[1];
    assign pop = issue && issue_bin == 2'd3;

    // bin rotation, each output one add of the inverted or plain word halves
    logic signed [17:0] bank_i;
    logic signed [17:0] bank_q;
    logic [2:0]         rotation;
    logic               cos_use;
    logic               cos_negative;
    logic               sin_use;
    logic               sin_negative;
    logic [17:0]        cos_i;
    logic [17:0]        cos_q;
    logic [17:0]        sin_i;
    logic [17:0]        sin_q;
    logic signed [17:0] rotated_i;
    logic signed [17:0] rotated_q;

    assign bank_i = 18'(signed'(word_head[31:16]));
    assign bank_q = 18'(signed'(word_head[15:0]));
    assign rotation = sector[issue_bin];

    // sectors 0 to 7 give cos 1 1 0 -1 -1 -1 0 1 and sin 0 1 1 1 0 -1 -1 -1
    assign cos_use = rotation[1:0] != 2'd2;
    assign cos_negative = rotation == 3'd3 || rotation == 3'd4 || rotation == 3'd5;
    assign sin_use = rotation[1:0] != 2'd0;
    assign sin_negative = rotation[2];

    assign cos_i = {18{cos_use}} & (bank_i ^ {18{cos_negative}});
    assign cos_q = {18{cos_use}} & (bank_q ^ {18{cos_negative}});
    assign sin_q = {18{sin_use}} & (bank_q ^ {18{sin_negative}});
    assign sin_i = {18{sin_use}} & (bank_i ^ {18{!sin_negative}});

    assign rotated_i = cos_i + sin_q + 18'(cos_use && cos_negative) + 18'(sin_use && sin_negative);
    assign rotated_q = cos_q + sin_i + 18'(cos_use && cos_negative) + 18'(sin_use && !sin_negative);

    // rotated values wait for the record, two cycles longer for record_ram2
    logic signed [17:0] rotated_i_stage [1:4];
    logic signed [17:0] rotated_q_stage [1:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 4; s++)
                rotated_valid[s] <= 1'b0;
        end else begin
            rotated_valid[1] <= issue;
            for (int s = 2; s <= 4; s++)
                rotated_valid[s] <= rotated_valid[s - 1];
        end
    end

    always_ff @(posedge clk) begin
        rotated_i_stage[1] <= rotated_i;
        rotated_q_stage[1] <= rotated_q;
        for (int s = 2; s <= 4; s++) begin
            rotated_i_stage[s] <= rotated_i_stage[s - 1];
            rotated_q_stage[s] <= rotated_q_stage[s - 1];
        end
    end

    // record_ram2 is far east, so its request and read data are registered once more
    logic        far_enable;
    logic        far_write;
    logic [8:0]  far_address;
    logic [63:0] far_write_data;
    logic [63:0] far_read_data;

    always_ff @(posedge clk) begin
        far_read_data <= record2_read_data;
    end

    // coherent sums
    logic               record_valid;
    logic signed [17:0] record_rotated_i;
    logic signed [17:0] record_rotated_q;
    logic [63:0]        record;
    logic signed [22:0] coherent_sum_i;
    logic signed [22:0] coherent_sum_q;
    logic               coherent_over_i;
    logic               coherent_over_q;

    assign record_valid = far ? rotated_valid[4] : rotated_valid[2];
    assign record_rotated_i = far ? rotated_i_stage[4] : rotated_i_stage[2];
    assign record_rotated_q = far ? rotated_q_stage[4] : rotated_q_stage[2];
    assign record = ({64{near[0]}} & record0_read_data) | ({64{near[1]}} & record1_read_data)
                    | ({64{far}} & far_read_data);

    assign coherent_sum_i = 23'(signed'(record[63:42])) + 23'(record_rotated_i);
    assign coherent_sum_q = 23'(signed'(record[41:20])) + 23'(record_rotated_q);
    assign coherent_over_i = coherent_sum_i[22] != coherent_sum_i[21];
    assign coherent_over_q = coherent_sum_q[22] != coherent_sum_q[21];

    logic               coherent_valid;
    logic               coherent_second;
    logic signed [22:0] coherent_raw_i;
    logic signed [22:0] coherent_raw_q;
    logic               coherent_clamp_i;
    logic               coherent_clamp_q;
    logic signed [21:0] coherent_i;
    logic signed [21:0] coherent_q;
    logic [19:0]        power_old;
    logic               coherent_saturated;
    logic               coherent_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coherent_valid <= 1'b0;
            coherent_second <= 1'b0;
            coherent_saturated <= 1'b0;
        end else begin
            coherent_valid <= record_valid;
            coherent_second <= coherent_valid;
            coherent_saturated <= record_valid && epoch != 5'd0 && (coherent_over_i || coherent_over_q);
        end
    end

    // the first epoch of an interval writes, since the record is not trusted before then
    clock_gate u_coherent_gate (
        .clk         (clk),
        .enable      (record_valid),
        .test_enable (test_mode),
        .gated_clk   (coherent_clk)
    );

    always_ff @(posedge coherent_clk) begin
        power_old <= record[19:0];
        if (epoch == 5'd0) begin
            coherent_raw_i <= 23'(record_rotated_i);
            coherent_raw_q <= 23'(record_rotated_q);
            coherent_clamp_i <= 1'b0;
            coherent_clamp_q <= 1'b0;
        end else begin
            coherent_raw_i <= coherent_sum_i;
            coherent_raw_q <= coherent_sum_q;
            coherent_clamp_i <= coherent_over_i;
            coherent_clamp_q <= coherent_over_q;
        end
    end

    // clamped in the next stage, to keep the add alone in its cycle
    assign coherent_i = coherent_clamp_i ? {coherent_raw_i[22], {21{!coherent_raw_i[22]}}} : coherent_raw_i[21:0];
    assign coherent_q = coherent_clamp_q ? {coherent_raw_q[22], {21{!coherent_raw_q[22]}}} : coherent_raw_q[21:0];

    // squarer, I then Q of each record
    logic        operand_valid;
    logic        operand_is_q;
    logic [21:0] operand;
    logic        product_valid;
    logic        product_is_q;
    logic [21:0] product_high;
    logic [21:0] product_cross;
    logic [21:0] product_low;
    logic        square_valid;
    logic        square_is_q;
    logic [43:0] square;
    logic [43:0] square_i;
    logic        square_load;
    logic        square_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_is_q <= 1'b0;
            product_valid <= 1'b0;
            product_is_q <= 1'b0;
            square_valid <= 1'b0;
            square_is_q <= 1'b0;
        end else begin
            operand_valid <= last && (coherent_valid || coherent_second);
            operand_is_q <= coherent_second;
            product_valid <= operand_valid;
            product_is_q <= operand_is_q;
            square_valid <= product_valid;
            square_is_q <= product_is_q;
        end
    end

    // split into 11-bit halves so that each stage is short
    always_ff @(posedge clk) begin
        if (coherent_valid)
            operand <= coherent_i[21] ? 22'(-coherent_i) : 22'(coherent_i);
        else
            operand <= coherent_q[21] ? 22'(-coherent_q) : 22'(coherent_q);
        product_high <= operand[21:11] * operand[21:11];
        product_cross <= operand[21:11] * operand[10:0];
        product_low <= operand[10:0] * operand[10:0];
        square <= {product_high, 22'd0} + {10'd0, product_cross, 12'd0} + {22'd0, product_low};
    end

    // power old value follows the record two cycles a step
    logic [19:0] power_hold_1;
    logic [19:0] power_hold_2;
    logic        hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (coherent_second),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        power_hold_1 <= power_old;
    end

    // I square and its power, waiting for Q
    assign square_load = square_valid && !square_is_q;

    clock_gate u_square_gate (
        .clk         (clk),
        .enable      (square_load),
        .test_enable (test_mode),
        .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_i <= square;
        power_hold_2 <= power_hold_1;
    end

    // scaled power and non-coherent sum
    logic        magnitude_valid;
    logic [43:0] magnitude;
    logic [43:0] magnitude_shifted;
    logic        scaled_over;
    logic [20:0] power_sum;
    logic        power_over;
    logic        power_valid;
    logic [19:0] power_new;
    logic        power_saturated;
    logic        magnitude_clk;
    logic        power_clk;

    assign magnitude_shifted = magnitude >> power_shift;
    assign scaled_over = |magnitude_shifted[43:20];
    assign power_sum = {1'b0, power_hold_2} + {1'b0, magnitude_shifted[19:0]};
    assign power_over = scaled_over || (!interval_first && power_sum[20]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            power_valid <= 1'b0;
            power_saturated <= 1'b0;
        end else begin
            magnitude_valid <= square_valid && square_is_q;
            power_valid <= magnitude_valid;
            power_saturated <= magnitude_valid && power_over;
        end
    end

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (square_valid && square_is_q),
        .test_enable (test_mode),
        .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        magnitude <= square_i + square;
    end

    // a saturated scaled power saturates the sum too, so the add does not wait for the clamp
    clock_gate u_power_gate (
        .clk         (clk),
        .enable      (magnitude_valid),
        .test_enable (test_mode),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        if (power_over)
            power_new <= 20'hfffff;
        else if (interval_first)
            power_new <= magnitude_shifted[19:0];
        else
            power_new <= power_sum[19:0];
    end

    // record writes, in the order of the reads
    logic [4:0]  write_tap;
    logic [1:0]  write_bin;
    logic [63:0] write_data;
    logic        write_final;

    assign write_now = last ? power_valid : coherent_valid;
    assign write_data = last ? {44'd0, power_new} : {coherent_i, coherent_q, power_old};
    assign write_final = write_now && write_tap == 5'(TAPS - 1) && write_bin == 2'd3;

    // peak search reads wait in a one-deep slot for a free cycle of their memory
    logic        slot_valid;
    logic [1:0]  slot_ram;
    logic [8:0]  slot_address;
    logic [2:0]  combiner_use;
    logic [2:0]  slot_issue;
    logic [1:0]  far_scan_recent;
    logic        slot_blocked;

    always_comb begin
        for (int r = 0; r < 3; r++)
            combiner_use[r] = ram == 2'(r) && (issue || write_now);
        slot_blocked = slot_ram != 2'd2 && |far_scan_recent;
        for (int r = 0; r < 3; r++)
            slot_issue[r] = slot_valid && slot_ram == 2'(r) && !combiner_use[r] && !slot_blocked;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            scan_grant <= 1'b0;
        end else begin
            scan_grant <= scan_read && !slot_valid && !scan_grant;
            if (scan_read && !slot_valid && !scan_grant)
                slot_valid <= 1'b1;
            else if (|slot_issue)
                slot_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_read && !slot_valid && !scan_grant) begin
            slot_ram <= scan_window[3:2];
            slot_address <= {scan_window[1:0], scan_bin, scan_tap};
        end
    end

    // scan data returns in order: a near read waits until an earlier far read is back
    logic [1:0] scan_near_0;
    logic [1:0] scan_near_1;
    logic [3:0] scan_far;
    logic       scan_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            far_scan_recent <= '0;
            scan_near_0 <= '0;
            scan_near_1 <= '0;
            scan_far <= '0;
            scan_data_valid <= 1'b0;
        end else begin
            far_scan_recent <= {far_scan_recent[0], slot_issue[2]};
            scan_near_0 <= {scan_near_0[0], slot_issue[0]};
            scan_near_1 <= {scan_near_1[0], slot_issue[1]};
            scan_far <= {scan_far[2:0], slot_issue[2]};
            scan_data_valid <= scan_near_0[1] || scan_near_1[1] || scan_far[3];
        end
    end

    clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (scan_near_0[1] || scan_near_1[1] || scan_far[3]),
        .test_enable (test_mode),
        .gated_clk   (scan_clk)
    );

    always_ff @(posedge scan_clk) begin
        if (scan_near_0[1])
            scan_power <= record0_read_data[19:0];
        else if (scan_near_1[1])
            scan_power <= record1_read_data[19:0];
        else
            scan_power <= far_read_data[19:0];
    end

    // record ports
    logic [8:0] read_address;
    logic [8:0] write_address;

    assign read_address = {window[1:0], issue_bin, issue_tap};
    assign write_address = {window[1:0], write_bin, write_tap};

    logic [2:0]  port_enable;
    logic [8:0]  port_address [3];

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            port_enable[r] = combiner_use[r] || slot_issue[r];
            if (!combiner_use[r])
                port_address[r] = slot_address;
            else if (write_now)
                port_address[r] = write_address;
            else
                port_address[r] = read_address;
        end
    end

    assign record0_enable = port_enable[0];
    assign record0_write = combiner_use[0] && write_now;
    assign record0_address = port_address[0];
    assign record0_write_data = write_data;
    assign record0_write_mask = '1;

    assign record1_enable = port_enable[1];
    assign record1_write = combiner_use[1] && write_now;
    assign record1_address = port_address[1];
    assign record1_write_data = write_data;
    assign record1_write_mask = '1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            far_enable <= 1'b0;
            far_write <= 1'b0;
        end else begin
            far_enable <= port_enable[2];
            far_write <= combiner_use[2] && write_now;
        end
    end

    always_ff @(posedge clk) begin
        far_address <= port_address[2];
        far_write_data <= write_data;
    end

    assign record2_enable = far_enable;
    assign record2_write = far_write;
    assign record2_address = far_address;
    assign record2_write_data = far_write_data;
    assign record2_write_mask = '1;

    // entry sequencing
    logic [1:0] drop_wait;
    logic       dwell_load;
    logic       dwell_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            entry_ready <= 1'b0;
            issue_tap <= '0;
            issue_bin <= '0;
            write_tap <= '0;
            write_bin <= '0;
            run_saturated <= 1'b0;
            dwell_flag <= '0;
            drop_wait <= '0;
            scan_drop <= 1'b0;
            scan_drop_window <= '0;
            dwell_valid <= 1'b0;
        end else begin
            scan_drop <= 1'b0;
            dwell_valid <= 1'b0;

            if (issue) begin
                issue_bin <= issue_bin + 2'd1;
                if (issue_bin == 2'd3)
                    issue_tap <= issue_tap + 5'd1;
            end

            if (write_now) begin
                write_bin <= write_bin + 2'd1;
                if (write_bin == 2'd3)
                    write_tap <= write_tap + 5'd1;
            end

            if (coherent_saturated || power_saturated)
                run_saturated <= 1'b1;

            case (state)
                IDLE: begin
                    entry_ready <= 1'b1;
                    if (take_entry) begin
                        entry_ready <= 1'b0;
                        issue_tap <= '0;
                        issue_bin <= '0;
                        write_tap <= '0;
                        write_bin <= '0;
                        // a dwell's flag starts over at its first epoch
                        run_saturated <= entry_saturated
                                         || (dwell_flag[entry_window] && !(entry_epoch == 5'd0 && entry_first));
                        state <= entry_last && entry_first ? CHECK : RUN;
                    end
                end

                // the first power write of a dwell overwrites the previous dwell's powers
                CHECK: begin
                    if (scan_active && scan_window == window) begin
                        state <= CHECK;
                    end else if (scan_pending[window]) begin
                        scan_drop <= 1'b1;
                        scan_drop_window <= window;
                        drop_wait <= 2'd3;
                        state <= DROP_WAIT;
                    end else begin
                        state <= RUN;
                    end
                end

                // the peak search may have started that scan as the drop went out, so look again
                DROP_WAIT: begin
                    drop_wait <= drop_wait - 2'd1;
                    if (drop_wait == 2'd1)
                        state <= CHECK;
                end

                RUN: begin
                    if (issue && issue_bin == 2'd3 && issue_tap == 5'(TAPS - 1))
                        state <= DRAIN;
                end

                DRAIN: begin
                    if (write_final)
                        state <= FINISH;
                end

                default: begin
                    dwell_flag[window] <= run_saturated;
                    if (done)
                        dwell_valid <= 1'b1;
                    entry_ready <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // completed dwell, taken in FINISH and in the unused state codes, as the case default above
    assign dwell_load = state >= FINISH && done;

    clock_gate u_dwell_gate (
        .clk         (clk),
        .enable      (dwell_load),
        .test_enable (test_mode),
        .gated_clk   (dwell_clk)
    );

    always_ff @(posedge dwell_clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_window <= '0;
            dwell_block <= '0;
            dwell_count <= '0;
            dwell_saturated <= 1'b0;
        end else begin
            dwell_window <= window;
            dwell_block <= block;
            dwell_count <= dwell;
            dwell_saturated <= run_saturated;
        end
    end

endmodule
