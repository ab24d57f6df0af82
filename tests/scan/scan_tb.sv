`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int DOMAINS = 3;
  // bits compared past the longest chain, and room for a chain that is too long
  localparam int COMPARED = 256;

  logic        clock = 0;
  logic        core_rst_n = 1;
  logic        sample_rst_n = 1;
  logic        fabric_rst_n = 1;

  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        aid_ready;
  logic [63:0] rpt_data;
  logic        rpt_valid;

  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  // every clock port runs from the one shift clock
  reacq dut (
    .core_clk        (clock),
    .core_rst_n      (core_rst_n),
    .sample_clk      (clock),
    .sample_rst_n    (sample_rst_n),
    .fabric_clk      (clock),
    .fabric_rst_n    (fabric_rst_n),
    .fe_sample_i     (2'b00),
    .fe_sample_q     (2'b00),
    .fe_sample_valid (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'h0000),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'h0000_0000),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .aid_data        (64'h0),
    .aid_valid       (1'b0),
    .aid_ready       (aid_ready),
    .rpt_data        (rpt_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (1'b0),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int domain [CHAINS];
  int cells [DOMAINS];
  int chains [DOMAINS];
  int found [CHAINS];
  int held [DOMAINS];
  logic [7:0] sent [$];
  logic [7:0] seen [$];
  logic [31:0] pattern [CHAINS];
  int longest_chain;
  int shortest;
  int longest;
  int cycles;
  int failures;
  bit match;

  // one xorshift sequence per chain, each from its own seed
  function automatic logic [31:0] advance(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("domain%0d=%%d", chain), domain[chain])) $fatal(1, "SCAN ERROR no +domain%0d", chain);
      chains[domain[chain]]++;
      pattern[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end
    failures = 0;
    longest_chain = 0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (!$value$plusargs($sformatf("cells%0d=%%d", d), cells[d])) $fatal(1, "SCAN ERROR no +cells%0d", d);
      if (chains[d] == 0) $fatal(1, "SCAN ERROR domain %0d has no chain", d);
      if (cells[d] == 0) begin
        $display("SCAN FAIL domain %0d holds no scan cells", d);
        failures++;
      end
      if ((cells[d] + chains[d] - 1) / chains[d] > longest_chain) longest_chain = (cells[d] + chains[d] - 1) / chains[d];
    end
    cycles = longest_chain + 2 * COMPARED;

    // shift: scan_in changes and scan_out is sampled on the falling edge, so scan_out at cycle t shows scan_in of cycle t - length
    repeat (cycles) begin
      @(negedge clock);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = advance(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      sent.push_back(scan_in);
    end

    // length of each chain: the delay at which scan_out repeats scan_in for the rest of the run
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = -1;
      for (int length = 0; length <= cycles - COMPARED && found[chain] < 0; length++) begin
        match = 1;
        for (int t = length; t < cycles && match; t++) match = seen[t][chain] == sent[t - length][chain];
        if (match) found[chain] = length;
      end
      if (found[chain] < 0) begin
        $display("SCAN FAIL chain %0d: scan_out[%0d] never repeats scan_in[%0d], so the chain is broken or longer than %0d",
                 chain, chain, chain, cycles - COMPARED);
        failures++;
      end else begin
        $display("SCAN chain %0d domain %0d length %0d, %0d pattern bits returned intact", chain, domain[chain],
                 found[chain], cycles - found[chain]);
        held[domain[chain]] += found[chain];
        shortest = cells[domain[chain]] / chains[domain[chain]];
        longest = (cells[domain[chain]] + chains[domain[chain]] - 1) / chains[domain[chain]];
        if (found[chain] < shortest || found[chain] > longest) begin
          if (shortest == longest) $display("SCAN FAIL chain %0d: length %0d, expected %0d", chain, found[chain], shortest);
          else $display("SCAN FAIL chain %0d: length %0d, expected %0d or %0d", chain, found[chain], shortest, longest);
          failures++;
        end
      end
    end

    // the chains of a domain hold all its scan cells between them
    for (int d = 0; d < DOMAINS; d++) begin
      if (held[d] != cells[d]) begin
        $display("SCAN FAIL domain %0d: its chains hold %0d cells of %0d", d, held[d], cells[d]);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN PASS");
    $finish;
  end

endmodule
