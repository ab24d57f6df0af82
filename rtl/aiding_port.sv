module aiding_port (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        test_mode,

    // pins; bits 62:60 are reserved in every beat
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] aid_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        aid_valid,
    output logic        aid_ready,

    // sequencer
    input  logic [7:0]  next_block_base,
    input  logic [11:0] next_block_late,
    input  logic [11:0] window_busy,
    input  logic        block_event,
    input  logic [11:0] unload,
    output logic        claim,
    output logic [3:0]  claim_window,

    // window state
    input  logic        wb_pending,
    input  logic [11:0] window_loaded,
    output logic        desc_valid,
    output logic [3:0]  desc_window,
    output logic [31:0] desc_phase,
    output logic [47:0] desc_frequency,
    output logic [15:0] desc_rate,
    output logic [35:0] desc_code_phase,
    output logic [21:0] desc_code_rate,
    output logic [3:0]  desc_slot,
    output logic        desc_signal,
    output logic [4:0]  desc_epochs,
    output logic [7:0]  desc_intervals,
    output logic [4:0]  desc_wipe,
    output logic [24:0] desc_symbols,

    // status
    output logic [15:0] status_aid_late,
    output logic [15:0] status_aid_malformed,
    output logic        event_aid
);

    localparam logic [1:0] EXPECT_FIRST  = 2'd0;
    localparam logic [1:0] EXPECT_PHASE  = 2'd1;
    localparam logic [1:0] EXPECT_FREQ   = 2'd2;
    localparam logic [1:0] EXPECT_CODE   = 2'd3;

    localparam logic [1:0] CLAIM_NONE    = 2'd0;
    localparam logic [1:0] CLAIM_CHECK   = 2'd1;
    localparam logic [1:0] CLAIM_READY   = 2'd2;
    localparam logic [1:0] CLAIM_WRITE   = 2'd3;

    logic        marker;
    logic [59:0] beat;
    logic        beat_valid;
    logic        ready_taken;
    logic        taken;
    logic        waiting;

    logic [1:0]  expect_beat;
    logic [1:0]  expect_next;
    logic        malformed_first;
    logic [7:0]  tag;
    logic        first_bad;
    logic        code_bad;

    logic [1:0]  claim_stage;
    logic        claim_late;
    logic [15:0] late_padded;
    logic [15:0] busy_padded;
    logic [7:0]  window_next_block;
    logic [7:0]  distance;
    logic        window_free;
    logic        on_time;
    logic        late;
    logic        acceptable;
    logic        confirmed;
    logic [15:0] unload_padded;
    logic        lost;
    logic        unloaded;

    logic        count_late;
    logic        count_malformed;
    logic        write_done;

    logic        first_load;
    logic        phase_load;
    logic        frequency_load;
    logic        code_load;
    logic        first_clk;
    logic        phase_clk;
    logic        frequency_clk;
    logic        code_clk;
    logic        late_clk;
    logic        malformed_clk;

    // pin registers; the beat taken in this cycle is the one offered while aid_ready was high
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            beat_valid  <= 1'b0;
            ready_taken <= 1'b0;
        end else begin
            beat_valid  <= aid_valid;
            ready_taken <= aid_ready;
        end
    end

    always_ff @(posedge core_clk) begin
        marker <= aid_data[63];
        beat   <= aid_data[59:0];
    end

    assign taken   = beat_valid & ready_taken;
    assign waiting = beat_valid & ~ready_taken;

    // field checks
    assign first_bad = (beat[59:56] > 4'd11) | (beat[42:38] == 5'd0) | (beat[42:38] > 5'd25)
                     | (beat[37:30] == 8'd0) | (beat[29:25] > 5'd24);
    assign code_bad  = beat[35:24] > 12'd4091;

    // framing
    always_comb begin
        expect_next     = expect_beat;
        count_late      = 1'b0;
        count_malformed = 1'b0;
        if (taken) begin
            if (marker) begin
                expect_next     = EXPECT_PHASE;
                count_malformed = (expect_beat != EXPECT_FIRST);
            end else begin
                case (expect_beat)
                    EXPECT_FIRST: begin
                        count_malformed = 1'b1;
                    end
                    EXPECT_PHASE: begin
                        expect_next = EXPECT_FREQ;
                    end
                    EXPECT_FREQ: begin
                        expect_next = EXPECT_CODE;
                    end
                    default: begin
                        expect_next     = EXPECT_FIRST;
                        count_malformed = malformed_first | code_bad;
                        count_late      = ~malformed_first & ~code_bad & claim_late;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            expect_beat     <= EXPECT_FIRST;
            malformed_first <= 1'b0;
        end else begin
            expect_beat <= expect_next;
            if (taken & marker)
                malformed_first <= first_bad;
        end
    end

    // descriptor fields, one gate per beat
    assign first_load     = taken & marker;
    assign phase_load     = taken & ~marker & (expect_beat == EXPECT_PHASE);
    assign frequency_load = taken & ~marker & (expect_beat == EXPECT_FREQ);
    assign code_load      = taken & ~marker & (expect_beat == EXPECT_CODE);

    clock_gate u_first_gate (
        .clk         (core_clk),
        .enable      (first_load),
        .test_enable (test_mode),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        desc_window    <= beat[59:56];
        tag            <= beat[55:48];
        desc_signal    <= beat[47];
        desc_slot      <= beat[46:43];
        desc_epochs    <= beat[42:38];
        desc_intervals <= beat[37:30];
        desc_wipe      <= beat[29:25];
        desc_symbols   <= beat[24:0];
    end

    clock_gate u_phase_gate (
        .clk         (core_clk),
        .enable      (phase_load),
        .test_enable (test_mode),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        desc_phase <= beat[31:0];
        desc_rate  <= beat[47:32];
    end

    clock_gate u_frequency_gate (
        .clk         (core_clk),
        .enable      (frequency_load),
        .test_enable (test_mode),
        .gated_clk   (frequency_clk)
    );

    always_ff @(posedge frequency_clk) begin
        desc_frequency <= beat[47:0];
    end

    clock_gate u_code_gate (
        .clk         (core_clk),
        .enable      (code_load),
        .test_enable (test_mode),
        .gated_clk   (code_clk)
    );

    always_ff @(posedge code_clk) begin
        desc_code_phase <= beat[35:0];
        desc_code_rate  <= beat[57:36];
    end

    // acceptance of the last beat
    assign late_padded       = {4'd0, next_block_late};
    assign busy_padded       = {4'd0, window_busy};
    assign window_next_block = next_block_base + {7'd0, late_padded[desc_window]};
    assign distance          = tag - window_next_block;
    assign window_free       = ~busy_padded[desc_window];
    assign on_time           = (distance == 8'd0);
    assign late              = distance[7];
    assign acceptable        = (expect_beat == EXPECT_CODE) & ~malformed_first & waiting & window_free
                             & (on_time | late) & ~desc_valid;

    // a block event in the check cycle sends the claim back to be judged again, since the ready that it
    // raises lets beat 3 in after the event; from the ready cycle on, the descriptor is lost with its window
    assign confirmed     = acceptable & (late == claim_late) & ~block_event;
    assign unload_padded = {4'd0, unload};
    assign lost          = claim_stage[1] & unload_padded[claim_window];
    assign unloaded      = |(unload & window_loaded);

    // a claim holds the sequencer from changing the window's next block until the descriptor is written
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            claim_stage  <= CLAIM_NONE;
            claim        <= 1'b0;
            claim_window <= 4'd0;
            claim_late   <= 1'b0;
        end else begin
            case (claim_stage)
                CLAIM_NONE: begin
                    if (acceptable & ~aid_ready) begin
                        claim_stage  <= CLAIM_CHECK;
                        claim        <= 1'b1;
                        claim_window <= desc_window;
                        claim_late   <= late;
                    end
                end
                CLAIM_CHECK: begin
                    if (confirmed) begin
                        claim_stage <= CLAIM_READY;
                    end else begin
                        claim_stage <= CLAIM_NONE;
                        claim       <= 1'b0;
                    end
                end
                CLAIM_READY: begin
                    if (lost) begin
                        claim_stage <= CLAIM_NONE;
                        claim       <= 1'b0;
                    end else if (!ready_taken) begin
                        claim_stage <= CLAIM_READY;
                    end else if (taken & ~marker & ~code_bad & ~claim_late) begin
                        claim_stage <= CLAIM_WRITE;
                    end else begin
                        claim_stage <= CLAIM_NONE;
                        claim       <= 1'b0;
                    end
                end
                default: begin
                    if (write_done | lost) begin
                        claim_stage <= CLAIM_NONE;
                        claim       <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ready for at most one cycle at a time
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            aid_ready <= 1'b0;
        end else if (aid_ready | desc_valid) begin
            aid_ready <= 1'b0;
        end else if (claim_stage == CLAIM_CHECK) begin
            aid_ready <= confirmed;
        end else if (claim_stage != CLAIM_NONE) begin
            aid_ready <= 1'b0;
        end else if (expect_next != EXPECT_CODE) begin
            aid_ready <= 1'b1;
        end else if (taken) begin
            aid_ready <= 1'b0;
        end else begin
            aid_ready <= malformed_first & waiting;
        end
    end

    // descriptor write, after the write-back if both fall in one cycle
    assign write_done = desc_valid & ~wb_pending;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            desc_valid <= 1'b0;
        else if (taken & ~marker & (expect_beat == EXPECT_CODE) & ~malformed_first & ~code_bad & ~claim_late
                 & (claim_stage == CLAIM_READY) & ~lost)
            desc_valid <= 1'b1;
        else if (write_done | lost)
            desc_valid <= 1'b0;
    end

    // counters
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            event_aid <= 1'b0;
        else
            event_aid <= count_late | count_malformed | lost | unloaded;
    end

    clock_gate u_late_gate (
        .clk         (core_clk),
        .enable      (count_late & (status_aid_late != 16'hffff)),
        .test_enable (test_mode),
        .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            status_aid_late <= 16'd0;
        else
            status_aid_late <= status_aid_late + 16'd1;
    end

    clock_gate u_malformed_gate (
        .clk         (core_clk),
        .enable      (count_malformed & (status_aid_malformed != 16'hffff)),
        .test_enable (test_mode),
        .gated_clk   (malformed_clk)
    );

    always_ff @(posedge malformed_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            status_aid_malformed <= 16'd0;
        else
            status_aid_malformed <= status_aid_malformed + 16'd1;
    end

endmodule
