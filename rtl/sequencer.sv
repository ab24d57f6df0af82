module sequencer (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        sample_link_reset_n,
    input  logic        test_mode,

    // sample crossing and memory port B
    input  logic [1:0]  sample_block_gray,
    output logic        sample_read_enable,
    output logic [8:0]  sample_read_address,
    input  logic [15:0] sample_read_data,

    // configuration
    input  logic        cfg_enable,
    input  logic [11:0] cfg_window_enable,
    input  logic [4:0]  cfg_power_shift,
    input  logic [7:0]  cfg_bin_step,

    // window state
    input  logic [11:0] window_loaded,
    input  logic        preload_valid,
    input  logic [3:0]  preload_window,
    input  logic        preload_primed,
    input  logic        wb_pending,
    input  logic        preload_signal,
    input  logic [4:0]  preload_epochs,
    input  logic [7:0]  preload_intervals,
    input  logic [24:0] preload_symbols,
    input  logic [4:0]  preload_wipe,
    input  logic [4:0]  preload_epoch,
    input  logic [7:0]  preload_interval,
    input  logic [7:0]  preload_dwell,
    input  logic        preload_dump_parity,
    input  logic        preload_dump_first,
    input  logic        preload_dump_discard,
    output logic        preload_request,
    output logic [3:0]  preload_request_window,
    output logic        preload_drop,
    output logic        pass_end,
    output logic [3:0]  pass_window,
    output logic        final_signal,
    output logic [4:0]  final_epochs,
    output logic [7:0]  final_intervals,
    output logic [24:0] final_symbols,
    output logic [4:0]  final_wipe,
    output logic [4:0]  final_epoch,
    output logic [7:0]  final_interval,
    output logic [7:0]  final_dwell,
    output logic        final_dump_parity,
    output logic        final_dump_first,
    output logic        final_dump_discard,

    // carrier and code
    output logic        seq_issue,
    output logic        seq_pass_load,
    output logic        seq_pass_active,
    output logic [3:0]  head_sample,
    input  logic        epoch_end,

    // aiding port
    input  logic        claim,
    input  logic [3:0]  claim_window,
    output logic [7:0]  next_block_base,
    output logic [11:0] next_block_late,
    output logic [11:0] window_busy,
    output logic        block_event,
    output logic [11:0] unload,

    // correlator and bank accumulator
    output logic        corr_valid,
    output logic        corr_dump,
    output logic [3:0]  dump_window,
    output logic        dump_parity,
    output logic        dump_first,
    output logic        dump_discard,
    output logic        dump_close,
    output logic [4:0]  close_epoch,
    output logic        close_last,
    output logic        close_first,
    output logic        close_done,
    output logic        close_sign,
    output logic [7:0]  close_block,
    output logic [7:0]  close_dwell,
    output logic [4:0]  close_power_shift,
    output logic [7:0]  close_bin_step,
    input  logic        dump_done,

    // status
    output logic [7:0]  status_last_block,
    output logic        status_block_seen,
    output logic        status_sample_reset,
    output logic        status_in_block,
    output logic [15:0] status_overruns,
    output logic [31:0] status_busy_cycles,
    output logic        event_overrun
);

    // E1C secondary code, bit 0 first
    localparam logic [24:0] SECONDARY_CODE = 25'b0100110110101000000011100;

    logic [1:0]  gray_synced;
    logic [1:0]  gray_seen;
    logic        block_done;
    logic        block_done_half;
    logic        link_flag;
    logic        link_up;
    logic        sample_in_reset;
    logic        sample_reset_seen;
    logic        sample_reset_rise;

    logic [7:0]  last_block;
    logic        block_seen;
    logic        pending;
    logic        pending_half;
    logic        abandon;
    logic        in_block;
    logic [7:0]  block_number;
    logic        block_half;
    logic [4:0]  block_power_shift;
    logic [7:0]  block_bin_step;
    logic [11:0] remaining;
    logic [11:0] remaining_next;
    logic [3:0]  next_window;
    logic [11:0] run_set;
    logic [11:0] unload_next;

    logic        active;
    logic        active_next;
    logic [3:0]  active_window;
    logic [3:0]  active_window_next;
    logic [9:0]  position;
    logic        last;
    logic        segment_end;
    logic        dump_outstanding;

    logic        signal;
    logic [4:0]  epochs;
    logic [7:0]  intervals;
    logic [24:0] symbols;
    logic [4:0]  wipe;
    logic [4:0]  epoch;
    logic [7:0]  interval;
    logic [7:0]  dwell;
    logic        parity;
    logic        first;
    logic        discard;
    logic        epoch_last;
    logic        interval_last;

    logic [4:0]  wipe_next;
    logic [4:0]  epoch_next;
    logic [7:0]  interval_next;
    logic [7:0]  dwell_next;
    logic        parity_next;
    logic        first_next;
    logic        discard_next;

    logic        stop_request;
    logic        stop_action;
    logic        pass_ready;
    logic        block_start;
    logic        block_end;
    logic        overrun;

    logic [15:0] current_word;
    logic        word_ready;
    logic [1:0]  prefetch;

    logic        segment_issue;
    logic        pass_clk;
    logic        counter_clk;
    logic        tag_clk;
    logic        overrun_clk;

    // block count crossing
    sync_bit u_gray_sync0 (
        .clk   (core_clk),
        .rst_n (sample_link_reset_n),
        .d     (sample_block_gray[0]),
        .q     (gray_synced[0])
    );

    sync_bit u_gray_sync1 (
        .clk   (core_clk),
        .rst_n (sample_link_reset_n),
        .d     (sample_block_gray[1]),
        .q     (gray_synced[1])
    );

    // the sample domain's reset state, as data in the core domain
    always_ff @(posedge core_clk or negedge sample_link_reset_n) begin
        if (!sample_link_reset_n)
            link_flag <= 1'b0;
        else
            link_flag <= 1'b1;
    end

    sync_bit u_link_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (link_flag),
        .q     (link_up)
    );

    assign sample_in_reset = ~link_up;

    // starts high, since the link is held in reset by a core reset
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            sample_reset_seen <= 1'b1;
        else
            sample_reset_seen <= sample_in_reset;
    end

    assign sample_reset_rise = sample_in_reset & ~sample_reset_seen;

    always_ff @(posedge core_clk or negedge sample_link_reset_n) begin
        if (!sample_link_reset_n) begin
            gray_seen       <= 2'b00;
            block_done      <= 1'b0;
            block_done_half <= 1'b0;
        end else begin
            block_done      <= (gray_synced != gray_seen);
            block_done_half <= gray_seen[1] ^ gray_seen[0];
            gray_seen       <= gray_synced;
        end
    end

    // run set taken at the block start, without the windows still in the unload register
    assign run_set = cfg_enable ? (cfg_window_enable & window_loaded & ~unload) : 12'd0;

    // head of the pass
    assign last            = &position;
    assign segment_end     = epoch_end | last;
    assign seq_issue       = active & ~(segment_end & dump_outstanding);
    assign pass_end        = seq_issue & last;
    assign pass_window     = active_window;
    assign seq_pass_active = active;
    assign head_sample     = current_word[3:0];

    // block and pass control; a claimed descriptor freezes every change of the next block number
    assign stop_request    = in_block & (abandon | ~cfg_enable | sample_in_reset);
    assign stop_action     = stop_request & ~claim & (remaining != 12'd0);
    assign pass_ready      = in_block & ~stop_request & (remaining != 12'd0) & word_ready
                           & preload_valid & preload_primed & (preload_window == next_window)
                           & ~(claim & (claim_window == next_window));
    assign seq_pass_load   = pass_ready & (~active | pass_end);
    assign preload_request = in_block & ~stop_request & (remaining != 12'd0)
                           & ~preload_valid & ~wb_pending & ~pass_end;
    assign preload_request_window = next_window;
    assign block_end       = in_block & (remaining == 12'd0) & ~active & ~wb_pending;
    assign preload_drop    = stop_action | block_end;
    assign block_start     = ~in_block & pending & ~claim & ~sample_in_reset;
    assign overrun         = block_done & (in_block | (pending & ~block_start) | (block_start & (run_set != 12'd0)));

    // windows that miss a block
    always_comb begin
        unload_next = 12'd0;
        if (block_start)
            unload_next = cfg_enable ? ~cfg_window_enable : 12'hfff;
        if (stop_action)
            unload_next = unload_next | remaining;
        if ((block_done & pending & ~block_start) | sample_reset_rise)
            unload_next = 12'hfff;
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            unload <= 12'd0;
        else
            unload <= unload_next;
    end

    // the block numbering or every window changes at the end of this cycle
    assign block_event = (block_done & (pending | in_block)) | sample_reset_rise;

    always_comb begin
        remaining_next = remaining;
        if (block_start)
            remaining_next = run_set;
        else if (stop_action)
            remaining_next = 12'd0;
        else if (seq_pass_load)
            remaining_next = remaining & ~(12'(1) << preload_window);
    end

    assign active_next        = seq_pass_load | (active & ~pass_end);
    assign active_window_next = seq_pass_load ? preload_window : active_window;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            last_block   <= 8'd0;
            block_seen   <= 1'b0;
            pending      <= 1'b0;
            pending_half <= 1'b0;
        end else begin
            if (block_done) begin
                last_block   <= block_seen ? last_block + 8'd1 : 8'd0;
                block_seen   <= 1'b1;
                pending      <= 1'b1;
                pending_half <= block_done_half;
            end else if (block_start | (pending & sample_in_reset & ~claim)) begin
                pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            in_block          <= 1'b0;
            block_number      <= 8'd0;
            block_half        <= 1'b0;
            block_power_shift <= 5'd0;
            block_bin_step    <= 8'd0;
            abandon           <= 1'b0;
            remaining         <= 12'd0;
            next_window       <= 4'd0;
        end else begin
            if (block_start) begin
                in_block          <= (run_set != 12'd0);
                block_number      <= last_block;
                block_half        <= pending_half;
                block_power_shift <= cfg_power_shift;
                block_bin_step    <= cfg_bin_step;
            end else if (block_end) begin
                in_block <= 1'b0;
            end
            if (block_end | (block_start & (run_set == 12'd0)))
                abandon <= 1'b0;
            else if ((block_done & (in_block | block_start)) | (sample_in_reset & in_block))
                abandon <= 1'b1;
            remaining   <= remaining_next;
            next_window <= 4'd0;
            for (int w = 11; w >= 0; w--) begin
                if (remaining_next[w])
                    next_window <= 4'(w);
            end
        end
    end

    // pass position and dump handshake
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active           <= 1'b0;
            active_window    <= 4'd0;
            position         <= 10'd0;
            dump_outstanding <= 1'b0;
            window_busy      <= 12'd0;
        end else begin
            active        <= active_next;
            active_window <= active_window_next;
            if (seq_pass_load)
                position <= 10'd0;
            else if (seq_issue)
                position <= position + 10'd1;
            if (seq_issue & segment_end)
                dump_outstanding <= 1'b1;
            else if (dump_done)
                dump_outstanding <= 1'b0;
            window_busy <= (active_next ? 12'(1) << active_window_next : 12'd0)
                         | (pass_end ? 12'(1) << active_window : 12'd0);
        end
    end

    // epoch counters after the sample at the head
    assign epoch_last    = (epoch == epochs - 5'd1);
    assign interval_last = (interval == intervals - 8'd1);

    always_comb begin
        wipe_next     = wipe;
        epoch_next    = epoch;
        interval_next = interval;
        dwell_next    = dwell;
        parity_next   = parity;
        first_next    = first;
        discard_next  = discard;
        if (epoch_end) begin
            first_next = 1'b1;
            if (discard) begin
                discard_next = 1'b0;
                parity_next  = 1'b0;
            end else begin
                parity_next = ~parity;
                wipe_next   = (wipe == 5'd24) ? 5'd0 : wipe + 5'd1;
                if (epoch_last) begin
                    epoch_next = 5'd0;
                    if (interval_last) begin
                        interval_next = 8'd0;
                        dwell_next    = dwell + 8'd1;
                    end else begin
                        interval_next = interval + 8'd1;
                    end
                end else begin
                    epoch_next = epoch + 5'd1;
                end
            end
        end else if (last) begin
            first_next = 1'b0;
        end
    end

    assign segment_issue = seq_issue & segment_end;

    // window constants, loaded once a pass
    clock_gate u_pass_gate (
        .clk         (core_clk),
        .enable      (seq_pass_load),
        .test_enable (test_mode),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        signal    <= preload_signal;
        epochs    <= preload_epochs;
        intervals <= preload_intervals;
        symbols   <= preload_symbols;
    end

    // window counters, loaded at a pass and stepped at a segment end
    clock_gate u_counter_gate (
        .clk         (core_clk),
        .enable      (seq_pass_load | segment_issue),
        .test_enable (test_mode),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
        if (seq_pass_load) begin
            wipe      <= preload_wipe;
            epoch     <= preload_epoch;
            interval  <= preload_interval;
            dwell     <= preload_dwell;
            parity    <= preload_dump_parity;
            first     <= preload_dump_first;
            discard   <= preload_dump_discard;
        end else begin
            wipe     <= wipe_next;
            epoch    <= epoch_next;
            interval <= interval_next;
            dwell    <= dwell_next;
            parity   <= parity_next;
            first    <= first_next;
            discard  <= discard_next;
        end
    end

    assign final_signal       = signal;
    assign final_epochs       = epochs;
    assign final_intervals    = intervals;
    assign final_symbols      = symbols;
    assign final_wipe         = wipe_next;
    assign final_epoch        = epoch_next;
    assign final_interval     = interval_next;
    assign final_dwell        = dwell_next;
    assign final_dump_parity  = parity_next;
    assign final_dump_first   = first_next;
    assign final_dump_discard = discard_next;

    // sample stream to the correlator and the dump tag
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            corr_valid <= 1'b0;
            corr_dump  <= 1'b0;
            dump_close <= 1'b0;
        end else begin
            corr_valid <= seq_issue;
            corr_dump  <= seq_issue & segment_end;
            dump_close <= seq_issue & epoch_end & ~discard;
        end
    end

    clock_gate u_tag_gate (
        .clk         (core_clk),
        .enable      (segment_issue),
        .test_enable (test_mode),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dump_window  <= 4'd0;
            dump_parity  <= 1'b0;
            dump_first   <= 1'b0;
            dump_discard <= 1'b0;
            close_epoch  <= 5'd0;
            close_last   <= 1'b0;
            close_first  <= 1'b0;
            close_done   <= 1'b0;
            close_sign   <= 1'b0;
            close_block  <= 8'd0;
            close_dwell  <= 8'd0;
            close_power_shift <= 5'd0;
            close_bin_step    <= 8'd0;
        end else begin
            dump_window  <= active_window;
            dump_parity  <= parity;
            dump_first   <= first;
            dump_discard <= discard;
            close_epoch  <= epoch;
            close_last   <= epoch_last;
            close_first  <= (interval == 8'd0);
            close_done   <= epoch_last & interval_last;
            close_sign   <= signal ? SECONDARY_CODE[wipe] : symbols[wipe];
            close_block  <= block_number;
            close_dwell  <= dwell;
            close_power_shift <= block_power_shift;
            close_bin_step    <= block_bin_step;
        end
    end

    // sample words: the first word of a block is fetched at its start, later words one word ahead
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sample_read_enable  <= 1'b0;
            sample_read_address <= 9'd0;
            prefetch            <= 2'd0;
            word_ready          <= 1'b0;
        end else begin
            if (block_start) begin
                sample_read_enable  <= 1'b1;
                sample_read_address <= {pending_half, 8'd0};
                prefetch            <= 2'd3;
                word_ready          <= 1'b0;
            end else begin
                sample_read_enable <= seq_issue & (position[1:0] == 2'd0);
                if (seq_issue & (position[1:0] == 2'd0))
                    sample_read_address <= {block_half, position[9:2] + 8'd1};
                if (prefetch != 2'd0)
                    prefetch <= prefetch - 2'd1;
                if (prefetch == 2'd1)
                    word_ready <= 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (prefetch == 2'd1)
            current_word <= sample_read_data;
        else if (seq_issue)
            current_word <= (position[1:0] == 2'd3) ? sample_read_data : {4'd0, current_word[15:4]};
    end

    // status
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_busy_cycles <= 32'd0;
            event_overrun      <= 1'b0;
        end else begin
            event_overrun <= overrun;
            if (in_block)
                status_busy_cycles <= status_busy_cycles + 32'd1;
        end
    end

    clock_gate u_overrun_gate (
        .clk         (core_clk),
        .enable      (overrun & (status_overruns != 16'hffff)),
        .test_enable (test_mode),
        .gated_clk   (overrun_clk)
    );

    always_ff @(posedge overrun_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            status_overruns <= 16'd0;
        else
            status_overruns <= status_overruns + 16'd1;
    end

    assign status_last_block   = last_block;
    assign status_block_seen   = block_seen;
    assign status_sample_reset = sample_in_reset;
    assign status_in_block     = in_block;

    // next block of each window, for the acceptance of descriptors
    // a block pending during a block in progress replaces the rest of it
    assign next_block_base = (in_block & ~pending) ? block_number
                           : pending ? last_block
                           : block_seen ? last_block + 8'd1
                           : 8'd0;
    assign next_block_late = (in_block & ~pending) ? ~remaining : 12'd0;

endmodule
