module reacq #(
    parameter int TAPS = 24
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        sample_clk,
    input  logic        sample_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic [1:0]  fe_sample_i,
    input  logic [1:0]  fe_sample_q,
    input  logic        fe_sample_valid,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    input  logic [63:0] aid_data,
    input  logic        aid_valid,
    output logic        aid_ready,

    output logic [63:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);


    // resets
    logic core_reset_n;
    logic sample_link_reset_n;
    logic fabric_link_reset_n;
    logic sample_reset_n;
    logic core_link_reset_n;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_reset_n)
    );

    reset_link u_sample_link_reset (
        .clk        (core_clk),
        .own_rst_n  (core_rst_n),
        .far_rst_n  (sample_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sample_link_reset_n)
    );

    reset_link u_fabric_link_reset (
        .clk        (core_clk),
        .own_rst_n  (core_rst_n),
        .far_rst_n  (fabric_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (fabric_link_reset_n)
    );

    reset_sync u_sample_reset (
        .clk        (sample_clk),
        .rst_n      (sample_rst_n & core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sample_reset_n)
    );

    reset_link u_core_link_reset (
        .clk        (fabric_clk),
        .own_rst_n  (fabric_rst_n),
        .far_rst_n  (core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_link_reset_n)
    );

    // sample memory
    logic        sample_write_enable;
    logic [8:0]  sample_write_address;
    logic [15:0] sample_write_data;
    logic [1:0]  sample_block_gray;
    logic        sample_read_enable;
    logic [8:0]  sample_read_address;
    logic [15:0] sample_read_data;

    sample_writer u_sample_writer (
        .sample_clk           (sample_clk),
        .sample_reset_n       (sample_reset_n),
        .test_mode            (test_mode),
        .fe_sample_i          (fe_sample_i),
        .fe_sample_q          (fe_sample_q),
        .fe_sample_valid      (fe_sample_valid),
        .sample_write_enable  (sample_write_enable),
        .sample_write_address (sample_write_address),
        .sample_write_data    (sample_write_data),
        .sample_block_gray    (sample_block_gray)
    );

    sram_dual_512x16 u_sample_ram (
        .write_clk     (sample_clk),
        .write_enable  (sample_write_enable),
        .write_address (sample_write_address),
        .write_data    (sample_write_data),
        .read_clk      (core_clk),
        .read_rst_n    (core_reset_n),
        .test_mode     (test_mode),
        .read_enable   (sample_read_enable),
        .read_address  (sample_read_address),
        .read_data     (sample_read_data)
    );

    // configuration and status
    logic        cfg_enable;
    logic [11:0] cfg_window_enable;
    logic [4:0]  cfg_power_shift;
    logic [7:0]  cfg_bin_step;
    logic [7:0]  status_last_block;
    logic        status_block_seen;
    logic        status_sample_reset;
    logic        status_in_block;
    logic [15:0] status_overruns;
    logic [15:0] status_aid_late;
    logic [15:0] status_aid_malformed;
    logic [15:0] status_rpt_dropped;
    logic [11:0] status_loaded;
    logic [31:0] status_busy_cycles;
    logic        event_overrun;
    logic        event_aid;
    logic        event_report_drop;

    // window state and preload
    logic        desc_valid;
    logic [3:0]  desc_window;
    logic [31:0] desc_phase;
    logic [47:0] desc_frequency;
    logic [15:0] desc_rate;
    logic [35:0] desc_code_phase;
    logic [21:0] desc_code_rate;
    logic [3:0]  desc_slot;
    logic        desc_signal;
    logic [4:0]  desc_epochs;
    logic [7:0]  desc_intervals;
    logic [4:0]  desc_wipe;
    logic [24:0] desc_symbols;
    logic        preload_request;
    logic [3:0]  preload_request_window;
    logic        preload_drop;
    logic        preload_valid;
    logic [3:0]  preload_window;
    logic        preload_primed;
    logic        wb_pending;
    logic [11:0] window_loaded;
    logic [31:0] preload_phase;
    logic [47:0] preload_frequency;
    logic [15:0] preload_rate;
    logic [35:0] preload_code_phase;
    logic [21:0] preload_code_rate;
    logic [3:0]  preload_slot;
    logic        preload_signal;
    logic [4:0]  preload_epochs;
    logic [7:0]  preload_intervals;
    logic [24:0] preload_symbols;
    logic [4:0]  preload_wipe;
    logic [4:0]  preload_epoch;
    logic [7:0]  preload_interval;
    logic [7:0]  preload_dwell;
    logic        preload_dump_parity;
    logic        preload_dump_first;
    logic        preload_dump_discard;
    logic [8:0]  preload_span;
    logic [63:0] preload_staging;
    logic        pass_end;
    logic [3:0]  pass_window;
    logic [31:0] final_phase;
    logic [47:0] final_frequency;
    logic [15:0] final_rate;
    logic [35:0] final_code_phase;
    logic [21:0] final_code_rate;
    logic [3:0]  final_slot;
    logic        final_signal;
    logic [4:0]  final_epochs;
    logic [7:0]  final_intervals;
    logic [24:0] final_symbols;
    logic [4:0]  final_wipe;
    logic [4:0]  final_epoch;
    logic [7:0]  final_interval;
    logic [7:0]  final_dwell;
    logic        final_dump_parity;
    logic        final_dump_first;
    logic        final_dump_discard;
    logic [8:0]  final_span;
    logic [63:0] final_staging;
    logic        final_primed;
    logic        prime_valid;
    logic [3:0]  prime_slot;
    logic [11:0] prime_chip;
    logic [8:0]  prime_span;
    logic [63:0] prime_staging;

    // sequencer controls
    logic        seq_issue;
    logic        seq_pass_load;
    logic        seq_pass_active;
    logic [3:0]  head_sample;
    logic        epoch_end;
    logic        claim;
    logic [3:0]  claim_window;
    logic [7:0]  next_block_base;
    logic [11:0] next_block_late;
    logic [11:0] window_busy;
    logic        block_event;
    logic [11:0] unload;

    // correlator input and dump tags
    logic              corr_valid;
    logic signed [4:0] corr_wi;
    logic signed [4:0] corr_wq;
    logic [31:0]       corr_replica;
    logic              corr_dump;
    logic [3:0]        dump_window;
    logic              dump_parity;
    logic              dump_first;
    logic              dump_discard;
    logic              dump_close;
    logic [4:0]        close_epoch;
    logic              close_last;
    logic              close_first;
    logic              close_done;
    logic              close_sign;
    logic [7:0]        close_block;
    logic [7:0]        close_dwell;
    logic [4:0]        close_power_shift;
    logic [7:0]        close_bin_step;
    logic              dump_done;

    sequencer u_sequencer (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .sample_link_reset_n    (sample_link_reset_n),
        .test_mode              (test_mode),
        .sample_block_gray      (sample_block_gray),
        .sample_read_enable     (sample_read_enable),
        .sample_read_address    (sample_read_address),
        .sample_read_data       (sample_read_data),
        .cfg_enable             (cfg_enable),
        .cfg_window_enable      (cfg_window_enable),
        .cfg_power_shift        (cfg_power_shift),
        .cfg_bin_step           (cfg_bin_step),
        .window_loaded          (window_loaded),
        .preload_valid          (preload_valid),
        .preload_window         (preload_window),
        .preload_primed         (preload_primed),
        .wb_pending             (wb_pending),
        .preload_signal         (preload_signal),
        .preload_epochs         (preload_epochs),
        .preload_intervals      (preload_intervals),
        .preload_symbols        (preload_symbols),
        .preload_wipe           (preload_wipe),
        .preload_epoch          (preload_epoch),
        .preload_interval       (preload_interval),
        .preload_dwell          (preload_dwell),
        .preload_dump_parity    (preload_dump_parity),
        .preload_dump_first     (preload_dump_first),
        .preload_dump_discard   (preload_dump_discard),
        .preload_request        (preload_request),
        .preload_request_window (preload_request_window),
        .preload_drop           (preload_drop),
        .pass_end               (pass_end),
        .pass_window            (pass_window),
        .final_signal           (final_signal),
        .final_epochs           (final_epochs),
        .final_intervals        (final_intervals),
        .final_symbols          (final_symbols),
        .final_wipe             (final_wipe),
        .final_epoch            (final_epoch),
        .final_interval         (final_interval),
        .final_dwell            (final_dwell),
        .final_dump_parity      (final_dump_parity),
        .final_dump_first       (final_dump_first),
        .final_dump_discard     (final_dump_discard),
        .seq_issue              (seq_issue),
        .seq_pass_load          (seq_pass_load),
        .seq_pass_active        (seq_pass_active),
        .head_sample            (head_sample),
        .epoch_end              (epoch_end),
        .claim                  (claim),
        .claim_window           (claim_window),
        .next_block_base        (next_block_base),
        .next_block_late        (next_block_late),
        .window_busy            (window_busy),
        .block_event            (block_event),
        .unload                 (unload),
        .corr_valid             (corr_valid),
        .corr_dump              (corr_dump),
        .dump_window            (dump_window),
        .dump_parity            (dump_parity),
        .dump_first             (dump_first),
        .dump_discard           (dump_discard),
        .dump_close             (dump_close),
        .close_epoch            (close_epoch),
        .close_last             (close_last),
        .close_first            (close_first),
        .close_done             (close_done),
        .close_sign             (close_sign),
        .close_block            (close_block),
        .close_dwell            (close_dwell),
        .close_power_shift      (close_power_shift),
        .close_bin_step         (close_bin_step),
        .dump_done              (dump_done),
        .status_last_block      (status_last_block),
        .status_block_seen      (status_block_seen),
        .status_sample_reset    (status_sample_reset),
        .status_in_block        (status_in_block),
        .status_overruns        (status_overruns),
        .status_busy_cycles     (status_busy_cycles),
        .event_overrun          (event_overrun)
    );

    window_state u_window_state (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .test_mode              (test_mode),
        .desc_valid             (desc_valid),
        .desc_window            (desc_window),
        .desc_phase             (desc_phase),
        .desc_frequency         (desc_frequency),
        .desc_rate              (desc_rate),
        .desc_code_phase        (desc_code_phase),
        .desc_code_rate         (desc_code_rate),
        .desc_slot              (desc_slot),
        .desc_signal            (desc_signal),
        .desc_epochs            (desc_epochs),
        .desc_intervals         (desc_intervals),
        .desc_wipe              (desc_wipe),
        .desc_symbols           (desc_symbols),
        .preload_request        (preload_request),
        .preload_request_window (preload_request_window),
        .preload_drop           (preload_drop),
        .unload                 (unload),
        .seq_pass_load          (seq_pass_load),
        .pass_end               (pass_end),
        .pass_window            (pass_window),
        .preload_valid          (preload_valid),
        .preload_window         (preload_window),
        .wb_pending             (wb_pending),
        .window_loaded          (window_loaded),
        .final_phase            (final_phase),
        .final_frequency        (final_frequency),
        .final_rate             (final_rate),
        .final_code_phase       (final_code_phase),
        .final_code_rate        (final_code_rate),
        .final_slot             (final_slot),
        .final_signal           (final_signal),
        .final_epochs           (final_epochs),
        .final_intervals        (final_intervals),
        .final_symbols          (final_symbols),
        .final_wipe             (final_wipe),
        .final_epoch            (final_epoch),
        .final_interval         (final_interval),
        .final_dwell            (final_dwell),
        .final_dump_parity      (final_dump_parity),
        .final_dump_first       (final_dump_first),
        .final_dump_discard     (final_dump_discard),
        .final_span             (final_span),
        .final_staging          (final_staging),
        .final_primed           (final_primed),
        .prime_valid            (prime_valid),
        .prime_slot             (prime_slot),
        .prime_chip             (prime_chip),
        .prime_span             (prime_span),
        .prime_staging          (prime_staging),
        .preload_phase          (preload_phase),
        .preload_frequency      (preload_frequency),
        .preload_rate           (preload_rate),
        .preload_code_phase     (preload_code_phase),
        .preload_code_rate      (preload_code_rate),
        .preload_slot           (preload_slot),
        .preload_signal         (preload_signal),
        .preload_epochs         (preload_epochs),
        .preload_intervals      (preload_intervals),
        .preload_symbols        (preload_symbols),
        .preload_wipe           (preload_wipe),
        .preload_epoch          (preload_epoch),
        .preload_interval       (preload_interval),
        .preload_dwell          (preload_dwell),
        .preload_dump_parity    (preload_dump_parity),
        .preload_dump_first     (preload_dump_first),
        .preload_dump_discard   (preload_dump_discard),
        .preload_span           (preload_span),
        .preload_staging        (preload_staging),
        .preload_primed         (preload_primed),
        .status_loaded          (status_loaded)
    );

    carrier_nco u_carrier_nco (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .test_mode         (test_mode),
        .seq_issue         (seq_issue),
        .seq_pass_load     (seq_pass_load),
        .head_sample       (head_sample),
        .preload_phase     (preload_phase),
        .preload_frequency (preload_frequency),
        .preload_rate      (preload_rate),
        .final_phase       (final_phase),
        .final_frequency   (final_frequency),
        .final_rate        (final_rate),
        .corr_wi           (corr_wi),
        .corr_wq           (corr_wq)
    );

    // code memory
    logic        code0_enable;
    logic        code0_write;
    logic [8:0]  code0_address;
    logic [63:0] code0_write_data;
    logic [63:0] code0_write_mask;
    logic [63:0] code0_read_data;
    logic        code1_enable;
    logic        code1_write;
    logic [8:0]  code1_address;
    logic [63:0] code1_write_data;
    logic [63:0] code1_write_mask;
    logic [63:0] code1_read_data;
    logic        host_request;
    logic        host_write;
    logic [9:0]  host_row;
    logic        host_upper;
    logic [31:0] host_write_data;
    logic        host_done;
    logic [31:0] host_read_data;

    replica_gen #(
        .TAPS (TAPS)
    ) u_replica_gen (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .test_mode          (test_mode),
        .seq_issue          (seq_issue),
        .seq_pass_load      (seq_pass_load),
        .seq_pass_active    (seq_pass_active),
        .epoch_end          (epoch_end),
        .preload_valid      (preload_valid),
        .preload_primed     (preload_primed),
        .preload_code_phase (preload_code_phase),
        .preload_code_rate  (preload_code_rate),
        .preload_slot       (preload_slot),
        .preload_span       (preload_span),
        .preload_staging    (preload_staging),
        .final_code_phase   (final_code_phase),
        .final_code_rate    (final_code_rate),
        .final_slot         (final_slot),
        .final_span         (final_span),
        .final_staging      (final_staging),
        .final_primed       (final_primed),
        .prime_valid        (prime_valid),
        .prime_slot         (prime_slot),
        .prime_chip         (prime_chip),
        .prime_span         (prime_span),
        .prime_staging      (prime_staging),
        .corr_replica       (corr_replica),
        .code0_enable       (code0_enable),
        .code0_write        (code0_write),
        .code0_address      (code0_address),
        .code0_write_data   (code0_write_data),
        .code0_write_mask   (code0_write_mask),
        .code0_read_data    (code0_read_data),
        .code1_enable       (code1_enable),
        .code1_write        (code1_write),
        .code1_address      (code1_address),
        .code1_write_data   (code1_write_data),
        .code1_write_mask   (code1_write_mask),
        .code1_read_data    (code1_read_data),
        .host_request       (host_request),
        .host_write         (host_write),
        .host_row           (host_row),
        .host_upper         (host_upper),
        .host_write_data    (host_write_data),
        .host_done          (host_done),
        .host_read_data     (host_read_data)
    );

    sram_512x64 u_code_ram0 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (code0_enable),
        .write      (code0_write),
        .address    (code0_address),
        .write_data (code0_write_data),
        .write_mask (code0_write_mask),
        .read_data  (code0_read_data)
    );

    sram_512x64 u_code_ram1 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (code1_enable),
        .write      (code1_write),
        .address    (code1_address),
        .write_data (code1_write_data),
        .write_mask (code1_write_mask),
        .read_data  (code1_read_data)
    );

    // aiding port
    aiding_port u_aiding_port (
        .core_clk             (core_clk),
        .core_reset_n         (core_reset_n),
        .test_mode            (test_mode),
        .aid_data             (aid_data),
        .aid_valid            (aid_valid),
        .aid_ready            (aid_ready),
        .next_block_base      (next_block_base),
        .next_block_late      (next_block_late),
        .window_busy          (window_busy),
        .block_event          (block_event),
        .unload               (unload),
        .claim                (claim),
        .claim_window         (claim_window),
        .wb_pending           (wb_pending),
        .window_loaded        (window_loaded),
        .desc_valid           (desc_valid),
        .desc_window          (desc_window),
        .desc_phase           (desc_phase),
        .desc_frequency       (desc_frequency),
        .desc_rate            (desc_rate),
        .desc_code_phase      (desc_code_phase),
        .desc_code_rate       (desc_code_rate),
        .desc_slot            (desc_slot),
        .desc_signal          (desc_signal),
        .desc_epochs          (desc_epochs),
        .desc_intervals       (desc_intervals),
        .desc_wipe            (desc_wipe),
        .desc_symbols         (desc_symbols),
        .status_aid_late      (status_aid_late),
        .status_aid_malformed (status_aid_malformed),
        .event_aid            (event_aid)
    );

    // correlator
    logic              chain_valid;
    logic signed [15:0] chain_i;
    logic signed [15:0] chain_q;

    correlator #(
        .TAPS (TAPS)
    ) u_correlator (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .corr_valid   (corr_valid),
        .corr_wi      (corr_wi),
        .corr_wq      (corr_wq),
        .corr_replica (corr_replica),
        .corr_dump    (corr_dump),
        .dump_first   (dump_first),
        .dump_discard (dump_discard),
        .chain_valid  (chain_valid),
        .chain_i      (chain_i),
        .chain_q      (chain_q)
    );

    // banks
    logic        bank0_enable;
    logic        bank0_write;
    logic [8:0]  bank0_address;
    logic [31:0] bank0_write_data;
    logic [31:0] bank0_write_mask;
    logic [31:0] bank0_read_data;
    logic        bank1_enable;
    logic        bank1_write;
    logic [8:0]  bank1_address;
    logic [31:0] bank1_write_data;
    logic [31:0] bank1_write_mask;
    logic [31:0] bank1_read_data;
    logic        bank_read;
    logic        bank_read_parity;
    logic [8:0]  bank_read_address;
    logic        bank_read_valid;
    logic [31:0] bank_read_data;
    logic        entry_valid;
    logic        entry_ready;
    logic [3:0]  entry_window;
    logic        entry_parity;
    logic [4:0]  entry_epoch;
    logic        entry_last;
    logic        entry_first;
    logic        entry_done;
    logic        entry_sign;
    logic        entry_saturated;
    logic [7:0]  entry_block;
    logic [7:0]  entry_dwell;
    logic [4:0]  entry_power_shift;
    logic [7:0]  entry_bin_step;

    bank_accumulator #(
        .TAPS (TAPS)
    ) u_bank_accumulator (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .corr_valid        (corr_valid),
        .corr_dump         (corr_dump),
        .dump_window       (dump_window),
        .dump_parity       (dump_parity),
        .dump_first        (dump_first),
        .dump_discard      (dump_discard),
        .dump_close        (dump_close),
        .close_epoch       (close_epoch),
        .close_last        (close_last),
        .close_first       (close_first),
        .close_done        (close_done),
        .close_sign        (close_sign),
        .close_block       (close_block),
        .close_dwell       (close_dwell),
        .close_power_shift (close_power_shift),
        .close_bin_step    (close_bin_step),
        .dump_done         (dump_done),
        .chain_valid       (chain_valid),
        .chain_i           (chain_i),
        .chain_q           (chain_q),
        .bank0_enable      (bank0_enable),
        .bank0_write       (bank0_write),
        .bank0_address     (bank0_address),
        .bank0_write_data  (bank0_write_data),
        .bank0_write_mask  (bank0_write_mask),
        .bank0_read_data   (bank0_read_data),
        .bank1_enable      (bank1_enable),
        .bank1_write       (bank1_write),
        .bank1_address     (bank1_address),
        .bank1_write_data  (bank1_write_data),
        .bank1_write_mask  (bank1_write_mask),
        .bank1_read_data   (bank1_read_data),
        .bank_read         (bank_read),
        .bank_read_parity  (bank_read_parity),
        .bank_read_address (bank_read_address),
        .bank_read_valid   (bank_read_valid),
        .bank_read_data    (bank_read_data),
        .entry_valid       (entry_valid),
        .entry_ready       (entry_ready),
        .entry_window      (entry_window),
        .entry_parity      (entry_parity),
        .entry_epoch       (entry_epoch),
        .entry_last        (entry_last),
        .entry_first       (entry_first),
        .entry_done        (entry_done),
        .entry_sign        (entry_sign),
        .entry_saturated   (entry_saturated),
        .entry_block       (entry_block),
        .entry_dwell       (entry_dwell),
        .entry_power_shift (entry_power_shift),
        .entry_bin_step    (entry_bin_step)
    );

    sram_512x32 u_bank_ram0 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (bank0_write_data),
        .write_mask (bank0_write_mask),
        .read_data  (bank0_read_data)
    );

    sram_512x32 u_bank_ram1 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (bank1_write_data),
        .write_mask (bank1_write_mask),
        .read_data  (bank1_read_data)
    );

    // combiner and records
    logic        record0_enable;
    logic        record0_write;
    logic [8:0]  record0_address;
    logic [63:0] record0_write_data;
    logic [63:0] record0_write_mask;
    logic [63:0] record0_read_data;
    logic        record1_enable;
    logic        record1_write;
    logic [8:0]  record1_address;
    logic [63:0] record1_write_data;
    logic [63:0] record1_write_mask;
    logic [63:0] record1_read_data;
    logic        record2_enable;
    logic        record2_write;
    logic [8:0]  record2_address;
    logic [63:0] record2_write_data;
    logic [63:0] record2_write_mask;
    logic [63:0] record2_read_data;
    logic        dwell_valid;
    logic [3:0]  dwell_window;
    logic [7:0]  dwell_block;
    logic [7:0]  dwell_count;
    logic        dwell_saturated;
    logic        scan_read;
    logic [3:0]  scan_window;
    logic [1:0]  scan_bin;
    logic [4:0]  scan_tap;
    logic        scan_grant;
    logic        scan_data_valid;
    logic [19:0] scan_power;
    logic [11:0] scan_pending;
    logic        scan_active;
    logic        scan_drop;
    logic [3:0]  scan_drop_window;

    combiner #(
        .TAPS (TAPS)
    ) u_combiner (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .entry_valid        (entry_valid),
        .entry_ready        (entry_ready),
        .entry_window       (entry_window),
        .entry_parity       (entry_parity),
        .entry_epoch        (entry_epoch),
        .entry_last         (entry_last),
        .entry_first        (entry_first),
        .entry_done         (entry_done),
        .entry_sign         (entry_sign),
        .entry_saturated    (entry_saturated),
        .entry_block        (entry_block),
        .entry_dwell        (entry_dwell),
        .entry_power_shift  (entry_power_shift),
        .entry_bin_step     (entry_bin_step),
        .bank_read          (bank_read),
        .bank_read_parity   (bank_read_parity),
        .bank_read_address  (bank_read_address),
        .bank_read_valid    (bank_read_valid),
        .bank_read_data     (bank_read_data),
        .record0_enable     (record0_enable),
        .record0_write      (record0_write),
        .record0_address    (record0_address),
        .record0_write_data (record0_write_data),
        .record0_write_mask (record0_write_mask),
        .record0_read_data  (record0_read_data),
        .record1_enable     (record1_enable),
        .record1_write      (record1_write),
        .record1_address    (record1_address),
        .record1_write_data (record1_write_data),
        .record1_write_mask (record1_write_mask),
        .record1_read_data  (record1_read_data),
        .record2_enable     (record2_enable),
        .record2_write      (record2_write),
        .record2_address    (record2_address),
        .record2_write_data (record2_write_data),
        .record2_write_mask (record2_write_mask),
        .record2_read_data  (record2_read_data),
        .dwell_valid        (dwell_valid),
        .dwell_window       (dwell_window),
        .dwell_block        (dwell_block),
        .dwell_count        (dwell_count),
        .dwell_saturated    (dwell_saturated),
        .scan_read          (scan_read),
        .scan_window        (scan_window),
        .scan_bin           (scan_bin),
        .scan_tap           (scan_tap),
        .scan_grant         (scan_grant),
        .scan_data_valid    (scan_data_valid),
        .scan_power         (scan_power),
        .scan_pending       (scan_pending),
        .scan_active        (scan_active),
        .scan_drop          (scan_drop),
        .scan_drop_window   (scan_drop_window)
    );

    sram_512x64 u_record_ram0 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (record0_enable),
        .write      (record0_write),
        .address    (record0_address),
        .write_data (record0_write_data),
        .write_mask (record0_write_mask),
        .read_data  (record0_read_data)
    );

    sram_512x64 u_record_ram1 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (record1_enable),
        .write      (record1_write),
        .address    (record1_address),
        .write_data (record1_write_data),
        .write_mask (record1_write_mask),
        .read_data  (record1_read_data)
    );

    sram_512x64 u_record_ram2 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (record2_enable),
        .write      (record2_write),
        .address    (record2_address),
        .write_data (record2_write_data),
        .write_mask (record2_write_mask),
        .read_data  (record2_read_data)
    );

    // peak search and reports
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_ready;

    peak_search #(
        .TAPS (TAPS)
    ) u_peak_search (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .dwell_valid       (dwell_valid),
        .dwell_window      (dwell_window),
        .dwell_block       (dwell_block),
        .dwell_count       (dwell_count),
        .dwell_saturated   (dwell_saturated),
        .scan_read         (scan_read),
        .scan_window       (scan_window),
        .scan_bin          (scan_bin),
        .scan_tap          (scan_tap),
        .scan_grant        (scan_grant),
        .scan_data_valid   (scan_data_valid),
        .scan_power        (scan_power),
        .scan_pending      (scan_pending),
        .scan_active       (scan_active),
        .scan_drop         (scan_drop),
        .scan_drop_window  (scan_drop_window),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_ready        (beat_ready),
        .event_report_drop (event_report_drop),
        .rpt_dropped       (status_rpt_dropped)
    );

    report_port u_report_port (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_ready (beat_ready),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready)
    );

    // registers and the fabric crossing
    logic        ctrl_enable;
    logic [4:0]  start_power_shift;
    logic [7:0]  start_bin_step;
    logic [11:0] win_enable;
    logic        access_start;
    logic        access_write;
    logic [11:0] access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [31:0] access_read_data;
    logic        irq_overrun;
    logic        irq_aid;
    logic        irq_report;
    logic        link_ready;

    ahb_regs u_ahb_regs (
        .fabric_clk        (fabric_clk),
        .fabric_rst_n      (fabric_rst_n),
        .test_mode         (test_mode),
        .link_ready        (link_ready),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_irq           (ahb_irq),
        .ctrl_enable       (ctrl_enable),
        .start_power_shift (start_power_shift),
        .start_bin_step    (start_bin_step),
        .win_enable        (win_enable),
        .access_start      (access_start),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .irq_overrun       (irq_overrun),
        .irq_aid           (irq_aid),
        .irq_report        (irq_report)
    );

    code_access u_code_access (
        .fabric_clk           (fabric_clk),
        .core_link_reset_n    (core_link_reset_n),
        .test_mode            (test_mode),
        .link_ready           (link_ready),
        .access_start         (access_start),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_done          (access_done),
        .access_read_data     (access_read_data),
        .ctrl_enable          (ctrl_enable),
        .start_power_shift    (start_power_shift),
        .start_bin_step       (start_bin_step),
        .win_enable           (win_enable),
        .irq_overrun          (irq_overrun),
        .irq_aid              (irq_aid),
        .irq_report           (irq_report),
        .core_clk             (core_clk),
        .core_reset_n         (core_reset_n),
        .fabric_link_reset_n  (fabric_link_reset_n),
        .host_request         (host_request),
        .host_write           (host_write),
        .host_row             (host_row),
        .host_upper           (host_upper),
        .host_write_data      (host_write_data),
        .host_done            (host_done),
        .host_read_data       (host_read_data),
        .status_last_block    (status_last_block),
        .status_block_seen    (status_block_seen),
        .status_sample_reset  (status_sample_reset),
        .status_in_block      (status_in_block),
        .status_overruns      (status_overruns),
        .status_aid_late      (status_aid_late),
        .status_aid_malformed (status_aid_malformed),
        .status_rpt_dropped   (status_rpt_dropped),
        .status_loaded        (status_loaded),
        .status_busy_cycles   (status_busy_cycles),
        .event_overrun        (event_overrun),
        .event_aid            (event_aid),
        .event_report_drop    (event_report_drop),
        .cfg_enable           (cfg_enable),
        .cfg_window_enable    (cfg_window_enable),
        .cfg_power_shift      (cfg_power_shift),
        .cfg_bin_step         (cfg_bin_step)
    );

    // scan is stitched after placement
    assign scan_out = 8'd0;

endmodule
