module peak_search #(
    parameter int TAPS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        dwell_valid,
    input  logic [3:0]  dwell_window,
    input  logic [7:0]  dwell_block,
    input  logic [7:0]  dwell_count,
    input  logic        dwell_saturated,

    output logic        scan_read,
    output logic [3:0]  scan_window,
    output logic [1:0]  scan_bin,
    output logic [4:0]  scan_tap,
    input  logic        scan_grant,
    input  logic        scan_data_valid,
    input  logic [19:0] scan_power,

    output logic [11:0] scan_pending,
    output logic        scan_active,
    input  logic        scan_drop,
    input  logic [3:0]  scan_drop_window,

    output logic        beat_valid,
    output logic [63:0] beat_data,
    input  logic        beat_ready,

    output logic        event_report_drop,
    output logic [15:0] rpt_dropped
);

    localparam logic [4:0] LAST_TAP = 5'(TAPS - 1);
    localparam logic [7:0] READS = 8'(4 * TAPS);

    localparam logic [2:0] IDLE   = 3'd0;
    localparam logic [2:0] READ   = 3'd1;
    localparam logic [2:0] FLUSH  = 3'd2;
    localparam logic [2:0] DIVIDE = 3'd3;
    localparam logic [2:0] SEND   = 3'd4;
    localparam logic [2:0] DRAIN  = 3'd5;

    logic [2:0]  state;

    // pending scans, one per window
    logic [11:0][7:0] pending_block;
    logic [11:0][7:0] pending_dwell;
    logic [11:0] pending_saturated;

    logic [11:0] dwell_mask;
    logic [11:0] drop_mask;
    logic        drop_pending;
    logic        drop_active;
    logic [11:0] startable;
    logic [3:0]  lowest;
    logic        start;

    // report header
    logic [7:0]  header_block;
    logic [7:0]  header_dwell;
    logic        header_saturated;

    // read side
    logic [7:0]  granted;
    logic [7:0]  received;
    logic        power_valid;
    logic [19:0] power;
    logic [4:0]  arrival_tap;
    logic [1:0]  arrival_bin;
    logic [19:0] history_near;
    logic [19:0] history_far;

    // candidate
    logic        insert;
    logic        bin_end;
    logic [19:0] candidate_right;
    logic [4:0]  candidate_tap;
    logic [1:0]  candidate_bin;

    // ranked entries, 0 the highest
    logic [7:0]  entry_valid;
    logic [7:0][19:0] entry_power;
    logic [7:0][19:0] entry_left;
    logic [7:0][19:0] entry_right;
    logic [7:0][4:0] entry_tap;
    logic [7:0][1:0] entry_bin;
    logic [7:0][7:0] entry_offset;
    logic [7:0]  above;
    logic [2:0]  pick;

    // divider
    logic [3:0]  divide_step;
    logic signed [21:0] denominator;
    logic [19:0] picked_power;
    logic [19:0] picked_left;
    logic [19:0] picked_right;
    logic [4:0]  picked_tap;
    logic        negative;
    logic        no_offset;
    logic [25:0] remainder;
    logic [27:0] divisor;
    logic [7:0]  quotient;
    logic        fits;
    logic [25:0] trial;
    logic [7:0]  offset;
    logic        divide_first;
    logic        divide_shift;

    // report beats
    logic [3:0]  send_index;
    logic        beat_load;
    logic        beat_fill;

    // gated clocks
    logic        header_clk;
    logic        dropped_clk;
    logic        history_clk;
    logic        picked_clk;
    logic        divisor_clk;
    logic        remainder_clk;
    logic        offset_clk;
    logic        beat_clk;

    // pending set and drop
    always_comb begin
        dwell_mask = '0;
        if (dwell_valid && dwell_window < 4'd12)
            dwell_mask[dwell_window] = 1'b1;
        drop_mask = '0;
        if (scan_drop && scan_drop_window < 4'd12)
            drop_mask[scan_drop_window] = 1'b1;
    end

    // The combiner decides a drop from the flags of the cycle before, so a drop can name the window whose
    // scan has just started. That scan is abandoned and counted as the drop.
    assign drop_pending = |(drop_mask & scan_pending);
    assign drop_active  = scan_drop && scan_active && scan_drop_window == scan_window;

    // lowest pending window
    assign startable = scan_pending & ~drop_mask;

    always_comb begin
        lowest = 4'd0;
        for (int w = 11; w >= 0; w--)
            if (startable[w])
                lowest = 4'(w);
    end

    assign start = state == IDLE && startable != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_pending <= '0;
        end else begin
            scan_pending <= (scan_pending & ~drop_mask & ~(start ? 12'd1 << lowest : 12'd0)) | dwell_mask;
        end
    end

    // Clock gates replace the hold multiplexers of the wide stores below, which roughly halves their
    // logic. test_mode opens every gate for scan.
    for (genvar w = 0; w < 12; w++) begin : g_pending
        logic       pending_clk;
        logic [7:0] block;
        logic [7:0] dwell;
        logic       saturated;

        clock_gate u_pending_gate (
            .clk         (clk),
            .enable      (dwell_mask[w]),
            .test_enable (test_mode),
            .gated_clk   (pending_clk)
        );

        always_ff @(posedge pending_clk) begin
            block     <= dwell_block;
            dwell     <= dwell_count;
            saturated <= dwell_saturated;
        end

        assign pending_block[w]     = block;
        assign pending_dwell[w]     = dwell;
        assign pending_saturated[w] = saturated;
    end

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_mode),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header_block     <= pending_block[lowest];
        header_dwell     <= pending_dwell[lowest];
        header_saturated <= pending_saturated[lowest];
    end

    // drop count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            event_report_drop <= 1'b0;
        else
            event_report_drop <= drop_pending | drop_active;
    end

    clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      ((drop_pending || drop_active) && rpt_dropped != 16'hFFFF),
        .test_enable (test_mode),
        .gated_clk   (dropped_clk)
    );

    always_ff @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n)
            rpt_dropped <= '0;
        else
            rpt_dropped <= rpt_dropped + 16'd1;
    end

    // scan control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            scan_active  <= 1'b0;
            scan_window  <= '0;
            divide_step  <= '0;
            pick         <= '0;
            send_index   <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= READ;
                        scan_active <= 1'b1;
                        scan_window <= lowest;
                    end
                end
                READ: begin
                    if (drop_active) begin
                        state       <= DRAIN;
                        scan_active <= 1'b0;
                    end else if (power_valid && received == READS - 8'd1) begin
                        state       <= FLUSH;
                        scan_active <= 1'b0;
                    end
                end
                FLUSH: begin
                    state       <= DIVIDE;
                    divide_step <= '0;
                    pick        <= '0;
                end
                DIVIDE: begin
                    if (divide_step == 4'd10) begin
                        divide_step <= '0;
                        pick        <= pick + 3'd1;
                        if (pick == 3'd7) begin
                            state      <= SEND;
                            send_index <= '0;
                        end
                    end else begin
                        divide_step <= divide_step + 4'd1;
                    end
                end
                SEND: begin
                    if (beat_fill && send_index != '0)
                        pick <= pick + 3'd1;
                    if (beat_load) begin
                        send_index <= send_index + 4'd1;
                        if (send_index == 4'd9)
                            state <= IDLE;
                    end
                end
                DRAIN: begin
                    if (received == granted)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // record reads, bin by bin, taps ascending
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_read <= 1'b0;
            scan_bin  <= '0;
            scan_tap  <= '0;
            granted   <= '0;
        end else begin
            if (start) begin
                scan_read <= 1'b1;
                scan_bin  <= '0;
                scan_tap  <= '0;
                granted   <= '0;
            end else if (scan_read && scan_grant) begin
                granted <= granted + 8'd1;
                if (scan_tap == LAST_TAP) begin
                    scan_tap <= '0;
                    scan_bin <= scan_bin + 2'd1;
                    if (scan_bin == 2'd3)
                        scan_read <= 1'b0;
                end else begin
                    scan_tap <= scan_tap + 5'd1;
                end
            end
            if (drop_active)
                scan_read <= 1'b0;
        end
    end

    // the record data comes from the far end of the band, so it is registered before use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            power_valid <= 1'b0;
        else
            power_valid <= scan_data_valid;
    end

    always_ff @(posedge clk) begin
        power <= scan_power;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received    <= '0;
            arrival_tap <= '0;
            arrival_bin <= '0;
        end else begin
            if (start) begin
                received    <= '0;
                arrival_tap <= '0;
                arrival_bin <= '0;
            end else if (power_valid) begin
                received <= received + 8'd1;
                if (arrival_tap == LAST_TAP) begin
                    arrival_tap <= '0;
                    arrival_bin <= arrival_bin + 2'd1;
                end else begin
                    arrival_tap <= arrival_tap + 5'd1;
                end
            end
        end
    end

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (state == READ && power_valid),
        .test_enable (test_mode),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_near <= power;
        history_far  <= history_near;
    end

    // The candidate is the tap before the arriving one. A bin's last tap is completed by the next
    // bin's first arrival, or by the flush after the last one.
    assign bin_end = arrival_tap == '0;
    assign insert  = (state == READ && power_valid && !(bin_end && arrival_bin == '0)) || state == FLUSH;

    assign candidate_right = bin_end ? 20'd0 : power;
    assign candidate_tap   = bin_end ? LAST_TAP : arrival_tap - 5'd1;
    assign candidate_bin   = bin_end ? arrival_bin - 2'd1 : arrival_bin;

    // insertion sorter: a candidate goes behind every entry of equal or higher power
    always_comb begin
        for (int i = 0; i < 8; i++)
            above[i] = !entry_valid[i] || history_near > entry_power[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else if (start) begin
            entry_valid <= '0;
        end else if (insert) begin
            entry_valid <= {entry_valid[6:0], 1'b1};
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_clk;
        logic        shift;
        logic [19:0] power_value;
        logic [19:0] left_value;
        logic [19:0] right_value;
        logic [4:0]  tap_value;
        logic [1:0]  bin_value;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (insert && above[i]),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        if (i == 0) begin : g_first
            assign shift = 1'b0;
        end else begin : g_rest
            assign shift = above[i - 1];
        end

        always_ff @(posedge entry_clk) begin
            if (shift) begin
                power_value <= entry_power[(i + 7) % 8];
                left_value  <= entry_left[(i + 7) % 8];
                right_value <= entry_right[(i + 7) % 8];
                tap_value   <= entry_tap[(i + 7) % 8];
                bin_value   <= entry_bin[(i + 7) % 8];
            end else begin
                power_value <= history_near;
                left_value  <= history_far;
                right_value <= candidate_right;
                tap_value   <= candidate_tap;
                bin_value   <= candidate_bin;
            end
        end

        assign entry_power[i] = power_value;
        assign entry_left[i]  = left_value;
        assign entry_right[i] = right_value;
        assign entry_tap[i]   = tap_value;
        assign entry_bin[i]   = bin_value;
    end

    // sub-tap offset, with the clamp taken from the first quotient bit
    assign denominator = $signed({1'b0, picked_power, 1'b0}) - $signed({2'b0, picked_left})
                         - $signed({2'b0, picked_right});

    // the picked entry is registered first, since its selection and the subtraction do not fit one cycle
    clock_gate u_picked_gate (
        .clk         (clk),
        .enable      (state == DIVIDE && divide_step == 4'd0),
        .test_enable (test_mode),
        .gated_clk   (picked_clk)
    );

    always_ff @(posedge picked_clk) begin
        picked_power <= entry_power[pick];
        picked_left  <= entry_left[pick];
        picked_right <= entry_right[pick];
        picked_tap   <= entry_tap[pick];
    end

    // divider steps
    assign divide_first = state == DIVIDE && divide_step == 4'd1;
    assign divide_shift = state == DIVIDE && divide_step >= 4'd2 && divide_step <= 4'd9;

    always_ff @(posedge clk) begin
        if (divide_first) begin
            negative  <= picked_left > picked_right;
            no_offset <= picked_tap == '0 || picked_tap == LAST_TAP || denominator <= 0;
        end
    end

    clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (divide_first || divide_shift),
        .test_enable (test_mode),
        .gated_clk   (divisor_clk)
    );

    always_ff @(posedge divisor_clk) begin
        if (divide_first) begin
            divisor  <= {denominator[20:0], 7'd0};
            quotient <= '0;
        end else begin
            divisor  <= divisor >> 1;
            quotient <= {quotient[6:0], fits};
        end
    end

    clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (divide_first || (divide_shift && fits)),
        .test_enable (test_mode),
        .gated_clk   (remainder_clk)
    );

    always_ff @(posedge remainder_clk) begin
        if (divide_shift)
            remainder <= trial;
        else if (picked_left > picked_right)
            remainder <= {picked_left - picked_right, 6'd0};
        else
            remainder <= {picked_right - picked_left, 6'd0};
    end

    assign fits  = {2'd0, remainder} >= divisor;
    assign trial = remainder - divisor[25:0];

    always_comb begin
        if (no_offset)
            offset = 8'd0;
        else if (quotient[7])
            offset = negative ? 8'h80 : 8'h7F;
        else if (negative)
            offset = -{1'b0, quotient[6:0]};
        else
            offset = {1'b0, quotient[6:0]};
    end

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (state == DIVIDE && divide_step == 4'd10),
        .test_enable (test_mode),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
        entry_offset[pick] <= offset;
    end

    // report beats: the header, then entries 0 to 7
    assign beat_load = state == SEND && (!beat_valid || beat_ready);
    assign beat_fill = beat_load && send_index != 4'd9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else if (beat_load)
            beat_valid <= send_index != 4'd9;
        else if (beat_ready)
            beat_valid <= 1'b0;
    end

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_fill),
        .test_enable (test_mode),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        if (send_index == '0)
            beat_data <= {1'b1, 3'd0, scan_window, header_block, header_dwell, header_saturated, 39'd0};
        else
            beat_data <= {1'b0, pick, 2'd0, entry_bin[pick], entry_tap[pick], 3'd0,
                          entry_offset[pick], 20'd0, entry_power[pick]};
    end

endmodule
