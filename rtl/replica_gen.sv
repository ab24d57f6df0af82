module replica_gen #(
    parameter int TAPS = 32
) (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        test_mode,

    // sequencer
    input  logic        seq_issue,
    input  logic        seq_pass_load,
    input  logic        seq_pass_active,
    output logic        epoch_end,

    // preload and write-back
    input  logic        preload_valid,
    input  logic        preload_primed,
    input  logic [35:0] preload_code_phase,
    input  logic [21:0] preload_code_rate,
    input  logic [3:0]  preload_slot,
    input  logic [8:0]  preload_span,
    input  logic [63:0] preload_staging,
    output logic [35:0] final_code_phase,
    output logic [21:0] final_code_rate,
    output logic [3:0]  final_slot,
    output logic [8:0]  final_span,
    output logic [63:0] final_staging,
    output logic        final_primed,

    // priming result
    output logic        prime_valid,
    output logic [3:0]  prime_slot,
    output logic [11:0] prime_chip,
    output logic [8:0]  prime_span,
    output logic [63:0] prime_staging,

    // correlator
    output logic [31:0] corr_replica,

    // code memories
    output logic        code0_enable,
    output logic        code0_write,
    output logic [8:0]  code0_address,
    output logic [63:0] code0_write_data,
    output logic [63:0] code0_write_mask,
    input  logic [63:0] code0_read_data,
    output logic        code1_enable,
    output logic        code1_write,
    output logic [8:0]  code1_address,
    output logic [63:0] code1_write_data,
    output logic [63:0] code1_write_mask,
    input  logic [63:0] code1_read_data,

    // host access
    input  logic        host_request,
    input  logic        host_write,
    input  logic [9:0]  host_row,
    input  logic        host_upper,
    input  logic [31:0] host_write_data,
    output logic        host_done,
    output logic [31:0] host_read_data
);

    localparam logic [13:0] EPOCH_QUARTER = 14'(TAPS / 2 - 1);

    localparam logic [2:0] READ_NONE    = 3'd0;
    localparam logic [2:0] READ_FETCH   = 3'd1;
    localparam logic [2:0] READ_PRIME_A = 3'd2;
    localparam logic [2:0] READ_PRIME_B = 3'd3;
    localparam logic [2:0] READ_PRIME_C = 3'd4;
    localparam logic [2:0] READ_HOST    = 3'd5;

    localparam logic [2:0] PRIME_IDLE   = 3'd0;
    localparam logic [2:0] PRIME_A      = 3'd1;
    localparam logic [2:0] PRIME_B      = 3'd2;
    localparam logic [2:0] PRIME_C      = 3'd3;
    localparam logic [2:0] PRIME_WAIT   = 3'd4;

    logic [5:0]  code_row;
    logic [1:0]  code_quarter;
    logic [35:0] code_next;
    logic [21:0] code_rate;
    logic [3:0]  slot;
    logic        chip_cross;
    logic [8:0]  span;
    logic [63:0] staging;
    logic        staging_valid;
    logic        fetch_pending;

    logic [35:0] step_phase;
    logic [21:0] step_rate;
    logic [22:0] step_low;
    logic [2:0]  step_high;
    logic [11:0] step_chip;
    logic [35:0] step_next;
    logic        step_epoch;

    logic        feed;
    logic        exhaust;

    logic [2:0]  read_kind;
    logic        read_ram;
    logic [2:0]  issued_kind;
    logic        issued_ram;
    logic [2:0]  landed_kind;
    logic        landed_ram;
    logic [63:0] landed_data;

    logic        fetch_request;
    logic        grant_fetch;
    logic        grant_prime;
    logic        grant_host;
    logic        access;
    logic        access_ram;
    logic [8:0]  access_address;
    logic        access_write;
    logic [5:0]  fetch_row;

    logic [2:0]  prime_state;
    logic [5:0]  row_a;
    logic [5:0]  row_b;
    logic [5:0]  row_c;
    logic [5:0]  prime_row;
    logic [7:0]  tail_a;
    logic [71:0] prime_line;
    logic [8:0]  prime_window;

    logic        host_busy;
    logic        host_upper_held;

    logic        pass_clk;
    logic        staging_clk;
    logic        prime_load;
    logic        prime_clk;
    logic        host_clk;

    // code phase step, shared by the pass load and the running update
    assign step_phase = seq_pass_load ? preload_code_phase : code_next;
    assign step_rate  = seq_pass_load ? preload_code_rate : code_rate;
    assign step_low   = {1'b0, step_phase[21:0]} + {1'b0, step_rate};
    assign step_high  = {1'b0, step_phase[23:22]} + {2'b00, step_low[22]};
    assign step_chip  = step_high[2] ? ((step_phase[35:24] == 12'd4091) ? 12'd0 : step_phase[35:24] + 12'd1)
                                     : step_phase[35:24];
    assign step_next  = {step_chip, step_high[1:0], step_low[21:0]};

    // centre tap quarter index wraps after the sample at step_phase
    assign step_epoch = (step_phase[35:22] == EPOCH_QUARTER) & step_low[22];

    // next chip into the span, and the end of the staging row
    assign feed    = staging[code_next[29:24]];
    assign exhaust = (code_next[29:24] == 6'd63) | (code_next[35:24] == 12'd4091);

    // active replica state
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            chip_cross    <= 1'b0;
            epoch_end     <= 1'b0;
            staging_valid <= 1'b0;
            fetch_pending <= 1'b0;
        end else if (seq_pass_load) begin
            chip_cross    <= step_high[2];
            epoch_end     <= step_epoch;
            staging_valid <= 1'b1;
            fetch_pending <= 1'b0;
        end else begin
            if (seq_issue) begin
                chip_cross <= step_high[2];
                epoch_end  <= step_epoch;
            end
            if (seq_issue & chip_cross & exhaust)
                staging_valid <= 1'b0;
            else if (landed_kind == READ_FETCH)
                staging_valid <= 1'b1;
            if (grant_fetch)
                fetch_pending <= 1'b1;
            else if (landed_kind == READ_FETCH)
                fetch_pending <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (seq_pass_load) begin
            code_row     <= preload_code_phase[35:30];
            code_quarter <= preload_code_phase[23:22];
            code_next  <= step_next;
            span       <= preload_span;
        end else if (seq_issue) begin
            code_row     <= code_next[35:30];
            code_quarter <= code_next[23:22];
            code_next  <= step_next;
            if (chip_cross)
                span <= {span[7:0], feed};
        end
    end

    // rate and slot are fixed for a pass
    clock_gate u_pass_gate (
        .clk         (core_clk),
        .enable      (seq_pass_load),
        .test_enable (test_mode),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        code_rate <= preload_code_rate;
        slot      <= preload_slot;
    end

    clock_gate u_staging_gate (
        .clk         (core_clk),
        .enable      (seq_pass_load | (landed_kind == READ_FETCH)),
        .test_enable (test_mode),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (seq_pass_load)
            staging <= preload_staging;
        else
            staging <= landed_data;
    end

    // state after the sample at the head, for the write-back
    assign final_code_phase = code_next;
    assign final_code_rate  = code_rate;
    assign final_slot       = slot;
    assign final_span       = chip_cross ? {span[7:0], feed} : span;
    assign final_staging    = staging;
    assign final_primed     = staging_valid & ~(chip_cross & exhaust);

    // tap k lies k quarter chips behind the leading tap
    for (genvar k = 0; k < 32; k++) begin : g_tap
        if (k < TAPS) begin : g_used
            logic [3:0] chip_of_quarter [4];
            logic [3:0] negative;
            for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
                assign chip_of_quarter[quarter] = (k > quarter) ? 4'((k - quarter + 3) / 4) : 4'd0;
                assign negative[quarter]        = ((quarter - k) & 3) >= 2;
            end
            always_ff @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    corr_replica[k] <= 1'b0;
                else if (seq_issue)
                    corr_replica[k] <= span[chip_of_quarter[code_quarter]] ^ negative[code_quarter];
            end
        end else begin : g_unused
            assign corr_replica[k] = 1'b0;
        end
    end

    // code memory arbitration: replica fetch, then priming, then host
    assign fetch_request = seq_pass_active & ~staging_valid & ~fetch_pending;
    assign fetch_row     = code_row + 6'd1;
    assign grant_fetch   = fetch_request;
    assign grant_prime   = ~grant_fetch & ((prime_state == PRIME_A) | (prime_state == PRIME_B) | (prime_state == PRIME_C));
    assign grant_host    = ~grant_fetch & ~grant_prime & host_request & ~host_busy;

    always_comb begin
        case (prime_state)
            PRIME_A: prime_row = row_a;
            PRIME_B: prime_row = row_b;
            default: prime_row = row_c;
        endcase
    end

    always_comb begin
        access_ram     = host_row[9];
        access_address = host_row[8:0];
        read_kind      = (host_write | ~grant_host) ? READ_NONE : READ_HOST;
        if (grant_fetch) begin
            access_ram     = slot[3];
            access_address = {slot[2:0], fetch_row};
            read_kind      = READ_FETCH;
        end else if (grant_prime) begin
            access_ram     = prime_slot[3];
            access_address = {prime_slot[2:0], prime_row};
            case (prime_state)
                PRIME_A: read_kind = READ_PRIME_A;
                PRIME_B: read_kind = READ_PRIME_B;
                default: read_kind = READ_PRIME_C;
            endcase
        end
    end

    assign access       = grant_fetch | grant_prime | grant_host;
    assign access_write = grant_host & host_write;
    assign read_ram     = access_ram;

    assign code0_enable     = access & ~access_ram;
    assign code0_write      = access_write;
    assign code0_address    = access_address;
    assign code0_write_data = {host_write_data, host_write_data};
    assign code0_write_mask = host_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    assign code1_enable     = access & access_ram;
    assign code1_write      = access_write;
    assign code1_address    = access_address;
    assign code1_write_data = {host_write_data, host_write_data};
    assign code1_write_mask = code0_write_mask;

    // read data comes back two cycles after the access; a fetch of a finished pass is dropped
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            issued_kind <= READ_NONE;
            issued_ram  <= 1'b0;
            landed_kind <= READ_NONE;
            landed_ram  <= 1'b0;
        end else begin
            issued_kind <= (seq_pass_load & (read_kind == READ_FETCH)) ? READ_NONE : read_kind;
            issued_ram  <= read_ram;
            landed_kind <= (seq_pass_load & (issued_kind == READ_FETCH)) ? READ_NONE : issued_kind;
            landed_ram  <= issued_ram;
        end
    end

    assign landed_data = landed_ram ? code1_read_data : code0_read_data;

    // priming rows: the chip 8 behind the leading chip, the leading chip, the next chip to feed
    assign row_a       = (prime_chip < 12'd8) ? 6'd63 : 6'((prime_chip - 12'd8) >> 6);
    assign row_b       = prime_chip[11:6];
    assign row_c       = (prime_chip == 12'd4091) ? 6'd0 : (prime_chip[5:0] == 6'd63) ? row_b + 6'd1 : row_b;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            prime_state <= PRIME_IDLE;
        end else begin
            case (prime_state)
                PRIME_IDLE: begin
                    if (preload_valid & ~preload_primed)
                        prime_state <= PRIME_A;
                end
                PRIME_A: begin
                    if (grant_prime)
                        prime_state <= PRIME_B;
                end
                PRIME_B: begin
                    if (grant_prime)
                        prime_state <= PRIME_C;
                end
                PRIME_C: begin
                    if (grant_prime)
                        prime_state <= PRIME_WAIT;
                end
                default: begin
                    if (landed_kind == READ_PRIME_C)
                        prime_state <= PRIME_IDLE;
                end
            endcase
        end
    end

    assign prime_load = (prime_state == PRIME_IDLE) & preload_valid & ~preload_primed;

    clock_gate u_prime_gate (
        .clk         (core_clk),
        .enable      (prime_load),
        .test_enable (test_mode),
        .gated_clk   (prime_clk)
    );

    always_ff @(posedge prime_clk) begin
        prime_slot <= preload_slot;
        prime_chip <= preload_code_phase[35:24];
    end

    // row 63 holds 60 chips, so its last eight sit in bits 59:52
    assign prime_line   = {landed_data, tail_a};
    assign prime_window = 9'(prime_line >> prime_chip[5:0]);

    always_ff @(posedge core_clk) begin
        if (landed_kind == READ_PRIME_A)
            tail_a <= (row_a == 6'd63) ? landed_data[59:52] : landed_data[63:56];
        if (landed_kind == READ_PRIME_B) begin
            for (int i = 0; i < 9; i++)
                prime_span[i] <= prime_window[8 - i];
        end
    end

    assign prime_valid   = (landed_kind == READ_PRIME_C);
    assign prime_staging = landed_data;

    // host access in a cycle that neither the replica nor priming needs
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            host_busy       <= 1'b0;
            host_done       <= 1'b0;
            host_upper_held <= 1'b0;
        end else begin
            host_done <= (grant_host & host_write) | (landed_kind == READ_HOST);
            if (grant_host) begin
                host_busy       <= 1'b1;
                host_upper_held <= host_upper;
            end else if (host_done) begin
                host_busy <= 1'b0;
            end
        end
    end

    clock_gate u_host_gate (
        .clk         (core_clk),
        .enable      (landed_kind == READ_HOST),
        .test_enable (test_mode),
        .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
        host_read_data <= host_upper_held ? landed_data[63:32] : landed_data[31:0];
    end

endmodule
