module report_sink #(
  parameter int MAX_REPORTS = 1024
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] rpt_data,
  input  logic        rpt_valid,
  output logic        rpt_ready
);

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int HELD = 2;

  int          mode = ALWAYS;
  int          ready_pct = 50;
  int          taps = 32;
  // hold rpt_ready low once this many beats of a report are in (0: never)
  int          cut_after = 0;
  bit          cut_holding = 0;

  logic [63:0] reports [0:MAX_REPORTS*9-1];
  int          report_count = 0;
  logic [63:0] partial [0:8];
  int          partial_beats = 0;
  // beats of a report cut by the core reset, kept for the caller
  logic [63:0] cut_beats [0:8];
  int          cut_count = 0;

  logic        valid_before = 0;
  logic        ready_before = 0;
  logic [63:0] data_before;
  bit          ready_run = 0;
  bit          checking = 0;

  initial rpt_ready = 0;

  function automatic void check_report();
    logic [63:0] header;
    logic [19:0] power_before;
    header = partial[0];
    if (header[62:60] != 0 || header[38:0] != 0)
      reacq_tb.fail($sformatf("report header %h has reserved bits set", header));
    if (header[59:56] > 11)
      reacq_tb.fail($sformatf("report header %h names window %0d", header, header[59:56]));
    for (int k = 1; k < 9; k++) begin
      logic [63:0] peak;
      peak = partial[k];
      if (peak[62:60] != k - 1)
        reacq_tb.fail($sformatf("report of window %0d: beat %0d has rank %0d", header[59:56], k, peak[62:60]));
      if (peak[59:58] != 0 || peak[50:48] != 0 || peak[39:20] != 0)
        reacq_tb.fail($sformatf("report of window %0d: peak %h has reserved bits set", header[59:56], peak));
      if (peak[55:51] >= taps)
        reacq_tb.fail($sformatf("report of window %0d: peak %h names tap %0d", header[59:56], peak, peak[55:51]));
      if ((peak[55:51] == 0 || peak[55:51] == taps - 1) && peak[47:40] != 0)
        reacq_tb.fail($sformatf("report of window %0d: edge tap %0d has offset %0d", header[59:56], peak[55:51], $signed(peak[47:40])));
      if (k > 1 && peak[19:0] > power_before)
        reacq_tb.fail($sformatf("report of window %0d: rank %0d power %0d above rank %0d", header[59:56], k - 1, peak[19:0], k - 2));
      power_before = peak[19:0];
    end
  endfunction

  function automatic void step();
    if (!core_rst_n) begin
      if (checking && rpt_valid)
        reacq_tb.fail("rpt_valid high during core reset");
      if (partial_beats != 0) begin
        for (int k = 0; k < 9; k++) cut_beats[k] = partial[k];
        cut_count = partial_beats;
      end
      partial_beats = 0;
      valid_before = 0;
      ready_run = 0;
    end else begin
      // the beat of the last cycle was taken at the rising edge just passed when valid and ready were high
      if (valid_before && ready_before) begin
        if (data_before[63]) begin
          if (partial_beats != 0)
            reacq_tb.fail($sformatf("header %h after %0d beats of a report", data_before, partial_beats));
          partial_beats = 0;
          ready_run = 1;
        end else if (partial_beats == 0) begin
          reacq_tb.fail($sformatf("peak beat %h without a header", data_before));
        end
        if (data_before[63] || partial_beats != 0) begin
          partial[partial_beats] = data_before;
          partial_beats++;
        end
        if (partial_beats == 9) begin
          check_report();
          if (report_count < MAX_REPORTS)
            for (int k = 0; k < 9; k++) reports[report_count*9+k] = partial[k];
          report_count++;
          partial_beats = 0;
          ready_run = 0;
        end
      end

      if (checking) begin
        if ($isunknown(rpt_valid))
          reacq_tb.fail("rpt_valid unknown");
        if (rpt_valid && $isunknown(rpt_data))
          reacq_tb.fail($sformatf("rpt_data unknown while valid: %h", rpt_data));
        if (valid_before && !ready_before && (!rpt_valid || rpt_data !== data_before))
          reacq_tb.fail($sformatf("report beat %h withdrawn or changed before it was taken (now valid %b, %h)",
                                  data_before, rpt_valid, rpt_data));
        if (partial_beats != 0 && !ready_before)
          ready_run = 0;
        if (partial_beats != 0 && ready_run && !rpt_valid)
          reacq_tb.fail($sformatf("gap after beat %0d of a report while rpt_ready stayed high", partial_beats));
      end
      valid_before = rpt_valid;
      data_before = rpt_data;
    end

    // ready for this cycle
    if (cut_after != 0 && partial_beats >= cut_after)
      cut_holding = 1;
    if (cut_holding || mode == HELD)
      rpt_ready = 0;
    else if (mode == RANDOM)
      rpt_ready = ($urandom_range(99) < ready_pct);
    else
      rpt_ready = 1;
    ready_before = rpt_ready;
  endfunction

  // sampled and driven on the falling edge, as in the AHB master
  always @(negedge core_clk) step();

  task automatic release_cut();
    cut_after = 0;
    cut_holding = 0;
  endtask

endmodule
