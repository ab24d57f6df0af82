module reacq_tb;

  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_BEATS = 9 * 1024;
  localparam int MAX_PER_WINDOW = 256;
  localparam int MAX_BLOCKS = 1024;

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] WIN_ENABLE = 16'h008;
  localparam logic [15:0] IRQ_STATUS = 16'h00C;
  localparam logic [15:0] IRQ_ENABLE = 16'h010;
  localparam logic [15:0] BLOCK = 16'h100;
  localparam logic [15:0] OVERRUNS = 16'h104;
  localparam logic [15:0] AID_LATE = 16'h108;
  localparam logic [15:0] AID_MALFORMED = 16'h10C;
  localparam logic [15:0] RPT_DROPPED = 16'h110;
  localparam logic [15:0] LOADED = 16'h114;
  localparam logic [15:0] BUSY_CYCLES = 16'h118;
  localparam logic [15:0] CODE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4531_5241;

  // clocks
  real  core_period = 8.51;
  real  sample_period = 122.19;
  real  fabric_period = 20.0;
  logic core_clk = 0;
  logic sample_clk = 0;
  logic fabric_clk = 0;
  string test = "workload";

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period * 0.31);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(3.7);
    forever #(sample_period / 2) sample_clk = ~sample_clk;
  end

  initial begin
    #(1.3);
    forever #(fabric_period / 2) fabric_clk = ~fabric_clk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // resets and device
  logic        core_rst_n = 0;
  logic        sample_rst_n = 0;
  logic        fabric_rst_n;

  logic [1:0]  fe_sample_i;
  logic [1:0]  fe_sample_q;
  logic        fe_sample_valid;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [63:0] aid_data;
  logic        aid_valid;
  logic        aid_ready;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [7:0]  scan_out;

  reacq dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .fe_sample_i     (fe_sample_i),
    .fe_sample_q     (fe_sample_q),
    .fe_sample_valid (fe_sample_valid),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .aid_data        (aid_data),
    .aid_valid       (aid_valid),
    .aid_ready       (aid_ready),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  ahb_master u_ahb (
    .fabric_clk   (fabric_clk),
    .hresetn      (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp)
  );

  aid_source u_aid (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .aid_data   (aid_data),
    .aid_valid  (aid_valid),
    .aid_ready  (aid_ready)
  );

  report_sink u_sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready)
  );

  sample_source #(.MAX_BLOCKS(MAX_BLOCKS)) u_samples (
    .sample_clk      (sample_clk),
    .fe_sample_i     (fe_sample_i),
    .fe_sample_q     (fe_sample_q),
    .fe_sample_valid (fe_sample_valid)
  );

  // failures
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, message);
    if (errors == 40) $display("[%0t] further errors not printed", $time);
  endfunction

  task automatic finish_run();
    $display("[%0t] run %s: %0d core cycles, %0d errors", $time, test, core_cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $error("%s", first_error);
    end
    $finish;
  endtask

  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit_ns));
        finish_run();
      end
    join_none
  endtask

  // case files
  string       case_name;
  logic [31:0] params [0:15];
  logic [63:0] codes [0:1023];
  logic [63:0] aiding [0:4*MAX_DESCRIPTORS-1];
  logic [31:0] send_plan [0:MAX_DESCRIPTORS-1];
  logic [63:0] expect_main [0:MAX_BEATS-1];
  logic [63:0] expect_drop [0:MAX_BEATS-1];
  int          expected_beats [0:1];
  int          expected_start [0:1][0:11][0:MAX_PER_WINDOW-1];
  int          expected_total [0:1][0:11];
  int          descriptors;
  int          case_blocks;
  int          taps;
  int          late_expected;
  int          race_index;
  bit          slot_used [0:15];
  int          first_tag [0:11];

  function automatic logic [63:0] expected_at(input int select, input int k);
    return select == 0 ? expect_main[k] : expect_drop[k];
  endfunction

  function automatic int count_beats(input int select);
    for (int k = 0; k < MAX_BEATS; k++)
      if (expected_at(select, k) === '1) return k;
    return MAX_BEATS;
  endfunction

  function automatic void index_expected(input int select);
    for (int w = 0; w < 12; w++) expected_total[select][w] = 0;
    for (int k = 0; k + 8 < expected_beats[select]; k += 9) begin
      logic [63:0] header;
      int          w;
      header = expected_at(select, k);
      w = header[59:56];
      if (!header[63] || w > 11) begin
        fail($sformatf("case %s: expectation beat %0d (%h) is not a report header", case_name, k, header));
        continue;
      end
      if (expected_total[select][w] < MAX_PER_WINDOW)
        expected_start[select][w][expected_total[select][w]] = k;
      expected_total[select][w]++;
    end
  endfunction

  task automatic load_case(input string name);
    string dir;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    for (int k = 0; k < 16; k++) params[k] = 0;
    for (int k = 0; k < 1024; k++) codes[k] = 0;
    for (int k = 0; k < 4 * MAX_DESCRIPTORS; k++) aiding[k] = '1;
    for (int k = 0; k < MAX_DESCRIPTORS; k++) send_plan[k] = '1;
    for (int k = 0; k < MAX_BEATS; k++) begin
      expect_main[k] = '1;
      expect_drop[k] = '1;
    end
    $readmemh({dir, "params.hex"}, params);
    $readmemh({dir, "codes.hex"}, codes);
    $readmemh({dir, "aiding.hex"}, aiding);
    $readmemh({dir, "send.hex"}, send_plan);
    $readmemh({dir, "expect.hex"}, expect_main);
    taps = params[0];
    case_blocks = params[1];
    descriptors = params[4];
    late_expected = params[8];
    race_index = (params[9] == 32'hFFFF_FFFF) ? -1 : int'(params[9]);
    if (race_index >= 0) $readmemh({dir, "expect_drop.hex"}, expect_drop);
    u_samples.load({dir, "samples.hex"}, case_blocks);
    u_sink.taps = taps;

    expected_beats[0] = count_beats(0);
    expected_beats[1] = (race_index >= 0) ? count_beats(1) : 0;
    if (taps < 24 || taps > 32)
      fail($sformatf("case %s: params give TAPS %0d", name, taps));
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS)
      fail($sformatf("case %s: params give %0d blocks", name, case_blocks));
    if (descriptors < 1 || descriptors > MAX_DESCRIPTORS || aiding[4 * descriptors - 1] === '1 ||
        aiding[4 * descriptors] !== '1)
      fail($sformatf("case %s: params give %0d descriptors, aiding.hex disagrees", name, descriptors));
    if (expected_beats[0] != params[5] || params[5] % 9 != 0)
      fail($sformatf("case %s: expect.hex holds %0d beats, params give %0d", name, expected_beats[0], params[5]));
    if (u_samples.samples[case_blocks * 1024 - 1][4] || !u_samples.samples[case_blocks * 1024][4])
      fail($sformatf("case %s: samples.hex does not hold %0d blocks", name, case_blocks));
    index_expected(0);
    if (race_index >= 0) index_expected(1);

    for (int s = 0; s < 16; s++) slot_used[s] = 0;
    for (int w = 0; w < 12; w++) first_tag[w] = -1;
    for (int d = 0; d < descriptors; d++) begin
      logic [63:0] beat0;
      beat0 = aiding[4 * d];
      slot_used[beat0[46:43]] = 1;
      if (beat0[59:56] < 12 && first_tag[beat0[59:56]] < 0) first_tag[beat0[59:56]] = beat0[55:48];
    end
    $display("[%0t] case %s: TAPS %0d, %0d blocks, %0d descriptors, %0d reports, sample period %0d ps, %0d late, race %0d",
             $time, name, taps, case_blocks, descriptors, expected_beats[0] / 9, params[6], late_expected, race_index);
  endtask

  function automatic logic [63:0] retag(input logic [63:0] beat0, input int shift);
    logic [63:0] beat;
    beat = beat0;
    beat[55:48] = 8'(beat0[55:48] + shift);
    return beat;
  endfunction

  // descriptor fields
  function automatic logic [63:0] make_beat0(input int window, input int tag, input bit signal, input int slot,
                                             input int epochs, input int intervals, input int wipe,
                                             input logic [24:0] symbols);
    logic [63:0] beat;
    beat = '0;
    beat[63] = 1;
    beat[59:56] = 4'(window);
    beat[55:48] = 8'(tag);
    beat[47] = signal;
    beat[46:43] = 4'(slot);
    beat[42:38] = 5'(epochs);
    beat[37:30] = 8'(intervals);
    beat[29:25] = 5'(wipe);
    beat[24:0] = symbols;
    return beat;
  endfunction

  function automatic logic [63:0] make_beat3(input int chip, input logic [23:0] fraction, input logic [21:0] rate);
    logic [63:0] beat;
    beat = '0;
    beat[57:36] = rate;
    beat[35:24] = 12'(chip);
    beat[23:0] = fraction;
    return beat;
  endfunction

  // registers
  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string name);
    u_ahb.expect_read(addr, value, name);
  endtask

  task automatic load_codes();
    for (int s = 0; s < 16; s++) begin
      if (!slot_used[s]) continue;
      for (int r = 0; r < 64; r++) begin
        u_ahb.write(CODE + 16'(512 * s + 8 * r), codes[64 * s + r][31:0]);
        u_ahb.write(CODE + 16'(512 * s + 8 * r + 4), codes[64 * s + r][63:32]);
      end
    end
  endtask

  task automatic setup_case();
    load_codes();
    u_ahb.write(IRQ_ENABLE, 32'h7);
    u_ahb.write(WIN_ENABLE, params[3]);
    u_ahb.write(CTRL, params[2]);
    expect_reg(CTRL, params[2] & 32'h00FF_1F01, "CTRL");
    expect_reg(WIN_ENABLE, params[3] & 32'hFFF, "WIN_ENABLE");
  endtask

  // every word of the slots in use against the case
  task automatic check_codes(input string when);
    for (int s = 0; s < 16; s++) begin
      if (!slot_used[s]) continue;
      for (int r = 0; r < 64; r++) begin
        expect_reg(CODE + 16'(512 * s + 8 * r), codes[64 * s + r][31:0], {"code word ", when});
        if (r != 63) expect_reg(CODE + 16'(512 * s + 8 * r + 4), codes[64 * s + r][63:32], {"code word ", when});
      end
    end
  endtask

  function automatic int unused_slot();
    for (int s = 15; s >= 0; s--)
      if (!slot_used[s]) return s;
    return -1;
  endfunction

  // first reset of every run
  function automatic void set_sample_period(input real period);
    sample_period = period;
  endfunction

  task automatic power_on_reset();
    core_rst_n = 0;
    sample_rst_n = 0;
    set_sample_period(sample_period);
    repeat (8) @(posedge fabric_clk);
    u_ahb.release_reset();
    #(core_period * 2.3);
    core_rst_n = 1;
    #(sample_period * 0.6);
    sample_rst_n = 1;
    repeat (4) @(posedge sample_clk);
    repeat (10) @(posedge core_clk);
    u_aid.checking = 1;
    u_sink.checking = 1;
  endtask

  // descriptors of the case in file order, tags moved by tag_shift; waits on blocks counted by
  // the sample source since its last restart
  bit descriptors_done = 0;

  task automatic send_case_descriptors(input int first, input int tag_shift);
    for (int d = first; d < descriptors; d++) begin
      logic [31:0] plan;
      logic        taken;
      plan = send_plan[d];
      if (plan[31:16] != 16'hFFFF)
        while (u_samples.blocks_sent < int'(plan[31:16])) @(posedge core_clk);
      repeat (int'(plan[15:0])) @(posedge core_clk);
      u_aid.send_descriptor(retag(aiding[4 * d], tag_shift), aiding[4 * d + 1], aiding[4 * d + 2],
                            aiding[4 * d + 3], 0, taken);
    end
    descriptors_done = 1;
  endtask

  // report checking
  bit checker_on = 0;
  int reports_checked = 0;
  int compare_select = 0;
  int block_shift = 0;
  bit classify = 0;
  int tag_base [0:11];
  int matched [0:11];
  int old_reports = 0;

  int reports_expected = 0;
  int reports_matched = 0;

  task automatic start_phase(input int select, input int shift, input bit by_tag);
    compare_select = select;
    block_shift = shift;
    classify = by_tag;
    for (int w = 0; w < 12; w++) begin
      matched[w] = 0;
      tag_base[w] = (first_tag[w] < 0) ? -1 : (first_tag[w] + shift) % 256;
    end
    reports_matched = 0;
    reports_expected = 0;
    for (int w = 0; w < 12; w++) reports_expected += expected_total[select][w];
    checker_on = 1;
  endtask

  function automatic logic [63:0] expected_beat(input int w, input int k, input int b);
    logic [63:0] beat;
    beat = expected_at(compare_select, expected_start[compare_select][w][k] + b);
    if (b == 0) beat[55:48] = 8'(beat[55:48] + block_shift);
    return beat;
  endfunction

  task automatic check_report(input int index);
    logic [63:0] header;
    int          w;
    int          k;
    header = u_sink.reports[index * 9];
    w = header[59:56];
    if (w > 11) return;
    if (classify) begin
      if (tag_base[w] < 0 || ((int'(header[55:48]) - tag_base[w] + 256) % 256) >= 128) begin
        old_reports++;
        return;
      end
    end
    k = matched[w];
    if (k >= expected_total[compare_select][w]) begin
      fail($sformatf("unexpected report %0d of window %0d: %h", k, w, header));
      return;
    end
    for (int b = 0; b < 9; b++) begin
      logic [63:0] got;
      logic [63:0] want;
      got = u_sink.reports[index * 9 + b];
      want = expected_beat(w, k, b);
      if (got !== want) begin
        fail($sformatf("window %0d report %0d beat %0d: got %h, expected %h (core cycle %0d)",
                       w, k, b, got, want, core_cycle));
      end
    end
    matched[w]++;
    reports_matched++;
  endtask

  always @(posedge core_clk)
    if (checker_on)
      while (reports_checked < u_sink.report_count) begin
        check_report(reports_checked);
        reports_checked++;
      end

  // prefix of a report cut by the core reset against the next expected report of its window
  task automatic check_cut_report();
    logic [63:0] header;
    int          w;
    if (u_sink.cut_count == 0) return;
    header = u_sink.cut_beats[0];
    w = header[59:56];
    if (w > 11 || matched[w] >= expected_total[compare_select][w]) begin
      fail($sformatf("cut report with header %h matches no expected report", header));
      return;
    end
    for (int b = 0; b < u_sink.cut_count; b++)
      if (u_sink.cut_beats[b] !== expected_beat(w, matched[w], b))
        fail($sformatf("cut report of window %0d beat %0d: got %h, expected %h", w, b,
                       u_sink.cut_beats[b], expected_beat(w, matched[w], b)));
  endtask

  task automatic wait_reports(input string what);
    while (reports_matched < reports_expected) @(posedge core_clk);
    $display("[%0t] %s: %0d reports matched, %0d left out as before the re-aiding", $time, what,
             reports_matched, old_reports);
  endtask

  // quiet time after the last report, so a late extra report is seen
  task automatic drain(input int cycles);
    int count_before;
    count_before = u_sink.report_count;
    repeat (cycles) @(posedge core_clk);
    if (u_sink.report_count != count_before)
      $display("[%0t] %0d reports came after the expected ones", $time, u_sink.report_count - count_before);
  endtask

  task automatic expect_counters(input int late, input int malformed, input int dropped, input int overruns);
    expect_reg(AID_LATE, late, "AID_LATE");
    expect_reg(AID_MALFORMED, malformed, "AID_MALFORMED");
    expect_reg(RPT_DROPPED, dropped, "RPT_DROPPED");
    expect_reg(OVERRUNS, overruns, "OVERRUNS");
  endtask

  function automatic logic [31:0] case_windows();
    logic [31:0] windows;
    windows = 0;
    for (int d = 0; d < descriptors; d++) windows[aiding[4 * d][59:56]] = 1;
    return windows;
  endfunction

  // one case from start to end; the race descriptor picks its expectation by AID_LATE
  task automatic run_case_flow(input int drain_cycles);
    int select;
    logic [31:0] late;
    setup_case();
    u_samples.restart_count();
    fork
      u_samples.send_blocks(0, case_blocks);
      send_case_descriptors(0, 0);
    join_none
    select = 0;
    if (race_index >= 0) begin
      while (!descriptors_done) @(posedge core_clk);
      repeat (20) @(posedge core_clk);
      read_reg(AID_LATE, late);
      if (late == late_expected + 1) select = 1;
      else if (late != late_expected)
        fail($sformatf("AID_LATE %0d after the last descriptor, expected %0d or %0d", late, late_expected,
                       late_expected + 1));
      if (select == 1) $display("[%0t] race descriptor %0d dropped as late", $time, race_index);
      else $display("[%0t] race descriptor %0d applied", $time, race_index);
    end
    start_phase(select, 0, 0);
    wait_reports(case_name);
    while (!descriptors_done) @(posedge core_clk);
    while (u_samples.running()) @(posedge core_clk);
    drain(drain_cycles);
    expect_counters(late_expected + select, 0, 0, 0);
    expect_reg(BLOCK, 32'h100 | 32'(case_blocks - 1), "BLOCK");
  endtask

  function automatic int block_cycles();
    return int'(1024.0 * sample_period / core_period) + 1;
  endfunction

  // background traffic on the AHB port while a reset is tested
  bit traffic_on = 0;
  bit traffic_running = 0;

  task automatic ahb_traffic();
    logic [31:0] data;
    logic [15:0] addr;
    logic        error;
    logic        aborted;
    int          waits;
    traffic_running = 1;
    for (int k = 0; traffic_on; k++) begin
      addr = (k % 3 == 0) ? ID : (k % 3 == 1) ? LOADED : CTRL;
      u_ahb.transfer(addr, 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
      if (addr == ID && !aborted && (error || data !== ID_VALUE))
        fail($sformatf("ID read during traffic: error %b data %h", error, data));
    end
    traffic_running = 0;
  endtask

  // workload and the lists single,pair,retag,strong25 and rowend,retag_wrap,edgesat: each case in turn,
  // always ready, compared with the model, each under its own watchdog
  // checks every report beat, AID_LATE against the case (the race descriptor either way, with the
  // matching expectation), no malformed, dropped or overrun count, and the last block number; for the
  // workload (twelve windows, real clock rates, at least one code epoch) also the spare share of core
  // cycles from BUSY_CYCLES against the bench's own count over the full blocks found from BLOCK, and
  // OVERRUNS, printing both figures; in rowend every fault of the code row at a pass switch (a row on its
  // way or not yet asked for at the end of the pass, or a late row kept) spoils the reports of at least two
  // windows; in edgesat the saturated bit of the report comes from the power of the last tap in bin 3
  // alone, the last record that the combiner writes
  // does not check back-pressure or resets
  task automatic run_case(input string name);
    logic [31:0] busy_start;
    logic [31:0] busy_end;
    logic [31:0] block;
    logic [31:0] overruns;
    longint      cycle_start;
    longint      cycle_end;
    int          first_full;
    int          last_full;
    bit          workload;
    bit          measured;
    real         spare;

    workload = (name == "workload");

    // the full blocks run from the completion of the first to that of the block after the last
    measured = 0;
    first_full = 0;
    for (int w = 0; w < 12; w++)
      if (first_tag[w] > first_full) first_full = first_tag[w];
    last_full = case_blocks - 2;
    if (workload) begin
      if (last_full - first_full + 1 < 32)
        fail($sformatf("workload holds %0d full blocks, fewer than a code epoch", last_full - first_full + 1));
      fork
        begin
          while (!checker_on) @(posedge core_clk);
          do read_reg(BLOCK, block); while (!(block[8] && block[7:0] >= first_full));
          read_reg(BUSY_CYCLES, busy_start);
          cycle_start = core_cycle;
          if (block[7:0] != first_full)
            fail($sformatf("BLOCK polling missed block %0d (saw %0d)", first_full, block[7:0]));
          do read_reg(BLOCK, block); while (block[7:0] < last_full + 1);
          read_reg(BUSY_CYCLES, busy_end);
          cycle_end = core_cycle;
          measured = 1;
        end
      join_none
    end

    run_case_flow(block_cycles() + 2000);

    if (workload) begin
      while (!measured) @(posedge core_clk);
      read_reg(OVERRUNS, overruns);
      spare = 100.0 * (1.0 - real'(busy_end - busy_start) / real'(cycle_end - cycle_start));
      $display("[%0t] blocks %0d to %0d: %0d busy of %0d core cycles", $time, first_full, last_full,
               busy_end - busy_start, cycle_end - cycle_start);
      $display("FIGURE spare_pct %0.2f", spare);
      $display("FIGURE overruns %0d", overruns);
      $display("FIGURE cycles %0d", core_cycle);
      if (spare < 16.0)
        fail($sformatf("spare share %0.2f%% below 16.0%%", spare));
      if (overruns != 0)
        fail($sformatf("%0d overruns in the workload", overruns));
    end
  endtask

  // closing_reset, closing_write and ctrl_switch: an event timed from the completion of block params[10],
  // with the samples held until it is over; closing_reset asserts the fabric reset for four cycles of
  // fabric_clk params[12] core cycles after that, in the pass whose epoch closes the dwell, closing_write
  // writes CTRL at that time with ENABLE 0 and the case's fields, and in the next transfer with
  // params[11], and ctrl_switch, once the passes over the block have ended, writes CTRL with ENABLE 0,
  // then params[11] with ENABLE 0, then params[11]
  // checks every report beat against the model, in which each epoch is combined with CTRL as taken at the
  // start of its block, and no report after them; the counters and BLOCK; LOADED and the aiding interrupt
  // after the next block, which unloads the window when it starts with ENABLE low and keeps every window
  // when ENABLE is set again
  // does not check an event in an earlier pass of the block, which would abandon the windows after it
  task automatic run_control_case(input string name);
    logic [31:0] block;
    logic [31:0] written;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    longint      complete_cycle;
    int          event_block;
    int          delay;
    int          waits;
    int          tickets [0:2];
    int          writes;

    event_block = params[10];
    written = params[11];
    delay = params[12];
    setup_case();
    u_samples.restart_count();
    start_phase(0, 0, 0);
    fork send_case_descriptors(0, 0); join_none
    u_samples.send_blocks(0, event_block + 1);
    complete_cycle = core_cycle;

    // the event, in the pass that closes the dwell or once the block is over
    if (delay > 0) begin
      repeat (delay) @(posedge core_clk);
    end else begin
      do read_reg(BLOCK, block); while (!block[10]);
      do read_reg(BLOCK, block); while (block[10]);
      if (block[7:0] != event_block)
        fail($sformatf("BLOCK %h at the end of the passes over block %0d", block, event_block));
    end
    $display("[%0t] case %s: event %0d core cycles after block %0d completed", $time, name,
             core_cycle - complete_cycle, event_block);
    if (name == "closing_reset") begin
      u_ahb.assert_reset();
      repeat (4) @(posedge fabric_clk);
      u_ahb.release_reset();
      expect_reg(CTRL, 0, "CTRL after the fabric reset");
    end else begin
      tickets[0] = u_ahb.post_transfer(CTRL, 1, params[2] & ~32'h1, 0);
      tickets[1] = u_ahb.post_transfer(CTRL, 1, written & ~32'h1, 1);
      writes = 2;
      if (written[0]) begin
        tickets[2] = u_ahb.post_transfer(CTRL, 1, written, 1);
        writes = 3;
      end
      for (int k = 0; k < writes; k++) begin
        u_ahb.collect(tickets[k], data, error, waits, aborted);
        if (error || aborted || waits != 0)
          fail($sformatf("CTRL write %0d of the event: error %b, cut %b, %0d wait states", k, error, aborted, waits));
      end
      expect_reg(CTRL, written & 32'h00FF_1F01, "CTRL after the event");
    end

    // the rest of the case
    u_samples.send_blocks(event_block + 1, case_blocks - event_block - 1);
    wait_reports(name);
    while (!descriptors_done) @(posedge core_clk);
    drain(block_cycles() + 2000);
    expect_counters(0, 0, 0, 0);
    expect_reg(BLOCK, 32'h100 | 32'(case_blocks - 1), "BLOCK");
    if (written[0]) begin
      expect_reg(LOADED, case_windows(), "LOADED after ENABLE was set again");
      expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after ENABLE was set again");
    end else begin
      expect_reg(LOADED, 0, "LOADED after a block that starts with ENABLE low");
      expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after a block that starts with ENABLE low");
    end
  endtask

  // both resets of the core side cycled with the engine off, so a case in a list starts from block 0
  task automatic restart_engine();
    u_ahb.write(CTRL, 0);
    u_ahb.write(WIN_ENABLE, 0);
    checker_on = 0;
    descriptors_done = 0;
    core_rst_n = 0;
    sample_rst_n = 0;
    repeat (4) @(posedge sample_clk);
    core_rst_n = 1;
    #(sample_period * 0.6);
    sample_rst_n = 1;
    repeat (4) @(posedge sample_clk);
    repeat (10) @(posedge core_clk);
    u_ahb.write(IRQ_STATUS, 32'h7);
    expect_reg(LOADED, 0, "LOADED after the restart between cases");
  endtask

  // first part of the reset runs: the pair case runs until a report is held in the port after its
  // header and three peaks, with every report until then compared
  task automatic run_until_report_held();
    setup_case();
    u_samples.restart_count();
    u_sink.cut_after = 4;
    start_phase(0, 0, 0);
    fork
      u_samples.send_blocks(0, case_blocks);
      send_case_descriptors(0, 0);
    join_none
    while (!u_sink.cut_holding) @(posedge core_clk);
    while (!descriptors_done) @(posedge core_clk);
    $display("[%0t] report held after %0d beats, %0d blocks sent", $time, u_sink.cut_after, u_samples.blocks_sent);
  endtask

  // after a release, the block of 1,024 samples offered from the first edge on is completed one sample
  // at a time, which counts the samples lost to the release; the writer's two-stage synchroniser
  // takes no sample on the first two edges, so exactly two are lost
  task automatic complete_block(input int number, input string what, output int lost);
    logic [31:0] block;
    lost = 0;
    while (u_samples.running()) @(posedge sample_clk);
    forever begin
      repeat (4) @(posedge sample_clk);
      repeat (20) @(posedge core_clk);
      read_reg(BLOCK, block);
      if (block[8] && block[7:0] == number) break;
      if (lost == 3) begin
        fail($sformatf("BLOCK %h after the %s, block %0d not completed %0d samples past 1,024", block, what, number, lost));
        break;
      end
      u_samples.send(0, 1);
      lost++;
    end
    $display("[%0t] samples lost after the %s: %0d", $time, what, lost);
    if (lost != 2)
      fail($sformatf("%0d samples lost after the %s, expected the first two", lost, what));
    if (block[9]) fail($sformatf("BLOCK %h: bit 9 set after the %s", block, what));
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running) @(posedge fabric_clk);
  endtask

  // fabric edge after the release of core_rst_n that is the last to give ERROR
  localparam int LAST_ERROR_EDGE = 5;

  // fabric edges since core_rst_n last rose, and the one that took the last address phase
  int release_edge = 0;
  int address_edge = 0;

  always @(posedge fabric_clk) begin
    if (!core_rst_n)
      release_edge = 0;
    else
      release_edge = release_edge + 1;
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout)
      address_edge = release_edge;
  end

  // reset runs: each reset alone, in the middle of traffic of the pair case
  task automatic run_reset(input string kind);
    run_until_report_held();
    case (kind)
      "reset_core": begin
        // reset_core: core reset in the middle of a report (header and three peaks taken), of a
        // descriptor (two beats taken) and of a block being written, with AHB reads going
        // checks aid_ready and rpt_valid low in the reset, ERROR for core register and code accesses in the
        // reset (a code write among them, not performed) and for a code read waiting for the core when the
        // reset arrives; right after the release the rest of the cut descriptor (discarded, two counts in
        // AID_MALFORMED), a code write (performed exactly when it answers OKAY) and samples from the first
        // sample edge, of which exactly the first two are lost and the rest fill a new block 0, so the
        // cut block is not continued; the first report beat afterwards is
        // a header; BLOCK, the counters and LOADED clear, the code memory is kept; the case sent again
        // from block 1 gives every expected report; then, for releases at three phases of fabric_clk, a
        // code write with its address phase on each fabric edge from the last one before the release to
        // the sixth after it, which ends with ERROR and is not performed up to the fourth edge and is
        // performed with OKAY from the fifth
        // does not check a release within the synchroniser's recovery or removal time, which a
        // simulation without delays cannot show
        logic [63:0] stray [0:3];
        logic [31:0] data;
        logic [31:0] old_word;
        logic        error;
        logic        aborted;
        logic        taken;
        logic        first_write_error;
        int          stray_ticket;
        int          lost;
        int          write_ticket;
        int          waits;
        int          slot;
        int          used;
        logic [15:0] spare_word;
        logic [15:0] used_word;
        real         reset_time;
        real         release_phases [0:2] = '{0.2, 0.7, 0.95};
        logic [31:0] window_value;
        logic        expect_error;
        int          window_ticket;
        string       answer;
        string       expected_answer;
        string       answers;

        slot = unused_slot();
        used = 15 - slot;
        for (int s = 0; s < 16; s++) if (slot_used[s]) used = s;
        spare_word = CODE + 16'(512 * slot + 8 * 3);
        used_word = CODE + 16'(512 * used + 8 * 5);
        read_reg(spare_word, old_word);

        // the last block is being processed and the next one written when the reset comes
        u_samples.stop_after = u_samples.blocks_sent + 1;
        while (u_samples.running()) @(posedge sample_clk);
        u_samples.stop_after = 0;
        u_samples.send(0, 300);
        stray[0] = retag(aiding[0], 100);
        stray[1] = aiding[1];
        stray[2] = aiding[2];
        stray[3] = aiding[3];
        u_aid.send_beat(stray[0], 0, taken);
        u_aid.send_beat(stray[1], 0, taken);
        traffic_on = 1;
        fork ahb_traffic(); join_none
        repeat (100) @(posedge core_clk);
        stop_traffic();

        // reset while a code read waits for the core
        fork
          u_ahb.transfer(used_word, 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
          begin
            do @(posedge fabric_clk); while (!(u_ahb.in_data && !ahb_hreadyout));
            #(fabric_period * 0.3);
            core_rst_n = 0;
            reset_time = $realtime;
          end
        join
        if (!error || aborted)
          fail($sformatf("code read waiting for the core at the reset: error %b, data %h", error, data));
        check_cut_report();
        start_phase(0, 0, 0);
        traffic_on = 1;
        fork ahb_traffic(); join_none
        repeat (6) @(posedge fabric_clk);
        u_ahb.transfer(OVERRUNS, 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
        if (!error) fail("OVERRUNS read in the core reset answered OKAY");
        u_ahb.transfer(spare_word, 1, 3'd2, 2'b10, 32'hC0DE_0001, data, error, waits, aborted);
        if (!error) fail("code write in the core reset answered OKAY");
        u_ahb.transfer(used_word, 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
        if (!error) fail("code read in the core reset answered OKAY");
        expect_reg(CTRL, params[2] & 32'h00FF_1F01, "CTRL in the core reset");
        u_sink.release_cut();
        while ($realtime < reset_time + 1000.0) @(posedge core_clk);
        stop_traffic();

        // release, with every port used in the first cycles after it: the rest of the cut descriptor is
        // offered from before the release, a sample is on the port for the first sample edge, and a
        // code write follows at once
        stray_ticket = u_aid.post_beat(stray[2], 0);
        void'(u_aid.post_beat(stray[3], 0));
        @(posedge sample_clk);
        #(sample_period * 0.75);
        u_samples.start(0, 1024);
        u_samples.restart_at_capture = 1;
        @(posedge sample_clk);
        #(sample_period * 0.75);
        core_rst_n = 1;
        write_ticket = u_ahb.post_transfer(spare_word, 1, 32'hC0DE_0002, 0);
        u_ahb.collect(write_ticket, data, first_write_error, waits, aborted);
        $display("[%0t] code write right after the core reset: %s", $time, first_write_error ? "ERROR" : "OKAY");

        // state after the reset
        repeat (10) @(posedge fabric_clk);
        expect_reg(BLOCK, 0, "BLOCK after the core reset");
        expect_reg(BUSY_CYCLES, 0, "BUSY_CYCLES after the core reset");
        expect_reg(LOADED, 0, "LOADED after the core reset");
        expect_reg(AID_LATE, 0, "AID_LATE after the core reset");
        expect_reg(RPT_DROPPED, 0, "RPT_DROPPED after the core reset");
        expect_reg(OVERRUNS, 0, "OVERRUNS after the core reset");
        u_aid.collect(stray_ticket + 1, taken);
        repeat (10) @(posedge core_clk);
        expect_reg(AID_MALFORMED, 2, "AID_MALFORMED after two stray beats");
        read_reg(IRQ_STATUS, data);
        if (!data[1]) fail($sformatf("IRQ_STATUS %h: aiding bit not set by the stray beats", data));
        expect_reg(spare_word, first_write_error ? old_word : 32'hC0DE_0002, "code word written after the core reset");
        if (u_samples.blocks_sent != 0)
          fail("block 0 completed before the register checks after the core reset");
        check_codes("after the core reset");

        // block 0 takes the samples from the release on; the case follows from block 1
        complete_block(0, "release of core_rst_n", lost);
        start_phase(0, 1, 0);
        u_samples.restart_count();
        u_samples.start(0, case_blocks * 1024);
        descriptors_done = 0;
        fork send_case_descriptors(0, 1); join_none

        // the case again
        wait_reports("reset_core");
        while (u_samples.running()) @(posedge core_clk);
        drain(block_cycles() + 2000);
        expect_counters(late_expected, 2, 0, 0);
        expect_reg(LOADED, case_windows(), "LOADED");

        // ERROR window after the release
        read_reg(spare_word, window_value);
        foreach (release_phases[p]) begin
          answers = "";
          for (int edge_number = 0; edge_number <= LAST_ERROR_EDGE + 2; edge_number++) begin
            @(posedge fabric_clk);
            #(fabric_period * 0.4);
            core_rst_n = 0;
            repeat (4) @(posedge fabric_clk);
            if (edge_number == 0)
              window_ticket = u_ahb.post_transfer(spare_word, 1, 32'hC0DE_1000 + 32'(16 * p + edge_number), 0);
            @(posedge fabric_clk);
            fork
              begin
                #(fabric_period * release_phases[p]);
                core_rst_n = 1;
              end
              if (edge_number > 0) begin
                repeat (edge_number - 1) @(posedge fabric_clk);
                window_ticket = u_ahb.post_transfer(spare_word, 1, 32'hC0DE_1000 + 32'(16 * p + edge_number), 0);
              end
            join
            u_ahb.collect(window_ticket, data, error, waits, aborted);
            if (address_edge != edge_number)
              fail($sformatf("release at %0.2f of fabric_clk: code write meant for edge %0d taken on edge %0d",
                             release_phases[p], edge_number, address_edge));
            expect_error = address_edge <= LAST_ERROR_EDGE;
            answer = aborted ? "no answer" : error ? "ERROR" : "OKAY";
            expected_answer = expect_error ? "ERROR" : "OKAY";
            if (answer != expected_answer)
              fail($sformatf("release at %0.2f of fabric_clk: code write on edge %0d answered %s, expected %s",
                             release_phases[p], address_edge, answer, expected_answer));
            if (answer == "OKAY")
              window_value = 32'hC0DE_1000 + 32'(16 * p + edge_number);
            answers = {answers, " ", answer};

            // the read back waits for the window to end, since it would get ERROR inside it
            while (release_edge <= LAST_ERROR_EDGE) @(posedge fabric_clk);
            expect_reg(spare_word, window_value, $sformatf("code word after a write on edge %0d", address_edge));
          end
          $display("[%0t] release at %0.2f of fabric_clk, code writes on edges 0 to %0d:%s", $time, release_phases[p],
                   LAST_ERROR_EDGE + 2, answers);
        end
      end

      "reset_sample": begin
        // reset_sample: sample reset in the middle of a block while a report is held in the port, a
        // descriptor waits for its block and AHB reads go on
        // checks BLOCK in the reset (bit 9 set, last block kept), the block in progress given up by the end
        // of its pass in progress (BLOCK bit 10 and BUSY_CYCLES); samples offered from the first edge after
        // the release, of which exactly the first two are lost to the release synchroniser (counted by
        // completing the block one sample at a time); numbering goes on without the cut block; the case sent
        // again with tags moved by the new numbering gives every expected report (earlier reports are
        // checked for form only); no overrun is counted
        // does not check how soon within its pass the block in progress is given up
        logic [31:0] block;
        logic [31:0] late_before;
        logic [31:0] busy_first;
        logic [31:0] busy_second;
        logic        taken;
        bit          rerun_started;
        int          reset_block;
        int          shift;
        int          lost;

        reset_block = u_samples.blocks_sent + 2;
        shift = reset_block + 1;
        if (reset_block + 1 >= case_blocks)
          fail($sformatf("case pair too short for the sample reset at block %0d", reset_block));
        read_reg(AID_LATE, late_before);

        // first descriptor of the second pass, held until its block
        rerun_started = 0;
        descriptors_done = 0;
        fork
          begin
            u_aid.send_descriptor(retag(aiding[0], shift), aiding[1], aiding[2], aiding[3], 0, taken);
            while (!rerun_started) @(posedge core_clk);
            send_case_descriptors(1, shift);
          end
        join_none
        traffic_on = 1;
        fork ahb_traffic(); join_none

        // reset 300 samples into the block
        while (u_samples.samples_sent < reset_block * 1024 + 300) @(posedge sample_clk);
        #(sample_period * 0.4);
        sample_rst_n = 0;
        start_phase(0, shift, 1);
        #(1500.0);
        read_reg(BLOCK, block);
        if (!block[9] || !block[8] || block[7:0] != reset_block - 1)
          fail($sformatf("BLOCK %h in the sample reset, expected bits 9 and 8 and block %0d", block, reset_block - 1));

        // the block in progress is given up by the end of the pass in progress at the latest, well
        // before its other passes would have ended
        #(core_period * 1100 - 1500.0);
        read_reg(BLOCK, block);
        read_reg(BUSY_CYCLES, busy_first);
        #(1000.0);
        read_reg(BUSY_CYCLES, busy_second);
        if (block[10] || busy_second != busy_first)
          fail($sformatf("block still in progress 1,100 cycles into the sample reset: BLOCK %h, BUSY_CYCLES %0d then %0d",
                         block, busy_first, busy_second));
        stop_traffic();
        u_sink.release_cut();

        // release; the sample on the port at the release is the first of 1,024 from then on
        @(posedge sample_clk);
        #(sample_period * 0.75);
        sample_rst_n = 1;
        u_samples.start(0, 1023);
        u_samples.restart_at_capture = 1;
        complete_block(reset_block, "release of sample_rst_n", lost);

        // the case again, numbered on
        u_samples.restart_count();
        rerun_started = 1;
        u_samples.start(0, case_blocks * 1024);
        wait_reports("reset_sample");
        while (!descriptors_done) @(posedge core_clk);
        while (u_samples.running()) @(posedge core_clk);
        drain(block_cycles() + 2000);
        expect_counters(late_before + late_expected, 0, 0, 0);
      end

      default: begin
        // reset_fabric: fabric reset while a code write waits for the core, a report is held in the port, a
        // descriptor waits for its block and samples flow
        // checks the cut write either performed or not (never anything else), hreadyout high, hresp and
        // ahb_irq low in the reset, a write and a read of WIN_ENABLE pipelined from the first cycle after
        // the release (OKAY, no wait state, value read back), every fabric register at 0, core registers
        // kept, window 4 unloaded and window 3 kept once the engine has stopped, the engine idle with ENABLE
        // low (BUSY_CYCLES still over a block), and the case sent again after enabling gives every expected
        // report (earlier reports are checked for form only)
        // does not check how far the block in progress got before the engine stopped
        logic [31:0] data;
        logic [31:0] old_word;
        logic [31:0] late_before;
        logic [31:0] loaded_before;
        logic [31:0] busy_first;
        logic [31:0] busy_second;
        logic [31:0] block;
        logic        write_error;
        logic        read_error;
        logic        error;
        logic        aborted;
        logic        taken;
        bit          rerun_started;
        int          write_waits;
        int          read_waits;
        int          write_ticket;
        int          read_ticket;
        int          waits;
        int          reset_block;
        int          shift;
        int          slot;
        longint      reset_cycle;
        logic [15:0] spare_word;

        reset_block = u_samples.blocks_sent + 2;
        shift = reset_block + 1;
        if (reset_block + 1 >= case_blocks)
          fail($sformatf("case pair too short for the fabric reset at block %0d", reset_block));
        slot = unused_slot();
        spare_word = CODE + 16'(512 * slot + 8 * 9 + 4);
        read_reg(spare_word, old_word);
        read_reg(AID_LATE, late_before);
        read_reg(LOADED, loaded_before);

        descriptors_done = 0;
        rerun_started = 0;
        fork
          begin
            u_aid.send_descriptor(retag(aiding[0], shift), aiding[1], aiding[2], aiding[3], 0, taken);
            while (!rerun_started) @(posedge core_clk);
            send_case_descriptors(1, shift);
          end
        join_none

        // the stream goes on into the second pass without a gap
        u_samples.stop_after = reset_block + 1;
        u_samples.queue_stream(0, case_blocks * 1024);
        fork
          begin
            while (u_samples.streams_started == 0) @(posedge sample_clk);
            rerun_started = 1;
          end
        join_none
        traffic_on = 1;
        fork ahb_traffic(); join_none
        while (u_samples.samples_sent < reset_block * 1024 + 300) @(posedge sample_clk);
        stop_traffic();

        fork
          u_ahb.transfer(spare_word, 1, 3'd2, 2'b10, 32'h0BAD_CAFE, data, error, waits, aborted);
          begin
            do @(posedge fabric_clk); while (!(u_ahb.in_data && !ahb_hreadyout));
            #(fabric_period * 0.3);
            u_ahb.assert_reset();
            reset_cycle = core_cycle;
          end
        join
        if (!aborted) fail($sformatf("code write waiting for the core ended before the fabric reset (error %b)", error));
        start_phase(0, shift, 1);
        repeat (20) begin
          @(posedge fabric_clk);
          if (!ahb_hreadyout || ahb_hresp || ahb_irq)
            fail($sformatf("in the fabric reset: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
        end

        // release in step with the clock, with a write and a pipelined read on the bus at once
        write_ticket = u_ahb.post_transfer(WIN_ENABLE, 1, params[3], 0);
        read_ticket = u_ahb.post_transfer(WIN_ENABLE, 0, 0, 1);
        u_ahb.release_reset();
        u_sink.release_cut();
        u_ahb.collect(write_ticket, data, write_error, write_waits, aborted);
        u_ahb.collect(read_ticket, data, read_error, read_waits, aborted);
        if (write_error || read_error || write_waits != 0 || read_waits != 0 || data !== (params[3] & 32'hFFF))
          fail($sformatf("first transfers after the fabric reset: write error %b waits %0d, read error %b waits %0d data %h",
                         write_error, write_waits, read_error, read_waits, data));
        expect_reg(ID, ID_VALUE, "ID after the fabric reset");
        expect_reg(CTRL, 0, "CTRL after the fabric reset");
        expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after the fabric reset");
        expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after the fabric reset");
        if (ahb_irq) fail("ahb_irq high after the fabric reset");
        expect_reg(AID_LATE, late_before, "AID_LATE after the fabric reset");
        expect_reg(OVERRUNS, 0, "OVERRUNS after the fabric reset");
        read_reg(spare_word, data);
        if (data !== old_word && data !== 32'h0BAD_CAFE)
          fail($sformatf("code word cut by the fabric reset reads %h, neither %h nor %h", data, old_word, 32'h0BAD_CAFE));

        // the reset falls about 700 cycles into the pass of window 3 over block reset_block - 1, so the
        // block is given up before the pass of window 4; read after the pass of window 3 has ended and
        // before the next block completes
        if (loaded_before != 32'h18) fail($sformatf("LOADED %h before the fabric reset, expected 18", loaded_before));
        while (core_cycle < reset_cycle + 700) @(posedge core_clk);
        expect_reg(LOADED, 32'h08, "LOADED once the engine has stopped after the fabric reset");

        // idle with ENABLE low over the completion of a block
        while (!rerun_started || core_cycle < reset_cycle + 1300) @(posedge core_clk);
        read_reg(BUSY_CYCLES, busy_first);
        while (u_samples.samples_sent < 700) @(posedge sample_clk);
        read_reg(BUSY_CYCLES, busy_second);
        read_reg(BLOCK, block);
        if (busy_second != busy_first)
          fail($sformatf("BUSY_CYCLES went from %0d to %0d with ENABLE low", busy_first, busy_second));
        if (block[10] || block[7:0] != reset_block)
          fail($sformatf("BLOCK %h with ENABLE low, expected block %0d and none in progress", block, reset_block));

        u_ahb.write(IRQ_ENABLE, 32'h7);
        u_ahb.write(CTRL, params[2]);
        if (u_samples.blocks_sent != 0)
          fail("block completed before the engine was enabled again");

        wait_reports("reset_fabric");
        while (!descriptors_done) @(posedge core_clk);
        while (u_samples.running()) @(posedge core_clk);
        drain(block_cycles() + 2000);
        expect_counters(late_before + late_expected, 0, 0, 0);
      end
    endcase
  endtask

  // fabric edges since fabric_rst_n rose, the first of them with core_rst_n high as well, and the one that
  // took the last address phase
  int fabric_edge = 0;
  int both_up_edge = 0;
  int fabric_address_edge = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_edge = 0;
      both_up_edge = 0;
    end else begin
      fabric_edge = fabric_edge + 1;
      if (!core_rst_n)
        both_up_edge = 0;
      else if (both_up_edge == 0)
        both_up_edge = fabric_edge;
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout)
      fabric_address_edge = fabric_edge;
  end

  // a core access starts on the edge after its address phase, but not before the seventh edge after
  // fabric_rst_n rises, and is served when it starts on the seventh edge after both resets are high or later
  localparam int FIRST_START_EDGE = 7;
  localparam int SERVED_EDGE = 7;

  // fabric_rst_n rises at the falling edge of fabric_clk three cycles ahead, and core_rst_n, when it is
  // reset too, core_offset ns from then (from -55 on); the code write has its address phase on edge
  // address_wanted after the release of fabric_rst_n
  task automatic release_write(input bit core_reset, input real core_offset, input int address_wanted,
                               input logic [15:0] word, input logic [31:0] value, inout logic [31:0] word_value,
                               output string answer);
    realtime     release_time;
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          waits;
    int          ticket;
    int          start_edge;
    string       expected;

    ticket = 0;
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    u_ahb.assert_reset();
    if (core_reset) core_rst_n = 0;
    repeat (3) @(posedge fabric_clk);
    @(negedge fabric_clk);
    release_time = $realtime + 3 * fabric_period;
    fork
      begin
        #(2 * fabric_period + 1.0);
        u_ahb.release_reset();
        if (address_wanted == 1)
          ticket = u_ahb.post_transfer(word, 1, value, 0);
      end
      if (core_reset) begin
        #(release_time + core_offset - $realtime);
        core_rst_n = 1;
      end
      if (address_wanted > 1) begin
        #(release_time + (address_wanted - 2) * fabric_period + 1.0 - $realtime);
        ticket = u_ahb.post_transfer(word, 1, value, 0);
      end
    join
    u_ahb.collect(ticket, data, error, waits, aborted);
    if (fabric_address_edge != address_wanted)
      fail($sformatf("code write meant for edge %0d after the fabric release taken on edge %0d", address_wanted,
                     fabric_address_edge));

    start_edge = fabric_address_edge + 1;
    if (start_edge < FIRST_START_EDGE) start_edge = FIRST_START_EDGE;
    answer = aborted ? "no answer" : error ? "ERROR" : "OKAY";
    expected = (both_up_edge != 0 && start_edge >= both_up_edge + SERVED_EDGE - 1) ? "OKAY" : "ERROR";
    if (answer != expected)
      fail($sformatf("core_rst_n %s at %0.1f ns: code write on edge %0d after the fabric release answered %s, expected %s",
                     core_reset ? "released" : "not reset", core_offset, fabric_address_edge, answer, expected));
    if (answer == "OKAY" && fabric_address_edge + waits + 1 <= start_edge)
      fail($sformatf("code write on edge %0d after the fabric release ended on edge %0d, before its start on edge %0d",
                     fabric_address_edge, fabric_address_edge + waits + 1, start_edge));
    if (answer == "OKAY") word_value = value;

    // read back once both resets are high and the link is up
    while (both_up_edge == 0 || fabric_edge < both_up_edge + SERVED_EDGE) @(posedge fabric_clk);
    expect_reg(word, word_value, $sformatf("code word after a write on edge %0d", fabric_address_edge));
  endtask

  // a malformed beat aimed at edge wanted of core_clk counted from the first rising edge after fabric_rst_n
  // rises (0 that edge, -1 the one before), with core_rst_n released three cycles of fabric_clk before
  // fabric_rst_n when core_first is set; the beat goes one edge later when aid_ready is low at the edge aimed
  // at; the release is kept more than 1 ns away from every rising edge of core_clk
  task automatic release_event(input bit core_first, input int wanted, output int taken_edge);
    realtime     release_time;
    realtime     first_edge;
    realtime     target;
    realtime     phase;
    logic [31:0] malformed_before;
    logic [31:0] malformed_after;
    logic [31:0] status;
    logic        taken;
    int          ticket;

    ticket = 0;
    read_reg(AID_MALFORMED, malformed_before);
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    u_ahb.assert_reset();
    if (core_first) begin
      core_rst_n = 0;
      malformed_before = 0;
    end
    repeat (3) @(posedge fabric_clk);
    do begin
      @(negedge fabric_clk);
      release_time = $realtime + 3 * fabric_period;
      phase = release_time - u_aid.rise_time;
      while (phase >= core_period) phase -= core_period;
    end while (phase < 1.0 || phase > core_period - 1.0);
    first_edge = release_time + core_period - phase;
    target = first_edge + wanted * core_period;
    fork
      begin
        #(2 * fabric_period + 1.0);
        u_ahb.release_reset();
      end
      if (core_first) begin
        #(1.0);
        core_rst_n = 1;
      end
      begin
        #(target - core_period + 0.5 - $realtime);
        if (!aid_ready) #(core_period);
        ticket = u_aid.post_beat(64'h0, 0);
      end
    join
    u_aid.collect(ticket, taken);
    taken_edge = int'((u_aid.taken_time - first_edge) / core_period);

    repeat (8) @(posedge fabric_clk);
    read_reg(IRQ_STATUS, status);
    read_reg(AID_MALFORMED, malformed_after);
    if (malformed_after != malformed_before + 1)
      fail($sformatf("AID_MALFORMED %0d after a beat taken on edge %0d of the fabric release, expected %0d",
                     malformed_after, taken_edge, malformed_before + 1));
    if (status != ((taken_edge >= 1) ? 32'h2 : 32'h0))
      fail($sformatf("IRQ_STATUS %h after a malformed beat taken on edge %0d of core_clk after the fabric release%s",
                     status, taken_edge, core_first ? " behind core_rst_n" : ""));
  endtask

  // reset_release: releases of fabric_rst_n alone and of both resets in either order, with core_rst_n at
  // phases of fabric_clk from about three cycles before fabric_rst_n to five after it
  // checks that a code write with its address phase on each of the first ten edges of fabric_clk after
  // fabric_rst_n rises is performed with OKAY when it starts (on the edge after its address phase, or the
  // seventh edge if later) on or after the sixth edge with both resets high, and otherwise ends with ERROR
  // and is not performed; that a malformed beat taken on the edges of core_clk around the release of
  // fabric_rst_n, alone or after core_rst_n, is counted in AID_MALFORMED every time but sets the aiding bit
  // only when taken on the second rising edge after the release or later (edges -2 to 1 at least once each);
  // and that a malformed beat offered while core_rst_n is held after fabric_rst_n sets the aiding bit
  // does not check a release within the synchroniser's recovery or removal time, or other events at the
  // release
  task automatic run_release();
    real         core_offsets [0:13] = '{-45.0, -25.0, -5.0, 6.0, 16.0, 26.0, 36.0, 46.0, 56.0, 66.0, 76.0, 86.0,
                                         96.0, 106.0};
    logic [15:0] word;
    logic [31:0] word_value;
    logic [31:0] status;
    logic        taken;
    string       answer;
    string       answers;
    int          seen [-3:3];
    int          taken_edge;
    int          ticket;

    word = CODE + 16'(512 * 15 + 8 * 7);
    read_reg(word, word_value);

    // fabric_rst_n alone
    answers = "";
    for (int edge_number = 1; edge_number <= 10; edge_number++) begin
      release_write(0, 0.0, edge_number, word, 32'hFAB0_0000 + 32'(edge_number), word_value, answer);
      answers = {answers, " ", answer};
    end
    $display("[%0t] fabric_rst_n alone, code writes on edges 1 to 10:%s", $time, answers);

    // both, core_rst_n released before or after fabric_rst_n
    foreach (core_offsets[c]) begin
      answers = "";
      for (int edge_number = 1; edge_number <= 10; edge_number++) begin
        release_write(1, core_offsets[c], edge_number, word, 32'hB070_0000 + 32'(256 * c + edge_number), word_value,
                      answer);
        answers = {answers, " ", answer};
      end
      $display("[%0t] core_rst_n at %0.1f ns from fabric_rst_n, code writes on edges 1 to 10:%s", $time,
               core_offsets[c], answers);
    end

    // events around the release of fabric_rst_n, alone and behind core_rst_n
    for (int k = -3; k <= 3; k++) seen[k] = 0;
    for (int trial = 0; trial < 48; trial++) begin
      release_event(0, trial % 6 - 3, taken_edge);
      if (taken_edge >= -3 && taken_edge <= 3) seen[taken_edge]++;
      if (trial >= 11 && seen[-2] != 0 && seen[-1] != 0 && seen[0] != 0 && seen[1] != 0) break;
    end
    $display("[%0t] malformed beats taken on edges -3 to 3 of the fabric release: %0d %0d %0d %0d %0d %0d %0d", $time,
             seen[-3], seen[-2], seen[-1], seen[0], seen[1], seen[2], seen[3]);
    if (seen[-2] == 0 || seen[-1] == 0 || seen[0] == 0 || seen[1] == 0)
      fail("malformed beats missed an edge from -2 to 1 of the fabric release");
    for (int wanted = -2; wanted <= 2; wanted++)
      release_event(1, wanted, taken_edge);

    // a beat waiting for core_rst_n, released after fabric_rst_n
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    u_ahb.assert_reset();
    core_rst_n = 0;
    repeat (3) @(posedge fabric_clk);
    u_ahb.release_reset();
    repeat (3) @(posedge fabric_clk);
    ticket = u_aid.post_beat(64'h0, 0);
    repeat (2) @(posedge fabric_clk);
    #(fabric_period * 0.45);
    core_rst_n = 1;
    u_aid.collect(ticket, taken);
    repeat (8) @(posedge fabric_clk);
    expect_reg(AID_MALFORMED, 1, "AID_MALFORMED after a beat held by core_rst_n");
    read_reg(IRQ_STATUS, status);
    if (status != 32'h2)
      fail($sformatf("IRQ_STATUS %h after a malformed beat held by core_rst_n behind fabric_rst_n", status));
  endtask

  // registers: reset values, access types, errors, interrupts and the code memory
  // checks every register's reset value and its wait states (none in the fabric domain, some in the
  // core's), RW masks, R registers unchanged by writes, ERROR for unmapped, unaligned and other-size
  // accesses with nothing changed, IDLE, BUSY and unselected transfers ignored, an address phase held
  // by another slave's wait state taken once, fabric and code reads and writes pipelined behind ERROR
  // responses served in full, W1C and ahb_irq with the aiding event, code words of both halves in four
  // slots, and code reads and writes while the pair case runs with every report as expected
  // does not check an event and a W1C write in the same cycle, or counter saturation
  task automatic run_registers();
    logic [15:0] fabric_regs [0:4];
    logic [15:0] core_regs [0:6];
    logic [31:0] masks [0:4];
    logic [31:0] patterns [0:3];
    logic [15:0] unmapped [0:11];
    logic [15:0] unaligned [0:5];
    logic [2:0]  sizes [0:4];
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic        taken;
    int          waits;
    int          slots [0:3];
    int          rows [0:4];
    int          slot;

    fabric_regs = '{ID, CTRL, WIN_ENABLE, IRQ_STATUS, IRQ_ENABLE};
    masks = '{32'h0, 32'h00FF_1F01, 32'h0000_0FFF, 32'h0, 32'h0000_0007};
    core_regs = '{BLOCK, OVERRUNS, AID_LATE, AID_MALFORMED, RPT_DROPPED, LOADED, BUSY_CYCLES};
    patterns = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0};
    unmapped = '{16'h014, 16'h018, 16'h0F0, 16'h0FC, 16'h11C, 16'h120, 16'h1FC, 16'h200, 16'h4000,
                 16'h7FFC, 16'hA000, 16'hFFFC};
    unaligned = '{16'h005, 16'h006, 16'h007, 16'h102, 16'h8001, 16'h8006};
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};

    // reset values and wait states
    for (int k = 0; k < 5; k++) begin
      u_ahb.transfer(fabric_regs[k], 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
      if (error || waits != 0 || data !== (k == 0 ? ID_VALUE : 32'h0))
        fail($sformatf("register 0x%03h after reset: %h, error %b, %0d wait states", fabric_regs[k], data, error, waits));
    end
    for (int k = 0; k < 7; k++) begin
      u_ahb.transfer(core_regs[k], 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
      if (error || waits == 0 || data !== 32'h0)
        fail($sformatf("register 0x%03h after reset: %h, error %b, %0d wait states", core_regs[k], data, error, waits));
    end
    if (ahb_irq) fail("ahb_irq high after reset");

    // read-write masks
    for (int k = 1; k < 5; k++) begin
      if (k == 3) continue;
      for (int p = 0; p < 4; p++) begin
        u_ahb.write(fabric_regs[k], patterns[p]);
        expect_reg(fabric_regs[k], patterns[p] & masks[k], "read-write register");
      end
    end
    u_ahb.write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_reg(IRQ_STATUS, 0, "IRQ_STATUS after writing ones with no event");

    // read-only registers keep their values
    u_ahb.transfer(ID, 1, 3'd2, 2'b10, 32'h0, data, error, waits, aborted);
    expect_reg(ID, ID_VALUE, "ID after a write");
    for (int k = 0; k < 7; k++) begin
      u_ahb.transfer(core_regs[k], 1, 3'd2, 2'b10, 32'hFFFF_FFFF, data, error, waits, aborted);
      expect_reg(core_regs[k], 0, "read-only core register after a write");
    end

    // errors change nothing
    u_ahb.write(CTRL, 32'h00AB_0000);
    u_ahb.write(WIN_ENABLE, 32'h5A5);
    u_ahb.write(IRQ_ENABLE, 32'h0);
    u_ahb.write(CODE + 16'h0010, 32'h1234_5678);
    for (int k = 0; k < 12; k++) begin
      u_ahb.transfer(unmapped[k], 1, 3'd2, 2'b10, 32'hFFFF_FFFF, data, error, waits, aborted);
      if (!error) fail($sformatf("write to unmapped 0x%04h answered OKAY", unmapped[k]));
      u_ahb.transfer(unmapped[k], 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
      if (!error) fail($sformatf("read of unmapped 0x%04h answered OKAY", unmapped[k]));
    end
    for (int k = 0; k < 6; k++) begin
      u_ahb.transfer(unaligned[k], 1, 3'd2, 2'b10, 32'hFFFF_FFFF, data, error, waits, aborted);
      if (!error) fail($sformatf("unaligned write to 0x%04h answered OKAY", unaligned[k]));
      u_ahb.transfer(unaligned[k], 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
      if (!error) fail($sformatf("unaligned read of 0x%04h answered OKAY", unaligned[k]));
    end
    for (int k = 0; k < 5; k++) begin
      u_ahb.transfer(CTRL, 1, sizes[k], 2'b10, 32'hFFFF_FFFF, data, error, waits, aborted);
      if (!error) fail($sformatf("CTRL write of size %0d answered OKAY", sizes[k]));
      u_ahb.transfer(CTRL, 0, sizes[k], 2'b10, 0, data, error, waits, aborted);
      if (!error) fail($sformatf("CTRL read of size %0d answered OKAY", sizes[k]));
      u_ahb.transfer(CODE + 16'h0010, 1, sizes[k], 2'b10, 32'hFFFF_FFFF, data, error, waits, aborted);
      if (!error) fail($sformatf("code write of size %0d answered OKAY", sizes[k]));
    end
    expect_reg(CTRL, 32'h00AB_0000, "CTRL after refused accesses");
    expect_reg(WIN_ENABLE, 32'h5A5, "WIN_ENABLE after refused accesses");
    expect_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused accesses");
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after refused accesses");
    expect_reg(CODE + 16'h0010, 32'h1234_5678, "code word after refused accesses");

    // transfers that are not transfers
    u_ahb.transfer(WIN_ENABLE, 1, 3'd2, 2'b00, 32'h0FF, data, error, waits, aborted);
    u_ahb.transfer(WIN_ENABLE, 1, 3'd2, 2'b01, 32'h0FF, data, error, waits, aborted);
    u_ahb.select = 0;
    u_ahb.transfer(WIN_ENABLE, 1, 3'd2, 2'b10, 32'h0FF, data, error, waits, aborted);
    u_ahb.select = 1;
    expect_reg(WIN_ENABLE, 32'h5A5, "WIN_ENABLE after IDLE, BUSY and unselected writes");

    // address phase held by another slave's wait state
    @(posedge fabric_clk);
    u_ahb.other_ready <= 0;
    fork
      u_ahb.write(WIN_ENABLE, 32'h3C3);
      begin
        repeat (4) @(posedge fabric_clk);
        u_ahb.other_ready <= 1;
      end
    join
    expect_reg(WIN_ENABLE, 32'h3C3, "WIN_ENABLE written during another slave's wait state");

    // transfers whose address phase meets the second cycle of an ERROR response, each served in full
    begin
      logic [15:0] behind_addr [0:7];
      logic        behind_write [0:7];
      logic [31:0] behind_data [0:7];
      int          behind_ticket [0:7];
      behind_addr = '{16'h0014, WIN_ENABLE, 16'h0200, WIN_ENABLE, 16'h4000, CODE + 16'h0018, 16'h0102,
                      CODE + 16'h0018};
      behind_write = '{1, 1, 0, 0, 1, 1, 0, 0};
      behind_data = '{32'hFFFF_FFFF, 32'h6E1, 0, 0, 32'hFFFF_FFFF, 32'hA5C3_0F96, 0, 0};
      for (int k = 0; k < 8; k++)
        behind_ticket[k] = u_ahb.post_transfer(behind_addr[k], behind_write[k], behind_data[k], k != 0);
      for (int k = 0; k < 8; k++) begin
        u_ahb.collect(behind_ticket[k], data, error, waits, aborted);
        if (k % 2 == 0 && !error)
          fail($sformatf("refused transfer to 0x%04h answered OKAY", behind_addr[k]));
        if (k % 2 == 1 && (error || aborted))
          fail($sformatf("transfer to 0x%04h right behind an ERROR response: error %b", behind_addr[k], error));
        if (k == 3 && data !== 32'h6E1)
          fail($sformatf("WIN_ENABLE read right behind an ERROR response: %h, expected 6e1", data));
        if (k == 7 && data !== 32'hA5C3_0F96)
          fail($sformatf("code read right behind an ERROR response: %h, expected a5c30f96", data));
      end
    end
    expect_reg(WIN_ENABLE, 32'h6E1, "WIN_ENABLE written right behind an ERROR response");
    expect_reg(CODE + 16'h0018, 32'hA5C3_0F96, "code word written right behind an ERROR response");
    u_ahb.write(WIN_ENABLE, 0);
    u_ahb.write(CTRL, 0);

    // code memory, both halves
    slots = '{0, 7, 8, 15};
    rows = '{0, 1, 31, 62, 63};
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 5; r++) begin
        logic [31:0] low;
        logic [31:0] high;
        low = 32'h9E37_79B9 * (s * 64 + rows[r] + 1);
        high = 32'h7F4A_7C15 ^ low;
        if (rows[r] == 63) high[31:28] = 0;
        u_ahb.write(CODE + 16'(512 * slots[s] + 8 * rows[r]), low);
        u_ahb.write(CODE + 16'(512 * slots[s] + 8 * rows[r] + 4), high);
      end
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 5; r++) begin
        logic [31:0] low;
        logic [31:0] high;
        low = 32'h9E37_79B9 * (s * 64 + rows[r] + 1);
        high = 32'h7F4A_7C15 ^ low;
        if (rows[r] == 63) high[31:28] = 0;
        u_ahb.transfer(CODE + 16'(512 * slots[s] + 8 * rows[r]), 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
        if (error || data !== low || waits == 0)
          fail($sformatf("code slot %0d row %0d bits 31:0: %h, expected %h (error %b, %0d wait states)",
                         slots[s], rows[r], data, low, error, waits));
        u_ahb.transfer(CODE + 16'(512 * slots[s] + 8 * rows[r] + 4), 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
        if (rows[r] == 63) data[31:28] = 0;
        if (error || data !== high)
          fail($sformatf("code slot %0d row %0d bits 63:32: %h, expected %h (error %b)", slots[s], rows[r], data, high, error));
      end

    // W1C and the interrupt line with the aiding event
    u_aid.send_beat(64'h0000_0000_0000_0001, 400, taken);
    if (!taken) fail("beat without the marker not taken while beat 0 is expected");
    repeat (10) @(posedge core_clk);
    expect_reg(AID_MALFORMED, 1, "AID_MALFORMED after a stray beat");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after a stray beat");
    if (ahb_irq) fail("ahb_irq high with IRQ_ENABLE 0");
    u_ahb.write(IRQ_ENABLE, 32'h2);
    repeat (3) @(posedge fabric_clk);
    if (!ahb_irq) fail("ahb_irq low with the aiding bit set and enabled");
    u_ahb.write(IRQ_ENABLE, 32'h5);
    repeat (3) @(posedge fabric_clk);
    if (ahb_irq) fail("ahb_irq high with the aiding bit set and not enabled");
    u_ahb.write(IRQ_ENABLE, 32'h7);
    u_ahb.write(IRQ_STATUS, 32'h5);
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing other bits");
    repeat (3) @(posedge fabric_clk);
    if (!ahb_irq) fail("ahb_irq low with the aiding bit set and enabled");
    u_ahb.write(IRQ_STATUS, 32'h2);
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    repeat (3) @(posedge fabric_clk);
    if (ahb_irq) fail("ahb_irq high after W1C");

    // code accesses while the engine runs
    setup_case();
    slot = unused_slot();
    u_samples.restart_count();
    start_phase(0, 0, 0);
    fork
      u_samples.send_blocks(0, case_blocks);
      send_case_descriptors(0, 0);
    join_none
    while (reports_matched < reports_expected || u_samples.running()) begin
      check_codes("while running");
      for (int r = 0; r < 64; r++) begin
        logic [31:0] word;
        word = 32'(r) * 32'h0101_0101 ^ 32'(core_cycle);
        u_ahb.write(CODE + 16'(512 * slot + 8 * r), word);
        u_ahb.transfer(CODE + 16'(512 * slot + 8 * r), 0, 3'd2, 2'b10, 0, data, error, waits, aborted);
        if (error || data !== word || waits == 0)
          fail($sformatf("code word of slot %0d row %0d while running: %h, expected %h (error %b, %0d wait states)",
                         slot, r, data, word, error, waits));
      end
    end
    wait_reports("registers");
    drain(block_cycles() + 2000);
    expect_counters(late_expected, 1, 0, 0);
    expect_reg(LOADED, case_windows(), "LOADED");
  endtask

  // framing: malformed, early and late descriptors, and reports under back-pressure
  // checks that a stray beat, descriptors cut by a marked beat in the place of beat 1, 2 or 3, and
  // descriptors with each bad field are discarded (LOADED) and counted once each in AID_MALFORMED with
  // the aiding interrupt, while the descriptors that cut them apply; an early descriptor is taken only
  // once its block has started; a late one counts in AID_LATE and does not apply; the single case
  // under random rpt_ready gives every expected report; the windows loaded here are not enabled, so
  // the first block that starts after each of them is loaded unloads it
  // does not check a marked beat offered while beat 3 is held
  task automatic run_framing();
    logic [63:0] good [0:3];
    logic [31:0] loaded;
    logic [31:0] block;
    logic [31:0] data;
    logic        taken;
    int          spare [0:5];
    int          count;
    int          malformed;
    int          last;

    count = 0;
    for (int w = 0; w < 12 && count < 6; w++)
      if (!case_windows()[w] && !params[3][w]) begin
        spare[count] = w;
        count++;
      end
    if (count < 6) fail("framing needs six windows outside the case");
    good[0] = aiding[0];
    good[1] = aiding[1];
    good[2] = aiding[2];
    good[3] = aiding[3];
    good[0][55:48] = 0;
    loaded = 0;
    malformed = 0;

    // stray beat
    u_aid.send_beat(good[1], 400, taken);
    malformed++;
    repeat (10) @(posedge core_clk);
    expect_reg(AID_MALFORMED, malformed, "AID_MALFORMED after a stray beat");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after a stray beat");
    u_ahb.write(IRQ_STATUS, 32'h2);

    // a marked beat in the place of beat 1, 2 and 3 cuts the descriptor and starts the next
    for (int place = 1; place < 4; place++) begin
      logic [63:0] cut0;
      logic [63:0] next0;
      cut0 = good[0];
      cut0[59:56] = 4'(spare[0]);
      next0 = good[0];
      next0[59:56] = 4'(spare[place]);
      u_aid.send_beat(cut0, 400, taken);
      for (int b = 1; b < place; b++) u_aid.send_beat(good[b], 400, taken);
      u_aid.send_descriptor(next0, good[1], good[2], good[3], 400, taken);
      if (!taken) fail($sformatf("descriptor after a cut at beat %0d not taken", place));
      malformed++;
      loaded[spare[place]] = 1;
      repeat (10) @(posedge core_clk);
      expect_reg(AID_MALFORMED, malformed, $sformatf("AID_MALFORMED after a cut at beat %0d", place));
      expect_reg(LOADED, loaded, $sformatf("LOADED after a cut at beat %0d", place));
    end

    // bad fields
    for (int k = 0; k < 8; k++) begin
      logic [63:0] beat0;
      logic [63:0] beat3;
      beat0 = good[0];
      beat0[59:56] = 4'(spare[0]);
      beat3 = good[3];
      case (k)
        0: beat0[59:56] = 4'd12;
        1: beat0[59:56] = 4'd15;
        2: beat0[42:38] = 5'd0;
        3: beat0[42:38] = 5'd26;
        4: beat0[37:30] = 8'd0;
        5: beat0[29:25] = 5'd25;
        6: beat3[35:24] = 12'd4092;
        7: beat3[35:24] = 12'd4095;
      endcase
      u_aid.send_descriptor(beat0, good[1], good[2], beat3, 400, taken);
      if (!taken) fail($sformatf("descriptor with bad field %0d not taken", k));
      malformed++;
      repeat (10) @(posedge core_clk);
      expect_reg(AID_MALFORMED, malformed, $sformatf("AID_MALFORMED after bad field %0d", k));
      expect_reg(LOADED, loaded, $sformatf("LOADED after bad field %0d", k));
    end
    read_reg(IRQ_STATUS, data);
    if (data[1] != 1) fail("aiding interrupt not set by malformed descriptors");

    // the case under random back-pressure
    u_sink.mode = 1;
    u_sink.ready_pct = 45;
    setup_case();
    u_samples.restart_count();
    start_phase(0, 0, 0);
    fork
      u_samples.send_blocks(0, case_blocks);
      send_case_descriptors(0, 0);
    join_none
    while (!descriptors_done) @(posedge core_clk);

    // early: held until its block starts
    read_reg(BLOCK, block);
    last = block[8] ? int'(block[7:0]) : -1;
    if (last + 3 >= case_blocks) fail("case single too short for the early descriptor");
    good[0][59:56] = 4'(spare[4]);
    good[0][55:48] = 8'(last + 3);
    u_aid.send_descriptor(good[0], good[1], good[2], good[3], 0, taken);
    if (u_samples.blocks_sent != last + 3)
      fail($sformatf("descriptor for block %0d taken when %0d blocks were sent", last + 3, u_samples.blocks_sent));
    loaded[spare[4]] = 1;

    // late: dropped
    read_reg(BLOCK, block);
    good[0][59:56] = 4'(spare[5]);
    good[0][55:48] = 8'(block[7:0] - 10);
    u_aid.send_descriptor(good[0], good[1], good[2], good[3], 400, taken);
    if (!taken) fail("late descriptor not taken");
    repeat (10) @(posedge core_clk);
    read_reg(IRQ_STATUS, data);
    if (data[1] != 1) fail("aiding interrupt not set by a late descriptor");

    wait_reports("framing");
    while (u_samples.running()) @(posedge core_clk);
    drain(block_cycles() + 2000);
    expect_counters(late_expected + 1, malformed, 0, 0);
    if (loaded & case_windows()) fail("framing loads a window of the case");
    expect_reg(LOADED, case_windows(), "LOADED after blocks with the spare windows disabled");
  endtask

  // events: overruns and dropped reports
  // checks that with twelve windows and a block every 900 core cycles every block completed while the
  // one before runs counts one overrun, with the overrun interrupt and W1C, BLOCK and BUSY_CYCLES
  // following; that the first overrun, in the pass of window 0, unloads the eleven windows whose passes
  // had not started (LOADED, aiding interrupt), so each later block takes one pass; that rpt_ready held
  // low while later dwells of two windows complete drops reports, counted in RPT_DROPPED with the report interrupt, and that the reports then delivered keep each
  // window's dwell order with exactly the dropped dwells missing
  // does not check report contents, since the descriptors here are the bench's own
  task automatic run_events();
    logic [31:0] block;
    logic [31:0] busy;
    logic [31:0] dropped;
    logic        taken;
    int          period_cycles;
    int          count_before;
    int          dwell_before [0:11];
    int          missing;
    int          received;

    load_codes();
    u_ahb.write(IRQ_ENABLE, 32'h1);
    u_ahb.write(WIN_ENABLE, 32'hFFF);
    u_ahb.write(CTRL, params[2]);
    for (int d = 0; d < descriptors && d < 12; d++) begin
      logic [63:0] beat0;
      beat0 = aiding[4 * d];
      beat0[55:48] = 0;
      u_aid.send_descriptor(beat0, aiding[4 * d + 1], aiding[4 * d + 2], aiding[4 * d + 3], 2000, taken);
      if (!taken) fail($sformatf("descriptor %0d for block 0 not taken before any block", d));
    end
    repeat (10) @(posedge core_clk);
    expect_reg(LOADED, case_windows(), "LOADED before the overrun test");

    // overruns: a block lasts between 5/6 and one pass, so each block completes in the pass over the
    // block before it and never two in one pass, and after the first overrun every block holds the
    // single pass of window 0 from the end of the pass before
    set_sample_period(7.5);
    period_cycles = int'(1024.0 * sample_period / core_period);
    u_samples.restart_count();
    u_samples.send_blocks(0, 6);
    do begin
      repeat (200) @(posedge core_clk);
      read_reg(BLOCK, block);
    end while (block[10]);
    expect_reg(OVERRUNS, 5, "OVERRUNS after six blocks");
    expect_reg(BLOCK, 32'h105, "BLOCK after six blocks");
    expect_reg(LOADED, 32'h1, "LOADED after an overrun in the pass of window 0");
    read_reg(BUSY_CYCLES, busy);
    if (busy < 6 * 1024 - 20 || busy > 6 * 1024 + 1200)
      fail($sformatf("BUSY_CYCLES %0d, expected about %0d with a block every %0d cycles", busy, 6 * 1024,
                     period_cycles));
    expect_reg(IRQ_STATUS, 32'h3, "IRQ_STATUS after overruns");
    if (!ahb_irq) fail("ahb_irq low with the overrun bit set and enabled");
    u_ahb.write(IRQ_STATUS, 32'h1);
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after W1C of the overrun bit");
    u_ahb.write(IRQ_STATUS, 32'h2);
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    repeat (3) @(posedge fabric_clk);
    if (ahb_irq) fail("ahb_irq high after W1C");

    // dropped reports: two windows half an epoch apart, short epochs, rpt_ready held low
    set_sample_period(20.0);
    u_ahb.write(WIN_ENABLE, 32'h21);
    u_ahb.write(IRQ_ENABLE, 32'h4);
    u_sink.mode = 2;
    read_reg(BLOCK, block);
    u_aid.send_descriptor(make_beat0(0, block[7:0] + 1, 1, aiding[0][46:43], 1, 1, 0, 0), 64'h0, 64'h0,
                          make_beat3(4000, 0, 22'd4110418), 0, taken);
    u_aid.send_descriptor(make_beat0(5, block[7:0] + 1, 1, aiding[0][46:43], 1, 1, 0, 0), 64'h0, 64'h0,
                          make_beat3(2050, 0, 22'd4110418), 0, taken);
    count_before = u_sink.report_count;
    u_samples.restart_count();
    u_samples.start(0, 1000 * 1024);
    do begin
      repeat (2000) @(posedge core_clk);
      read_reg(RPT_DROPPED, dropped);
    end while (dropped < 2 && u_samples.blocks_sent < 70);
    $display("[%0t] RPT_DROPPED %0d after %0d blocks with rpt_ready low", $time, dropped, u_samples.blocks_sent);
    if (dropped < 2) fail($sformatf("RPT_DROPPED %0d with rpt_ready low over seven dwells of two windows", dropped));
    expect_reg(IRQ_STATUS, 32'h4, "IRQ_STATUS after a dropped report");
    if (!ahb_irq) fail("ahb_irq low with the report bit set and enabled");
    u_sink.mode = 0;
    repeat (20000) @(posedge core_clk);
    u_samples.stop();
    while (u_samples.running()) @(posedge core_clk);
    repeat (3 * block_cycles() + 20000) @(posedge core_clk);
    read_reg(RPT_DROPPED, dropped);
    received = u_sink.report_count - count_before;
    missing = 0;
    for (int w = 0; w < 12; w++) dwell_before[w] = -1;
    for (int k = count_before; k < u_sink.report_count; k++) begin
      logic [63:0] header;
      int          w;
      header = u_sink.reports[9 * k];
      w = header[59:56];
      if (w != 0 && w != 5) begin
        fail($sformatf("report of window %0d, which is not enabled", w));
        continue;
      end
      if (int'(header[47:40]) <= dwell_before[w])
        fail($sformatf("window %0d: dwell %0d after dwell %0d", w, header[47:40], dwell_before[w]));
      else
        missing += int'(header[47:40]) - dwell_before[w] - 1;
      dwell_before[w] = header[47:40];
    end
    $display("[%0t] %0d reports, %0d dwells missing, RPT_DROPPED %0d", $time, received, missing, dropped);
    if (dwell_before[0] < 0 || dwell_before[5] < 0) fail("a window gave no report in the drop test");
    if (missing != dropped)
      fail($sformatf("%0d dwells missing from the reports, RPT_DROPPED %0d", missing, dropped));
    expect_reg(OVERRUNS, 5, "OVERRUNS after the drop test");
  endtask

  // unload: loss of aiding, with the unload case
  // checks that window 6, left out of WIN_ENABLE for block 3, is unloaded (LOADED, aiding interrupt) and
  // stays unloaded once enabled again; that block 6, completed in the pass of window 1 over block 5, counts
  // one overrun and unloads window 2, whose pass had not started, while window 1 runs on; that every
  // report matches the model, which leaves the same passes out (window 1 across the overrun, windows 2
  // and 6 aided again for blocks 9 and 10); and that a sample reset in the middle of every window's dwell
  // unloads all three with the aiding interrupt, after which six blocks give no pass (BUSY_CYCLES), no
  // report and no window loaded, although window 1 would complete a dwell in them; then, with the bench's
  // own descriptors, that ENABLE cleared in the pass of window 1 ends the block with that pass and unloads
  // windows 2 and 6, and ENABLE low at a block start unloads window 1; that two blocks completed in one
  // pass count two overruns, unload every window because the first is never started, and leave the later
  // block as the next block of every window (a descriptor tagged for the first dropped as late, one tagged
  // for the later taken and run); and that beat 3 moved across three unloading events (a block start with
  // the window out of WIN_ENABLE, a sample reset, a block never started) is judged as taken before or
  // after the event, never leaving the window loaded by a descriptor taken before it
  // does not check reports after these later events, or an overrun while no block is in progress, since
  // a completed block starts within the cycles of a descriptor write
  task automatic run_unload();
    logic [31:0] block;
    logic [31:0] busy_first;
    logic [31:0] busy_second;
    logic [31:0] windows;
    int          reset_block;
    int          reports_before;
    int          late;
    int          race_late;
    int          overtaken_late;
    real         period;

    windows = case_windows();
    if (windows != 32'h46 || params[3] != 32'h46)
      fail($sformatf("case unload: windows %h and WIN_ENABLE %h, the run expects 1, 2 and 6", windows, params[3]));
    period = sample_period;
    reset_block = case_blocks + 1;
    setup_case();
    u_samples.restart_count();
    start_phase(0, 0, 0);
    u_samples.start(0, (reset_block + 1) * 1024);
    fork send_case_descriptors(0, 0); join_none

    // window 6 out of WIN_ENABLE for block 3
    while (u_samples.blocks_sent < 3) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    u_ahb.write(WIN_ENABLE, params[3] & ~32'h40);
    while (u_samples.blocks_sent < 4) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    u_ahb.write(WIN_ENABLE, params[3]);
    expect_reg(LOADED, 32'h06, "LOADED after window 6 sat out block 3");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after window 6 sat out block 3");
    u_ahb.write(IRQ_STATUS, 32'h2);

    // block 6 in 720 core cycles, so it completes in the pass of window 1 over block 5
    while (u_samples.blocks_sent < 6) @(posedge sample_clk);
    set_sample_period(6.0);
    while (u_samples.blocks_sent < 7) @(posedge sample_clk);
    set_sample_period(period);
    repeat (1500) @(posedge core_clk);
    expect_reg(OVERRUNS, 1, "OVERRUNS after block 6");
    expect_reg(LOADED, 32'h02, "LOADED after the overrun in the pass of window 1");
    expect_reg(IRQ_STATUS, 32'h3, "IRQ_STATUS after the overrun");
    u_ahb.write(IRQ_STATUS, 32'h3);

    // windows 2 and 6 aided again by the case
    wait_reports("unload");
    while (!descriptors_done) @(posedge core_clk);
    expect_reg(LOADED, windows, "LOADED with every window aided again");
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS with every window aided again");

    // sample reset 300 samples into block reset_block
    reports_before = u_sink.report_count;
    while (u_samples.samples_sent < reset_block * 1024 + 300) @(posedge sample_clk);
    #(sample_period * 0.4);
    sample_rst_n = 0;
    repeat (1500) @(posedge core_clk);
    read_reg(BLOCK, block);
    if (!block[9] || block[10] || block[7:0] != reset_block - 1)
      fail($sformatf("BLOCK %h in the sample reset, expected bit 9 and block %0d with none in progress", block,
                     reset_block - 1));
    expect_reg(LOADED, 0, "LOADED in the sample reset");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after the sample reset");
    u_samples.stop();
    @(posedge sample_clk);
    #(sample_period * 0.75);
    sample_rst_n = 1;
    repeat (6) @(posedge sample_clk);

    // six blocks with nothing to run
    read_reg(BUSY_CYCLES, busy_first);
    u_samples.restart_count();
    u_samples.send_blocks(0, 6);
    repeat (block_cycles()) @(posedge core_clk);
    read_reg(BUSY_CYCLES, busy_second);
    expect_reg(BLOCK, 32'h100 | 32'(reset_block + 5), "BLOCK after six blocks with every window unloaded");
    if (busy_second - busy_first >= 1024)
      fail($sformatf("BUSY_CYCLES grew by %0d over six blocks with every window unloaded", busy_second - busy_first));
    if (u_sink.report_count != reports_before)
      fail($sformatf("%0d reports after the sample reset", u_sink.report_count - reports_before));
    expect_reg(LOADED, 0, "LOADED after six blocks");
    expect_counters(0, 0, 0, 1);

    unload_enable();
    unload_overtaken(period, late);
    unload_race(period, race_late);
    unload_reset_race();
    unload_overtaken_race(period, overtaken_late);
    if (u_sink.report_count != reports_before)
      fail($sformatf("%0d reports after the sample reset", u_sink.report_count - reports_before));
    expect_counters(late + race_late + overtaken_late, 0, 0, 3 + 2 * 17);
  endtask

  // Beat 3 of a descriptor for window 2, tagged b + 1, against the completion of block b + 2 in the pass
  // of window 1 over block b, which unloads every window because block b + 1 is never started and does
  // not wait for a descriptor write. Taken before it, the descriptor must leave window 2 unloaded, and
  // taken after it, it is dropped as late. Window 2 must never be left loaded, a beat taken before the
  // block completes must never count as late, and the outcome must change once, from late to on time.
  task automatic unload_overtaken_race(input real period, output int late);
    logic [31:0] block;
    logic [31:0] loaded;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [63:0] beat0;
    logic        taken;
    realtime     complete_time;
    realtime     beat_time;
    int          first;
    int          first_on_time;
    bit          on_time_seen;

    late = 0;
    on_time_seen = 0;
    first_on_time = 99;
    for (int shift = -8; shift <= 8; shift++) begin
      read_reg(BLOCK, block);
      read_reg(AID_LATE, late_before);
      first = block[7:0] + 1;
      send_retagged(0, first, taken);
      if (!taken) fail($sformatf("overtaken race shift %0d: descriptor of window 1 not taken", shift));
      beat0 = aiding[4];
      beat0[55:48] = 8'(first + 1);
      for (int b = 0; b < 3; b++) begin
        u_aid.send_beat(b == 0 ? beat0 : aiding[4 + b], 400, taken);
        if (!taken) fail($sformatf("overtaken race shift %0d: beat %0d not taken", shift, b));
      end

      // blocks b and b + 1 and all but the last sample of b + 2, a block every 361 core cycles
      set_sample_period(3.0);
      u_samples.restart_count();
      u_samples.send(0, 3 * 1024 - 1);
      fork
        begin
          repeat (8 + shift) @(posedge core_clk);
          @(posedge sample_clk);
          u_samples.start(3 * 1024 - 1, 1);
          @(posedge sample_clk);
          complete_time = $realtime;
        end
        begin
          repeat (8) @(posedge core_clk);
          u_aid.send_beat(aiding[7], 400, taken);
          beat_time = u_aid.taken_time;
          if (!taken) fail($sformatf("overtaken race shift %0d: beat 3 not taken", shift));
        end
      join
      set_sample_period(period);
      repeat (1500) @(posedge core_clk);
      read_reg(LOADED, loaded);
      read_reg(AID_LATE, late_after);
      read_reg(BLOCK, block);
      if (block[10] || block[7:0] != 8'(first + 2))
        fail($sformatf("overtaken race shift %0d: BLOCK %h, expected block %0d and none in progress", shift, block,
                       8'(first + 2)));
      if (loaded != 0)
        fail($sformatf("overtaken race shift %0d: LOADED %h after a block that was never started", shift, loaded));
      if (late_after - late_before > 1)
        fail($sformatf("overtaken race shift %0d: AID_LATE grew by %0d", shift, late_after - late_before));
      if (late_after != late_before && beat_time < complete_time)
        fail($sformatf("overtaken race shift %0d: beat 3 taken %0.1f ns before block b + 2 completed, yet late", shift,
                       complete_time - beat_time));
      if (late_after == late_before) begin
        if (!on_time_seen) first_on_time = shift;
        on_time_seen = 1;
      end else begin
        late++;
        if (on_time_seen)
          fail($sformatf("overtaken race shift %0d: late after an on-time outcome at shift %0d", shift, first_on_time));
      end
    end
    $display("[%0t] race of beat 3 and a block never started: on time from shift %0d, %0d of 17 late", $time,
             first_on_time, late);
    if (late == 0 || late == 17)
      fail($sformatf("race of beat 3 and a block never started: %0d of 17 late, so the trials miss it", late));
    u_ahb.write(IRQ_STATUS, 32'h7);
  endtask

  // Beat 3 of a descriptor for window 2 against a sample reset, which unloads every window, the reset
  // moved one core cycle a trial. The block numbering stays, so a beat taken after the reset is seen in
  // the core domain loads the window, and one taken before it leaves the window unloaded, written and
  // unloaded or dropped. A beat taken before the reset pin falls must leave the window unloaded, with the
  // aiding interrupt, none may count as late, and as the reset comes later the outcome must change once,
  // from loaded to unloaded.
  task automatic unload_reset_race();
    logic [31:0] block;
    logic [31:0] loaded;
    logic [31:0] status;
    logic [31:0] late_before;
    logic [63:0] beat0;
    logic        taken;
    realtime     reset_time;
    realtime     beat_time;
    int          first_unloaded;
    int          unloaded;
    bit          unloaded_seen;

    read_reg(AID_LATE, late_before);
    unloaded = 0;
    unloaded_seen = 0;
    first_unloaded = 99;
    for (int shift = -8; shift <= 8; shift++) begin
      read_reg(BLOCK, block);
      u_ahb.write(IRQ_STATUS, 32'h2);
      beat0 = aiding[4];
      beat0[55:48] = block[7:0] + 1;
      for (int b = 0; b < 3; b++) begin
        u_aid.send_beat(b == 0 ? beat0 : aiding[4 + b], 400, taken);
        if (!taken) fail($sformatf("reset race shift %0d: beat %0d not taken", shift, b));
      end
      fork
        begin
          repeat (8 + shift) @(posedge core_clk);
          #(core_period * 0.3);
          sample_rst_n = 0;
          reset_time = $realtime;
        end
        begin
          repeat (8) @(posedge core_clk);
          u_aid.send_beat(aiding[7], 400, taken);
          beat_time = u_aid.taken_time;
          if (!taken) fail($sformatf("reset race shift %0d: beat 3 not taken", shift));
        end
      join
      repeat (40) @(posedge core_clk);
      read_reg(LOADED, loaded);
      read_reg(IRQ_STATUS, status);
      @(posedge sample_clk);
      #(sample_period * 0.75);
      sample_rst_n = 1;
      repeat (4) @(posedge sample_clk);
      if (beat_time < reset_time && loaded[2])
        fail($sformatf("reset race shift %0d: beat 3 taken %0.1f ns before the sample reset, yet window 2 loaded",
                       shift, reset_time - beat_time));
      if (!loaded[2] && !status[1])
        fail($sformatf("reset race shift %0d: window 2 unloaded without the aiding interrupt", shift));
      if (!loaded[2]) begin
        unloaded++;
        if (!unloaded_seen) first_unloaded = shift;
        unloaded_seen = 1;
      end else if (unloaded_seen) begin
        fail($sformatf("reset race shift %0d: loaded after an unloaded outcome at shift %0d", shift, first_unloaded));
      end
    end
    $display("[%0t] race of beat 3 and a sample reset: unloaded from shift %0d, %0d of 17 unloaded", $time,
             first_unloaded, unloaded);
    if (unloaded == 0 || unloaded == 17)
      fail($sformatf("race of beat 3 and a sample reset: %0d of 17 unloaded, so the trials miss the reset", unloaded));
    expect_reg(AID_LATE, late_before, "AID_LATE after the race of beat 3 and a sample reset");
    repeat (10) @(posedge core_clk);
    expect_reg(BLOCK, block & 32'hFF | 32'h100, "BLOCK after the race of beat 3 and a sample reset");
    u_ahb.write(IRQ_STATUS, 32'h7);
  endtask

  // descriptor of the unload case with another tag
  task automatic send_retagged(input int index, input int tag, output logic taken);
    logic [63:0] beat0;
    beat0 = aiding[4 * index];
    beat0[55:48] = 8'(tag);
    u_aid.send_descriptor(beat0, aiding[4 * index + 1], aiding[4 * index + 2], aiding[4 * index + 3], 400, taken);
  endtask

  task automatic expect_busy(input logic [31:0] first, input int low, input int high, input string what);
    logic [31:0] busy;
    read_reg(BUSY_CYCLES, busy);
    if (busy - first < low || busy - first > high)
      fail($sformatf("BUSY_CYCLES grew by %0d %s, expected %0d to %0d", busy - first, what, low, high));
  endtask

  // ENABLE cleared in the first pass of a block, so the block ends with that pass and the windows
  // behind it are unloaded, while window 1 runs on; then ENABLE low when a block starts, which unloads
  // window 1 as well
  task automatic unload_enable();
    logic [31:0] block;
    logic [31:0] busy;
    logic        taken;

    u_ahb.write(IRQ_STATUS, 32'h7);
    read_reg(BLOCK, block);
    for (int d = 0; d < 3; d++) begin
      send_retagged(d, block[7:0] + 1, taken);
      if (!taken) fail($sformatf("descriptor %0d for block %0d not taken", d, block[7:0] + 1));
    end
    expect_reg(LOADED, 32'h46, "LOADED before ENABLE is cleared");

    // cleared about 300 cycles into the pass of window 1 and set again after it
    read_reg(BUSY_CYCLES, busy);
    u_samples.restart_count();
    u_samples.send_blocks(0, 1);
    repeat (300) @(posedge core_clk);
    u_ahb.write(CTRL, params[2] & ~32'h1);
    repeat (1000) @(posedge core_clk);
    u_ahb.write(CTRL, params[2]);
    expect_busy(busy, 1024, 1100, "over a block cut short by a cleared ENABLE");
    expect_reg(LOADED, 32'h02, "LOADED after ENABLE was cleared in the pass of window 1");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after ENABLE was cleared in the pass of window 1");
    u_ahb.write(IRQ_STATUS, 32'h2);

    // window 1 alone in the next block
    read_reg(BUSY_CYCLES, busy);
    u_samples.send_blocks(0, 1);
    repeat (1300) @(posedge core_clk);
    expect_busy(busy, 1024, 1100, "over a block with window 1 alone");
    expect_reg(LOADED, 32'h02, "LOADED after a block with window 1 alone");
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after a block with window 1 alone");

    // ENABLE low at the start of a block
    u_ahb.write(CTRL, params[2] & ~32'h1);
    read_reg(BUSY_CYCLES, busy);
    u_samples.send_blocks(0, 1);
    repeat (200) @(posedge core_clk);
    expect_busy(busy, 0, 0, "over a block that starts with ENABLE low");
    expect_reg(LOADED, 32'h0, "LOADED after a block that starts with ENABLE low");
    expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after a block that starts with ENABLE low");
    u_ahb.write(CTRL, params[2]);
    u_ahb.write(IRQ_STATUS, 32'h2);
  endtask

  // Blocks b + 1 and b + 2 complete in the pass of window 1 over block b. Block b + 1 is then never
  // started, which unloads every window, and until block b + 2 starts the next block of every window is
  // b + 2: a descriptor tagged b + 1 is dropped as late, and one tagged b + 2 is taken and runs.
  task automatic unload_overtaken(input real period, output int late);
    logic [31:0] block;
    logic [31:0] busy;
    logic [31:0] late_before;
    logic        taken;
    int          first;

    read_reg(BLOCK, block);
    first = block[7:0] + 1;
    send_retagged(0, first, taken);
    if (!taken) fail($sformatf("descriptor of window 1 for block %0d not taken", first));
    expect_reg(LOADED, 32'h02, "LOADED before two blocks complete in one pass");
    read_reg(AID_LATE, late_before);
    read_reg(BUSY_CYCLES, busy);

    // a block every 421 core cycles, so blocks b + 1 and b + 2 complete about 180 cycles before the
    // pass of window 1 over block b ends
    set_sample_period(3.5);
    u_samples.restart_count();
    u_samples.start(0, 3 * 1024);
    while (u_samples.blocks_sent < 3) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    send_retagged(1, first + 1, taken);
    if (!taken) fail($sformatf("descriptor of window 2 for block %0d not taken", first + 1));
    send_retagged(2, first + 2, taken);
    if (!taken) fail($sformatf("descriptor of window 6 for block %0d not taken", first + 2));
    set_sample_period(period);

    // block b + 2 holds the pass of window 6 alone
    repeat (2500) @(posedge core_clk);
    expect_reg(BLOCK, 32'h100 | 32'(8'(first + 2)), "BLOCK after two blocks completed in one pass");
    expect_reg(OVERRUNS, 3, "OVERRUNS after two blocks completed in one pass");
    expect_reg(AID_LATE, late_before + 1, "AID_LATE after descriptors for blocks b + 1 and b + 2");
    expect_reg(LOADED, 32'h40, "LOADED after two blocks completed in one pass");
    expect_reg(IRQ_STATUS, 32'h3, "IRQ_STATUS after two blocks completed in one pass");
    expect_busy(busy, 2048, 2250, "over block b and block b + 2");
    u_ahb.write(IRQ_STATUS, 32'h3);
    late = late_before + 1;
  endtask

  // Beat 3 of a descriptor for window 2, tagged for the block that completes next, against the start of
  // that block with every window out of WIN_ENABLE, the last sample moved one core cycle a trial. Taken
  // before the start, the descriptor is written and unloaded by the start, or dropped; taken after it,
  // the block has passed and it is dropped as late. Window 2 must never be left loaded, a beat taken
  // before the block completes must never count as late, and as the block completes later the outcome
  // must change once, from late to on time.
  task automatic unload_race(input real period, output int late);
    logic [31:0] block;
    logic [31:0] loaded;
    logic [31:0] status;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [63:0] beat0;
    logic        taken;
    realtime     complete_time;
    realtime     beat_time;
    int          first_on_time;
    bit          on_time_seen;

    u_ahb.write(WIN_ENABLE, 0);
    set_sample_period(7.0);
    late = 0;
    on_time_seen = 0;
    first_on_time = 99;
    for (int shift = -8; shift <= 8; shift++) begin
      read_reg(BLOCK, block);
      read_reg(AID_LATE, late_before);
      u_ahb.write(IRQ_STATUS, 32'h2);
      u_samples.restart_count();
      u_samples.send(0, 1023);
      beat0 = aiding[4];
      beat0[55:48] = block[7:0] + 1;
      for (int b = 0; b < 3; b++) begin
        u_aid.send_beat(b == 0 ? beat0 : aiding[4 + b], 400, taken);
        if (!taken) fail($sformatf("race shift %0d: beat %0d not taken", shift, b));
      end
      fork
        begin
          repeat (8 + shift) @(posedge core_clk);
          @(posedge sample_clk);
          u_samples.start(1023, 1);
          @(posedge sample_clk);
          complete_time = $realtime;
        end
        begin
          repeat (8) @(posedge core_clk);
          u_aid.send_beat(aiding[7], 400, taken);
          beat_time = u_aid.taken_time;
          if (!taken) fail($sformatf("race shift %0d: beat 3 not taken", shift));
        end
      join
      repeat (40) @(posedge core_clk);
      read_reg(LOADED, loaded);
      read_reg(AID_LATE, late_after);
      read_reg(IRQ_STATUS, status);
      if (loaded[2])
        fail($sformatf("race shift %0d: window 2 loaded after a block that it is not enabled for", shift));
      if (late_after - late_before > 1)
        fail($sformatf("race shift %0d: AID_LATE grew by %0d", shift, late_after - late_before));
      if (late_after != late_before && beat_time < complete_time)
        fail($sformatf("race shift %0d: beat 3 taken %0.1f ns before its block completed, yet late", shift,
                       complete_time - beat_time));
      if (!status[1])
        fail($sformatf("race shift %0d: aiding interrupt not set", shift));
      if (late_after == late_before) begin
        if (!on_time_seen) first_on_time = shift;
        on_time_seen = 1;
      end else begin
        late++;
        if (on_time_seen)
          fail($sformatf("race shift %0d: late after an on-time outcome at shift %0d", shift, first_on_time));
      end
    end
    $display("[%0t] race of beat 3 and a block start: on time from shift %0d, %0d of 17 late", $time, first_on_time,
             late);
    if (late == 0 || late == 17)
      fail($sformatf("race of beat 3 and a block start: %0d of 17 late, so the trials miss the start", late));
    set_sample_period(period);
    u_ahb.write(WIN_ENABLE, params[3]);
    u_ahb.write(IRQ_STATUS, 32'h7);
  endtask

  // rising edges of each clock, so that a short reset pulse can be placed between two edges of another
  localparam int CORE = 0;
  localparam int SAMPLE = 1;
  localparam int FABRIC = 2;

  realtime rise_time [0:2] = '{0.0, 0.0, 0.0};
  int      rise_count [0:2] = '{0, 0, 0};

  always @(posedge core_clk) begin
    rise_time[CORE] = $realtime;
    rise_count[CORE]++;
  end

  always @(posedge sample_clk) begin
    rise_time[SAMPLE] = $realtime;
    rise_count[SAMPLE]++;
  end

  always @(posedge fabric_clk) begin
    rise_time[FABRIC] = $realtime;
    rise_count[FABRIC]++;
  end

  function automatic string clock_name(input int domain);
    return domain == CORE ? "core_clk" : domain == SAMPLE ? "sample_clk" : "fabric_clk";
  endfunction

  function automatic real distance(input real a, input real b);
    return a > b ? a - b : b - a;
  endfunction

  // a pulse on core_rst_n, or on sample_rst_n when sample is set, delay ns after the edge of other just seen
  // an edge of other while the pulse is low, or of its own clock within 1 ns of either end, fails the run,
  // since it would then test a longer reset or a synchroniser's recovery time instead
  task automatic reset_pulse(input bit sample, input int other, input real delay, input real width,
                             input string what);
    realtime fall;
    realtime rise;
    real     after_other;
    real     nearest;
    int      own;
    int      own_count;
    int      other_count;
    string   reset_name;

    own = sample ? SAMPLE : CORE;
    reset_name = sample ? "sample_rst_n" : "core_rst_n";
    #(delay);
    fall = $realtime;
    after_other = fall - rise_time[other];
    nearest = fall - rise_time[own];
    other_count = rise_count[other];
    own_count = rise_count[own];
    if (sample) sample_rst_n = 0;
    else core_rst_n = 0;

    #(1.0);
    if (rise_count[own] != own_count && rise_time[own] - fall < nearest) nearest = rise_time[own] - fall;
    #(width - 1.0);
    rise = $realtime;
    if (rise - rise_time[own] < nearest) nearest = rise - rise_time[own];
    other_count = rise_count[other] - other_count;
    own_count = rise_count[own];
    if (sample) sample_rst_n = 1;
    else core_rst_n = 1;
    #(1.0);
    if (rise_count[own] != own_count && rise_time[own] - rise < nearest) nearest = rise_time[own] - rise;

    $display("[%0t] %s: %s low for %0.2f ns from %0.2f ns after a rising edge of %s, %0.2f ns or more from %s",
             $time, what, reset_name, rise - fall, after_other, clock_name(other), nearest, clock_name(own));
    if (distance(after_other, delay) > 0.01)
      fail($sformatf("%s: the pulse fell %0.2f ns after an edge of %s, meant %0.2f ns", what, after_other,
                     clock_name(other), delay));
    if (other_count != 0)
      fail($sformatf("%s: the pulse from %0.2f ns after an edge of %s lasted past the next one", what, after_other,
                     clock_name(other)));
    if (nearest < 1.0)
      fail($sformatf("%s: the pulse came within %0.2f ns of an edge of %s", what, nearest, clock_name(own)));
  endtask

  // distance from t to the nearest core_clk edge, the later edges foretold from the last one
  function automatic real core_edge_distance(input realtime t);
    real phase;
    phase = t - rise_time[CORE];
    phase = phase - core_period * $floor(phase / core_period);
    return phase < core_period - phase ? phase : core_period - phase;
  endfunction

  // a core_rst_n pulse from 1 to 3 ns after the fabric_clk edge at fabric_rise, 6 to 12 ns long, as near
  // the wanted figures as keeps both ends 1.2 ns from every core_clk edge
  // no fit exists when a core_clk edge lies about 2 ns after the fabric_clk edge, so the caller tries the
  // next one
  function automatic bit fit_core_pulse(input realtime fabric_rise, input real want_delay, input real want_width,
                                        output real delay, output real width);
    real best;
    bit  found;

    found = 0;
    best = 100.0;
    for (int k = 0; k <= 40; k++) begin
      real candidate;
      candidate = 1.0 + 0.05 * k;
      if (core_edge_distance(fabric_rise + candidate) >= 1.2 && distance(candidate, want_delay) < best) begin
        best = distance(candidate, want_delay);
        delay = candidate;
        found = 1;
      end
    end
    if (!found) return 0;

    found = 0;
    best = 100.0;
    for (int k = 0; k <= 120; k++) begin
      real candidate;
      candidate = 6.0 + 0.05 * k;
      if (core_edge_distance(fabric_rise + delay + candidate) >= 1.2 && delay + candidate <= fabric_period - 2.0 &&
          distance(candidate, want_width) < best) begin
        best = distance(candidate, want_width);
        width = candidate;
        found = 1;
      end
    end
    return found;
  endfunction

  // time of the fabric_clk edge that took the last address phase
  realtime address_time = 0;

  always @(posedge fabric_clk)
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout) address_time = $realtime;

  // core_rst_n held over several fabric_clk edges, which both halves of every crossing see
  task automatic long_core_reset();
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    core_rst_n = 0;
    repeat (4) @(posedge fabric_clk);
    #(fabric_period * 0.3);
    core_rst_n = 1;
    repeat (10) @(posedge fabric_clk);
  endtask

  // reset pulses: a reset of one domain too short for any edge of another domain's clock to meet it
  task automatic run_pulse(input string kind);
    case (kind)
      "reset_pulse_read", "reset_pulse_write": begin
        // reset_pulse_read and reset_pulse_write: a core_rst_n pulse of 6 to 12 ns between two fabric_clk
        // edges, 0 to 2 fabric cycles after the address phase of a code read (or write) of word B that
        // follows a read of word A, after one or two core accesses since a long core reset, so the
        // request toggle takes both values
        // checks that every such access ends with ERROR, never OKAY or cut; a read of B once the core is
        // out of reset gives B's value, for the write the old or the new one; the pair case's code in slot
        // 1 gives A and B their values
        // does not check whether a write ended by the reset is performed, which the core reset leaves open
        logic [15:0] word_a;
        logic [15:0] word_b;
        logic [31:0] value_a;
        logic [31:0] value_b;
        logic [31:0] written;
        logic [31:0] data;
        logic        write;
        logic        error;
        logic        aborted;
        realtime     pulse_edge;
        real         delay;
        real         width;
        int          waits;
        int          ticket;
        int          prior;
        int          offset;
        string       access;
        string       answer;
        string       answers;

        write = kind == "reset_pulse_write";
        access = write ? "write" : "read";
        word_a = CODE + 16'(512 * 1 + 8 * 3);
        word_b = CODE + 16'(512 * 1 + 8 * 7 + 4);
        if (!slot_used[1]) fail($sformatf("case %s does not use code slot 1", case_name));
        load_codes();
        value_a = codes[64 + 3][31:0];
        value_b = codes[64 + 7][63:32];
        if (value_a == value_b) fail($sformatf("words A and B of slot 1 both hold %h", value_a));
        $display("[%0t] word A (0x%04h) holds %h, word B (0x%04h) %h", $time, word_a, value_a, word_b, value_b);

        answers = "";
        for (int trial = 0; trial < 12; trial++) begin
          prior = 1 + trial % 2;
          offset = (trial / 2) % 3;
          written = 32'h5EED_0000 + 32'(trial);
          long_core_reset();

          // one or two core accesses, the last a read of word A
          if (prior == 2) expect_reg(LOADED, 0, "LOADED after a long core reset");
          expect_reg(word_a, value_a, "word A");

          // the access to word B, with its address phase on the first edge after this one
          do @(posedge fabric_clk);
          while (!fit_core_pulse($realtime + (1 + offset) * fabric_period, trial < 6 ? 1.5 : 2.5,
                                 trial < 6 ? 7.0 : 11.0, delay, width));
          ticket = u_ahb.post_transfer(word_b, write, written, 0);
          repeat (1 + offset) @(posedge fabric_clk);
          pulse_edge = $realtime;
          reset_pulse(0, FABRIC, delay, width, $sformatf("%s trial %0d", kind, trial));
          u_ahb.collect(ticket, data, error, waits, aborted);
          if (distance(pulse_edge - address_time, offset * fabric_period) > 0.01)
            fail($sformatf("trial %0d: pulse %0.1f ns after the address phase of word B, meant %0d cycles", trial,
                           pulse_edge - address_time, offset));

          answer = aborted ? "cut" : error ? "ERROR" : $sformatf("OKAY %h", data);
          if (!error || aborted)
            fail($sformatf("%s of word B %0d cycles after its address phase, %0d core accesses before it, %s",
                           access, offset, prior, {"core reset pulse in the wait: ", answer}));

          // word B once the core is out of reset
          repeat (20) @(posedge fabric_clk);
          read_reg(word_b, data);
          if (write) begin
            if (data !== value_b && data !== written)
              fail($sformatf("trial %0d: word B reads %h after the write ended by the core reset, neither %h nor %h",
                             trial, data, value_b, written));
            answer = {answer, data === written ? " written" : " kept"};
            value_b = data;
          end else if (data !== value_b) begin
            fail($sformatf("trial %0d: word B reads %h after the core reset, expected %h", trial, data, value_b));
          end
          answers = {answers, " ", answer};
        end
        $display("[%0t] %ss of word B with a core reset pulse in the wait:%s", $time, access, answers);
      end

      "reset_pulse_irq": begin
        // reset_pulse_irq: a core_rst_n pulse of 6 to 12 ns between two fabric_clk edges, after a stray
        // aiding beat has set the aiding bit and the bit has been cleared, with IRQ_ENABLE 0 and no window
        // loaded
        // checks that the stray beat counts in AID_MALFORMED and sets the aiding bit, and that 20 fabric
        // cycles after the pulse IRQ_STATUS reads 0 and AID_MALFORMED is cleared
        // does not check ahb_irq, with every interrupt disabled
        logic [31:0] status;
        logic        taken;
        real         delay;
        real         width;
        real         wanted [0:5][0:1] = '{'{1.0, 6.0}, '{1.5, 8.0}, '{2.0, 10.0}, '{2.5, 12.0}, '{3.0, 7.0},
                                           '{2.0, 11.5}};

        foreach (wanted[trial]) begin
          u_aid.send_beat(64'h0000_0000_0000_0001, 400, taken);
          if (!taken) fail($sformatf("trial %0d: stray beat not taken", trial));
          repeat (10) @(posedge fabric_clk);
          expect_reg(AID_MALFORMED, 1, "AID_MALFORMED after a stray beat");
          expect_reg(IRQ_STATUS, 32'h2, "IRQ_STATUS after a stray beat");
          u_ahb.write(IRQ_STATUS, 32'h2);
          expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");

          do @(posedge fabric_clk);
          while (!fit_core_pulse($realtime, wanted[trial][0], wanted[trial][1], delay, width));
          reset_pulse(0, FABRIC, delay, width, $sformatf("%s trial %0d", kind, trial));
          repeat (20) @(posedge fabric_clk);
          read_reg(IRQ_STATUS, status);
          if (status != 0)
            fail($sformatf("trial %0d: IRQ_STATUS %h 20 fabric cycles after a core reset pulse", trial, status));
          expect_reg(AID_MALFORMED, 0, "AID_MALFORMED after a core reset pulse");
        end
      end

      default: begin
        // reset_pulse_sample: a sample_rst_n pulse of 2 to 5 ns between two core_clk edges, twice, each
        // about 400 samples into a block while samples stream, with windows 0 to 3 of the workload case
        // aided and loaded, every window enabled and the passes over the block before over
        // checks LOADED 00f before each pulse and 0, with the aiding bit, 8 sample periods after it; for
        // the second pulse the windows are aided again for the block that the writer restarted
        // does not check the numbering after the pulse or the samples lost to it
        logic [31:0] block;
        logic [31:0] status;
        logic [63:0] beat0;
        logic        taken;
        real         delays [0:1] = '{1.2, 2.4};
        real         widths [0:1] = '{2.3, 4.8};
        int          tag;
        int          restart;

        // only the slots of windows 0 to 3 are loaded, to keep the run short
        for (int s = 0; s < 16; s++) slot_used[s] = 0;
        for (int d = 0; d < 4; d++) slot_used[aiding[4 * d][46:43]] = 1;
        setup_case();
        tag = 0;
        restart = 0;
        u_samples.restart_count();
        for (int trial = 0; trial < 2; trial++) begin
          for (int d = 0; d < 4; d++) begin
            beat0 = aiding[4 * d];
            if (beat0[59:56] != d) fail($sformatf("descriptor %0d of case %s is not for window %0d", d, case_name, d));
            beat0[55:48] = 8'(tag);
            u_aid.send_descriptor(beat0, aiding[4 * d + 1], aiding[4 * d + 2], aiding[4 * d + 3], 2000, taken);
            if (!taken) fail($sformatf("trial %0d: descriptor for window %0d and block %0d not taken", trial, d, tag));
          end
          repeat (10) @(posedge core_clk);
          expect_reg(LOADED, 32'h00F, "LOADED once windows 0 to 3 are aided");
          if (trial == 0) u_samples.start(0, 4 * 1024);

          // 400 samples into the block after the aided one, whose passes are over by then
          while (u_samples.samples_sent < restart + 1024 + 400) @(posedge sample_clk);
          read_reg(BLOCK, block);
          if (block[10] || !block[8] || block[7:0] != tag)
            fail($sformatf("trial %0d: BLOCK %h before the pulse, expected block %0d and none in progress", trial,
                           block, tag));
          expect_reg(LOADED, 32'h00F, "LOADED before the sample reset pulse");
          u_ahb.write(IRQ_STATUS, 32'h7);

          // the pulse well away from the sample_clk edges
          @(posedge sample_clk);
          #(30.0);
          @(posedge core_clk);
          reset_pulse(1, CORE, delays[trial], widths[trial], $sformatf("%s trial %0d", kind, trial));
          restart = u_samples.samples_sent + 2;
          repeat (8) @(posedge sample_clk);
          read_reg(LOADED, block);
          read_reg(IRQ_STATUS, status);
          if (block != 0 || !status[1])
            fail($sformatf("trial %0d: LOADED %h and IRQ_STATUS %h 8 sample periods after a sample reset pulse, %s",
                           trial, block, status, "expected 0 and the aiding bit"));
          read_reg(BLOCK, block);
          tag = block[7:0] + 1;
        end
      end
    endcase
  endtask

  // the case that each run draws on
  function automatic string case_of(input string run);
    case (run)
      "reset_core", "reset_sample", "reset_fabric", "registers", "reset_pulse_read", "reset_pulse_write",
      "reset_pulse_irq": return "pair";
      "framing", "reset_release": return "single";
      "events", "reset_pulse_sample": return "workload";
      default: return run;
    endcase
  endfunction

  // each run is its own process, which keeps every compiled process small
  bit    started = 0;
  bit    case_run = 1;
  bit    pulse_run = 1;
  string case_list [$];

  function automatic void split_test();
    int first;
    first = 0;
    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test[k] == ",") begin
        case_list.push_back(test.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  task automatic case_limit(input string name, output real limit_ns);
    logic [31:0] words [0:15];
    $readmemh({"tests/cases/", name, "/params.hex"}, words);
    limit_ns = 3.0 * words[1] * 1024.0 * words[6] / 1000.0 + 4.0e6;
  endtask

  initial begin
    real limit;
    real total;
    split_test();
    foreach (case_list[k])
      if (!(case_list[k] inside {"workload", "single", "pair", "strong25", "retag", "rowend", "retag_wrap",
                                 "edgesat", "closing_reset", "closing_write", "ctrl_switch"}))
        case_run = 0;
    foreach (case_list[k])
      if (!(case_list[k] inside {"reset_release", "reset_pulse_read", "reset_pulse_write", "reset_pulse_irq",
                                 "reset_pulse_sample"}))
        pulse_run = 0;
    power_on_reset();
    load_case(case_of(case_list[0]));
    set_sample_period(params[6] / 1000.0);
    total = 0;
    // each case has its own watchdog, and this one only ends a run whose restarts between cases hang
    if (case_run)
      foreach (case_list[k]) begin
        case_limit(case_list[k], limit);
        total += limit + 2.0e6;
      end
    if (test == "events")
      start_watchdog(3.0e6);
    else if (case_run)
      start_watchdog(total);
    else
      start_watchdog(3.0 * case_blocks * 1024.0 * sample_period + 4.0e6);
    if (!case_run && !pulse_run && !(test inside {"reset_core", "reset_sample", "reset_fabric", "registers",
                                                  "framing", "events", "unload"})) begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
    started = 1;
  end

  // a case that outlives its limit fails and is cut off with everything that it started, and the
  // list goes on with the next case from a restart
  task automatic abandon_case(input string name, input real limit_ns);
    fail($sformatf("watchdog: case %s still going after %0.0f ns", name, limit_ns));
    u_samples.abandon();
    u_aid.abandon();
    checker_on = 0;
  endtask

  initial begin
    while (!started) @(posedge core_clk);
    if (case_run) begin
      foreach (case_list[k]) begin
        real limit;
        bit  done;
        if (k > 0) begin
          load_case(case_list[k]);
          set_sample_period(params[6] / 1000.0);
          restart_engine();
        end
        case_limit(case_list[k], limit);
        done = 0;
        fork
          begin
            if (case_list[k] inside {"closing_reset", "closing_write", "ctrl_switch"})
              run_control_case(case_list[k]);
            else
              run_case(case_list[k]);
            done = 1;
          end
          #(limit);
        join_any
        disable fork;
        if (done) begin
          $display("[%0t] case %s ended, %0d errors so far", $time, case_list[k], errors);
        end else begin
          abandon_case(case_list[k], limit);
          $display("[%0t] case %s cut off, %0d errors so far", $time, case_list[k], errors);
        end
      end
      finish_run();
    end
  end

  initial begin
    while (!started) @(posedge core_clk);
    if (test == "unload") begin
      run_unload();
      finish_run();
    end
  end

  initial begin
    while (!started) @(posedge core_clk);
    if (test inside {"reset_core", "reset_sample", "reset_fabric"}) begin
      run_reset(test);
      finish_run();
    end
  end

  // reset_release and the reset pulse runs in turn, each from a power-on reset with its own case
  initial begin
    while (!started) @(posedge core_clk);
    if (pulse_run) begin
      foreach (case_list[k]) begin
        if (k > 0) begin
          u_ahb.assert_reset();
          power_on_reset();
          load_case(case_of(case_list[k]));
          set_sample_period(params[6] / 1000.0);
        end
        if (case_list[k] == "reset_release")
          run_release();
        else
          run_pulse(case_list[k]);
        $display("[%0t] run %s ended, %0d errors so far", $time, case_list[k], errors);
      end
      finish_run();
    end
  end

  initial begin
    while (!started) @(posedge core_clk);
    if (test == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    while (!started) @(posedge core_clk);
    if (test == "framing") begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    while (!started) @(posedge core_clk);
    if (test == "events") begin
      run_events();
      finish_run();
    end
  end

endmodule
