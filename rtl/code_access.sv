module code_access (
    input  logic        fabric_clk,
    input  logic        core_link_reset_n,
    input  logic        test_mode,

    input  logic        access_start,
    input  logic        access_write,
    input  logic [11:0] access_address,
    input  logic [31:0] access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,
    output logic        link_ready,

    input  logic        ctrl_enable,
    input  logic [4:0]  start_power_shift,
    input  logic [7:0]  start_bin_step,
    input  logic [11:0] win_enable,

    output logic        irq_overrun,
    output logic        irq_aid,
    output logic        irq_report,

    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        fabric_link_reset_n,

    output logic        host_request,
    output logic        host_write,
    output logic [9:0]  host_row,
    output logic        host_upper,
    output logic [31:0] host_write_data,
    input  logic        host_done,
    input  logic [31:0] host_read_data,

    input  logic [7:0]  status_last_block,
    input  logic        status_block_seen,
    input  logic        status_sample_reset,
    input  logic        status_in_block,
    input  logic [15:0] status_overruns,
    input  logic [15:0] status_aid_late,
    input  logic [15:0] status_aid_malformed,
    input  logic [15:0] status_rpt_dropped,
    input  logic [11:0] status_loaded,
    input  logic [31:0] status_busy_cycles,

    input  logic        event_overrun,
    input  logic        event_aid,
    input  logic        event_report_drop,

    output logic        cfg_enable,
    output logic [11:0] cfg_window_enable,
    output logic [4:0]  cfg_power_shift,
    output logic [7:0]  cfg_bin_step
);

    localparam logic [1:0] IDLE   = 2'd0;
    localparam logic [1:0] DECODE = 2'd1;
    localparam logic [1:0] HOST   = 2'd2;

    // fabric half
    logic        request_toggle;
    logic        waiting;
    logic        ack_synced;
    logic        acknowledged;
    logic [2:0]  event_synced;
    logic [2:0]  event_seen;

    // core half
    logic        request_synced;
    logic        request_seen;
    logic        ack_toggle;
    logic        serving;
    logic [1:0]  state;
    logic        service_start;
    logic        service_end;
    logic        capture_write;
    logic [11:0] capture_address;
    logic [31:0] response;
    logic [2:0]  event_in;
    logic [2:0]  event_pending;
    logic [2:0]  event_toggle;
    logic [2:0]  event_hold [3];

    logic        answer_clk;
    logic        capture_clk;
    logic        status_read;
    logic        host_read;
    logic        response_clk;

    // request toggle, address and data held by ahb_regs until the acknowledge
    always_ff @(posedge fabric_clk or negedge core_link_reset_n) begin
        if (!core_link_reset_n) begin
            link_ready     <= 1'b0;
            request_toggle <= 1'b0;
            waiting        <= 1'b0;
            access_done    <= 1'b0;
        end else begin
            link_ready  <= 1'b1;
            access_done <= 1'b0;
            if (access_start && !waiting) begin
                request_toggle <= !request_toggle;
                waiting        <= 1'b1;
            end else if (acknowledged) begin
                waiting     <= 1'b0;
                access_done <= 1'b1;
            end
        end
    end

    sync_bit u_ack_sync (
        .clk   (fabric_clk),
        .rst_n (core_link_reset_n),
        .d     (ack_toggle),
        .q     (ack_synced)
    );

    assign acknowledged = waiting && ack_synced == request_toggle;

    // the response stays unchanged from the acknowledge until the next request
    clock_gate u_answer_gate (
        .clk         (fabric_clk),
        .enable      (acknowledged),
        .test_enable (test_mode),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        access_read_data <= response;
    end

    // core side of the handshake
    sync_bit u_request_sync (
        .clk   (core_clk),
        .rst_n (fabric_link_reset_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    // A fabric reset clears request_toggle at once and this half two edges later, so the request passes
    // one more flop than the reset and its clear never starts a service.
    always_ff @(posedge core_clk or negedge fabric_link_reset_n) begin
        if (!fabric_link_reset_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_synced;
    end

    assign service_start = state == IDLE && request_seen != ack_toggle;
    assign service_end   = (state == DECODE && !capture_address[11]) || (state == HOST && host_done);

    // A fabric reset clears serving but not the service itself, so an access that reached the core
    // completes there and its acknowledge is dropped.
    always_ff @(posedge core_clk or negedge fabric_link_reset_n) begin
        if (!fabric_link_reset_n) begin
            ack_toggle <= 1'b0;
            serving    <= 1'b0;
        end else if (service_start) begin
            serving <= 1'b1;
        end else if (service_end) begin
            serving <= 1'b0;
            if (serving)
                ack_toggle <= !ack_toggle;
        end
    end

    // request capture
    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (service_start),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            capture_write   <= 1'b0;
            capture_address <= '0;
        end else begin
            capture_write   <= access_write;
            capture_address <= access_address;
        end
    end

    always_ff @(posedge capture_clk) begin
        host_write_data <= access_write_data;
    end

    assign host_write = capture_write;
    assign host_row   = capture_address[10:1];
    assign host_upper = capture_address[0];

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state        <= IDLE;
            host_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (service_start)
                        state <= DECODE;
                end
                DECODE: begin
                    if (capture_address[11]) begin
                        state        <= HOST;
                        host_request <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end
                HOST: begin
                    if (host_done) begin
                        state        <= IDLE;
                        host_request <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // core registers
    assign status_read = state == DECODE && !capture_address[11];
    assign host_read   = state == HOST && host_done && !capture_write;

    clock_gate u_response_gate (
        .clk         (core_clk),
        .enable      (status_read || host_read),
        .test_enable (test_mode),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (status_read) begin
            case (capture_address[2:0])
                3'd0:    response <= {21'd0, status_in_block, status_sample_reset, status_block_seen, status_last_block};
                3'd1:    response <= {16'd0, status_overruns};
                3'd2:    response <= {16'd0, status_aid_late};
                3'd3:    response <= {16'd0, status_aid_malformed};
                3'd4:    response <= {16'd0, status_rpt_dropped};
                3'd5:    response <= {20'd0, status_loaded};
                3'd6:    response <= status_busy_cycles;
                default: response <= '0;
            endcase
        end else begin
            response <= host_read_data;
        end
    end

    // configuration into the core
    sync_bit u_enable_sync (
        .clk   (core_clk),
        .rst_n (fabric_link_reset_n),
        .d     (ctrl_enable),
        .q     (cfg_enable)
    );

    for (genvar w = 0; w < 12; w++) begin : g_window
        sync_bit u_window_sync (
            .clk   (core_clk),
            .rst_n (fabric_link_reset_n),
            .d     (win_enable[w]),
            .q     (cfg_window_enable[w])
        );
    end

    // POWER_SHIFT and BIN_STEP, copied when the synchronised ENABLE rises. The slave changes its copies
    // only with a write that sets ENABLE, and the next such write comes two fabric cycles after the one
    // that made this rise, later than the copy, so they need no synchroniser.
    logic        enable_seen;
    logic        enable_rise;
    logic [4:0]  taken_power_shift;
    logic [7:0]  taken_bin_step;

    assign enable_rise = cfg_enable && !enable_seen;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            enable_seen       <= 1'b0;
            taken_power_shift <= '0;
            taken_bin_step    <= '0;
        end else begin
            enable_seen <= cfg_enable;
            if (enable_rise) begin
                taken_power_shift <= start_power_shift;
                taken_bin_step    <= start_bin_step;
            end
        end
    end

    assign cfg_power_shift = enable_rise ? start_power_shift : taken_power_shift;
    assign cfg_bin_step    = enable_rise ? start_bin_step : taken_bin_step;

    // Events toggle at most once every eight core cycles, so that each toggle is held for more than two
    // fabric cycles. Events meanwhile are merged, which the sticky interrupt bits allow.
    assign event_in = {event_report_drop, event_aid, event_overrun};

    always_ff @(posedge core_clk or negedge fabric_link_reset_n) begin
        if (!fabric_link_reset_n) begin
            event_pending <= '0;
            event_toggle  <= '0;
            for (int e = 0; e < 3; e++)
                event_hold[e] <= '0;
        end else begin
            for (int e = 0; e < 3; e++) begin
                if ((event_pending[e] || event_in[e]) && event_hold[e] == '0) begin
                    event_toggle[e]  <= !event_toggle[e];
                    event_pending[e] <= 1'b0;
                    event_hold[e]    <= 3'd7;
                end else begin
                    event_pending[e] <= event_pending[e] || event_in[e];
                    if (event_hold[e] != '0)
                        event_hold[e] <= event_hold[e] - 3'd1;
                end
            end
        end
    end

    for (genvar e = 0; e < 3; e++) begin : g_event
        sync_bit u_event_sync (
            .clk   (fabric_clk),
            .rst_n (core_link_reset_n),
            .d     (event_toggle[e]),
            .q     (event_synced[e])
        );
    end

    always_ff @(posedge fabric_clk or negedge core_link_reset_n) begin
        if (!core_link_reset_n) begin
            event_seen  <= '0;
            irq_overrun <= 1'b0;
            irq_aid     <= 1'b0;
            irq_report  <= 1'b0;
        end else begin
            event_seen  <= event_synced;
            irq_overrun <= event_synced[0] != event_seen[0];
            irq_aid     <= event_synced[1] != event_seen[1];
            irq_report  <= event_synced[2] != event_seen[2];
        end
    end

endmodule
