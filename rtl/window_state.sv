module window_state (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        test_mode,

    // descriptor write
    input  logic        desc_valid,
    input  logic [3:0]  desc_window,
    input  logic [31:0] desc_phase,
    input  logic [47:0] desc_frequency,
    input  logic [15:0] desc_rate,
    input  logic [35:0] desc_code_phase,
    input  logic [21:0] desc_code_rate,
    input  logic [3:0]  desc_slot,
    input  logic        desc_signal,
    input  logic [4:0]  desc_epochs,
    input  logic [7:0]  desc_intervals,
    input  logic [4:0]  desc_wipe,
    input  logic [24:0] desc_symbols,

    // sequencer
    input  logic        preload_request,
    input  logic [3:0]  preload_request_window,
    input  logic        preload_drop,
    input  logic [11:0] unload,
    input  logic        seq_pass_load,
    input  logic        pass_end,
    input  logic [3:0]  pass_window,
    output logic        preload_valid,
    output logic [3:0]  preload_window,
    output logic        wb_pending,
    output logic [11:0] window_loaded,

    // state of the window at the head after its last sample
    input  logic [31:0] final_phase,
    input  logic [47:0] final_frequency,
    input  logic [15:0] final_rate,
    input  logic [35:0] final_code_phase,
    input  logic [21:0] final_code_rate,
    input  logic [3:0]  final_slot,
    input  logic        final_signal,
    input  logic [4:0]  final_epochs,
    input  logic [7:0]  final_intervals,
    input  logic [24:0] final_symbols,
    input  logic [4:0]  final_wipe,
    input  logic [4:0]  final_epoch,
    input  logic [7:0]  final_interval,
    input  logic [7:0]  final_dwell,
    input  logic        final_dump_parity,
    input  logic        final_dump_first,
    input  logic        final_dump_discard,
    input  logic [8:0]  final_span,
    input  logic [63:0] final_staging,
    input  logic        final_primed,

    // priming result
    input  logic        prime_valid,
    input  logic [3:0]  prime_slot,
    input  logic [11:0] prime_chip,
    input  logic [8:0]  prime_span,
    input  logic [63:0] prime_staging,

    // preload register
    output logic [31:0] preload_phase,
    output logic [47:0] preload_frequency,
    output logic [15:0] preload_rate,
    output logic [35:0] preload_code_phase,
    output logic [21:0] preload_code_rate,
    output logic [3:0]  preload_slot,
    output logic        preload_signal,
    output logic [4:0]  preload_epochs,
    output logic [7:0]  preload_intervals,
    output logic [24:0] preload_symbols,
    output logic [4:0]  preload_wipe,
    output logic [4:0]  preload_epoch,
    output logic [7:0]  preload_interval,
    output logic [7:0]  preload_dwell,
    output logic        preload_dump_parity,
    output logic        preload_dump_first,
    output logic        preload_dump_discard,
    output logic [8:0]  preload_span,
    output logic [63:0] preload_staging,
    output logic        preload_primed,

    output logic [11:0] status_loaded
);

    localparam int WIDTH = 300;

    logic [WIDTH-1:0] preload;
    logic [WIDTH-1:0] desc_record;
    logic [WIDTH-1:0] final_record;
    logic [WIDTH-1:0] write_record;
    logic [WIDTH-1:0] records [12];
    logic [WIDTH-1:0] stored_record;
    logic [WIDTH-1:0] request_record;
    logic [3:0]       wb_window;
    logic             desc_fire;
    logic             desc_to_preload;
    logic             desc_to_request;
    logic             prime_apply;
    logic             preload_clk;

    assign {preload_phase, preload_frequency, preload_rate, preload_code_phase, preload_code_rate, preload_slot,
            preload_signal, preload_epochs, preload_intervals, preload_symbols, preload_wipe, preload_epoch,
            preload_interval, preload_dwell, preload_dump_parity, preload_dump_first, preload_dump_discard,
            preload_span, preload_staging, preload_primed} = preload;

    // a new descriptor restarts the counters and leaves the replica unprimed
    assign desc_record = {desc_phase, desc_frequency, desc_rate, desc_code_phase, desc_code_rate, desc_slot,
                          desc_signal, desc_epochs, desc_intervals, desc_symbols, desc_wipe, 5'd0,
                          8'd0, 8'd0, 1'b0, 1'b1, 1'b1,
                          preload_span, preload_staging, 1'b0};

    assign final_record = {final_phase, final_frequency, final_rate, final_code_phase, final_code_rate, final_slot,
                           final_signal, final_epochs, final_intervals, final_symbols, final_wipe, final_epoch,
                           final_interval, final_dwell, final_dump_parity, final_dump_first, final_dump_discard,
                           final_span, final_staging, final_primed};

    // the write-back goes first; it comes at most once a pass
    assign desc_fire    = desc_valid & ~wb_pending;
    assign write_record = wb_pending ? preload : desc_record;

    // window records
    for (genvar w = 0; w < 12; w++) begin : g_window
        logic             write_enable;
        logic             desc_write;
        logic             gated_clk;
        logic [WIDTH-1:0] record;
        logic             loaded;

        assign desc_write   = desc_fire & (desc_window == 4'(w));
        assign write_enable = (wb_pending & (wb_window == 4'(w))) | desc_write;

        clock_gate u_clock_gate (
            .clk         (core_clk),
            .enable      (write_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk)
            record <= write_record;

        // only a descriptor loads a window, and a lost block wins over a descriptor in the same cycle
        always_ff @(posedge core_clk or negedge core_reset_n) begin
            if (!core_reset_n)
                loaded <= 1'b0;
            else if (unload[w])
                loaded <= 1'b0;
            else if (desc_write)
                loaded <= 1'b1;
        end

        assign records[w]       = record;
        assign window_loaded[w] = loaded;
    end

    // read port, an and-or of the twelve records
    always_comb begin
        stored_record = '0;
        for (int w = 0; w < 12; w++)
            stored_record = stored_record | (records[w] & {WIDTH{preload_request_window == 4'(w)}});
    end

    assign status_loaded = window_loaded;

    // preload sources
    assign desc_to_request = desc_fire & (desc_window == preload_request_window);
    assign request_record  = desc_to_request ? desc_record : stored_record;
    assign desc_to_preload = preload_valid & desc_fire & (desc_window == preload_window);
    assign prime_apply     = preload_valid & ~preload_primed & prime_valid
                           & (prime_slot == preload_slot) & (prime_chip == preload_code_phase[35:24]);

    // the finished window's state waits one cycle in the preload register for its write-back, and priming
    // loads only bits 73:0 and is rare, so it shares the gate and the other bits hold
    clock_gate u_preload_gate (
        .clk         (core_clk),
        .enable      (pass_end | preload_request | desc_to_preload | prime_apply),
        .test_enable (test_mode),
        .gated_clk   (preload_clk)
    );

    always_ff @(posedge preload_clk) begin
        if (pass_end)
            preload <= final_record;
        else if (preload_request)
            preload <= request_record;
        else if (desc_to_preload)
            preload <= desc_record;
        else
            preload[73:0] <= {prime_span, prime_staging, 1'b1};
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            preload_valid  <= 1'b0;
            preload_window <= 4'd0;
            wb_pending     <= 1'b0;
            wb_window      <= 4'd0;
        end else begin
            wb_pending <= pass_end;
            if (pass_end)
                wb_window <= pass_window;
            if (pass_end | seq_pass_load | preload_drop) begin
                preload_valid <= 1'b0;
            end else if (preload_request) begin
                preload_valid  <= 1'b1;
                preload_window <= preload_request_window;
            end
        end
    end

endmodule
