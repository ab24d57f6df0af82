`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real SAMPLE_PERIOD = 122.19;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 2000;

  logic        core_clk = 0;
  logic        sample_clk = 0;
  logic        fabric_clk = 0;
  logic        core_rst_n = 1;
  logic        sample_rst_n = 1;
  logic        fabric_rst_n = 1;

  logic [1:0]  fe_sample_i = 2'b01;
  logic [1:0]  fe_sample_q = 2'b10;
  logic        fe_sample_valid = 0;

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  logic        ahb_hready = 1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic [63:0] aid_data = 0;
  logic        aid_valid = 0;
  logic        aid_ready;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready = 1;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  reacq dut (.*);

  // clocks, started apart
  initial begin
    #1.1;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  end

  initial begin
    #2.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // outputs on every clock edge once the resets have acted
  bit checking = 0;
  bit read_ending = 0;
  int failures = 0;
  int signals = 0;
  bit [6:0] seen = 0;

  task automatic flag(input int index, input string name, input logic unknown);
    if (unknown && !seen[index]) begin
      $display("XCHECK FAIL %s at %t", name, $realtime);
      seen[index] = 1;
      signals++;
    end
    if (unknown) failures++;
  endtask

  always @(posedge core_clk or posedge sample_clk or posedge fabric_clk)
    if (checking) begin
      flag(0, "ahb_hreadyout", $isunknown(ahb_hreadyout));
      flag(1, "ahb_hresp", $isunknown(ahb_hresp));
      flag(2, "ahb_irq", $isunknown(ahb_irq));
      flag(3, "aid_ready", $isunknown(aid_ready));
      flag(4, "rpt_valid", $isunknown(rpt_valid));
      flag(5, "scan_out", $isunknown(scan_out));
    end

  always @(posedge fabric_clk)
    if (read_ending && ahb_hreadyout === 1'b1) flag(6, "ahb_hrdata", $isunknown(ahb_hrdata));

  // AHB-Lite master, driving a little after each rising edge
  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] data);
    @(posedge fabric_clk) #1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    read_ending = !write;
    do @(posedge fabric_clk); while (ahb_hreadyout === 1'b0);
    #1;
    read_ending = 0;
    if (!write) $display("read %h: %h, hresp %b", address, ahb_hrdata, ahb_hresp);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #0.5;
    core_rst_n = 0;
    sample_rst_n = 0;
    fabric_rst_n = 0;
    @(posedge sample_clk);
    #1 checking = 1;
    fe_sample_valid = 1;
    repeat (RESET_CYCLES - 1) @(posedge sample_clk);

    // core and sample resets leave asynchronously, the fabric reset in step with its clock
    #7 core_rst_n = 1;
    #11 sample_rst_n = 1;
    @(posedge fabric_clk) #1 fabric_rst_n = 1;

    idle_cycles(RUN_CYCLES / 2);
    ahb_transfer(16'h0010, 1, 32'h0000_0007);
    ahb_transfer(16'h0004, 1, 32'h0003_0401);
    ahb_transfer(16'h0004, 0, 0);
    ahb_transfer(16'h0000, 0, 0);
    ahb_transfer(16'h0100, 0, 0);
    ahb_transfer(16'h0114, 0, 0);
    idle_cycles(RUN_CYCLES / 2);

    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL %0d unknown samples in %0d signals", failures, signals);
    $fatal(1);
  end

endmodule
