module ahb_master (
  input  logic        fabric_clk,
  output logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] ANY = 2'd0;
  localparam logic [1:0] OKAY = 2'd1;
  localparam logic [1:0] VALUE = 2'd2;
  localparam int WAIT_LIMIT = 4000;

  // the bus ready is this slave's own while it holds the data phase, else another slave's
  logic in_data = 0;
  logic other_ready = 1;
  bit   select = 1;
  assign hready = in_data ? hreadyout : other_ready;

  typedef struct packed {
    logic        pipelined;
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [1:0]  check;
    logic [31:0] value;
  } request_t;

  request_t    requests [$];
  string       names [$];
  logic [31:0] answer_rdata [0:63];
  logic        answer_error [0:63];
  logic        answer_aborted [0:63];
  int          answer_waits [0:63];
  int          tickets = 0;
  int          answers = 0;

  bit          release_pending = 0;
  bit          address_valid = 0;
  request_t    address_request;
  string       address_name;
  bit          address_selected = 0;
  bit          data_valid = 0;
  request_t    data_request;
  string       data_name;
  bit          data_selected = 0;
  bit          error_cycle = 0;
  int          data_waits = 0;
  logic        ready_before = 1;

  initial begin
    hresetn = 0;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  function automatic void complete(input request_t r, input string name, input logic [31:0] rdata,
                                   input logic error, input int waits, input logic aborted);
    if (r.check != ANY) begin
      if (error)
        reacq_tb.fail($sformatf("ahb %s 0x%04h: ERROR response", r.write ? "write" : "read", r.addr));
      if (aborted)
        reacq_tb.fail($sformatf("ahb %s 0x%04h: transfer cut", r.write ? "write" : "read", r.addr));
      if (!r.write && !error && !aborted && $isunknown(rdata))
        reacq_tb.fail($sformatf("ahb read 0x%04h: unknown data %h", r.addr, rdata));
    end
    if (r.check == VALUE && !error && !aborted && rdata !== r.value)
      reacq_tb.fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, r.addr, rdata, r.value));
    answer_rdata[answers % 64] = rdata;
    answer_error[answers % 64] = error;
    answer_waits[answers % 64] = waits;
    answer_aborted[answers % 64] = aborted;
    answers++;
  endfunction

  function automatic void drive_idle();
    hsel = 0;
    htrans = IDLE;
    haddr = 16'($urandom);
  endfunction

  function automatic void step();
    bit data_cycle;
    if (release_pending) begin
      hresetn = 1;
      release_pending = 0;
    end

    // a reset cuts every transfer on the bus and every one still queued
    if (!hresetn) begin
      if (data_valid) complete(data_request, data_name, 0, 0, data_waits, 1);
      if (address_valid) complete(address_request, address_name, 0, 0, 0, 1);
      while (requests.size() != 0 && !release_pending) begin
        request_t r;
        r = requests.pop_front();
        complete(r, names.pop_front(), 0, 0, 0, 1);
      end
      data_valid = 0;
      address_valid = 0;
      in_data = 0;
      ready_before = 1;
      drive_idle();
      return;
    end

    // the address phase of the last cycle was taken at the rising edge just passed when the bus was ready
    if (address_valid && ready_before) begin
      data_valid = 1;
      data_request = address_request;
      data_name = address_name;
      data_selected = address_selected;
      error_cycle = 0;
      data_waits = 0;
      address_valid = 0;
      hwdata = data_request.write ? data_request.wdata : $urandom;
    end

    // response of this cycle
    data_cycle = data_valid;
    in_data = data_valid && data_selected;
    if (data_valid) begin
      if (!data_selected || !data_request.trans[1]) begin
        if (data_selected && (!hreadyout || hresp))
          reacq_tb.fail($sformatf("ahb 0x%04h: IDLE or BUSY transfer not answered with a zero-wait OKAY",
                                  data_request.addr));
        complete(data_request, data_name, hrdata, 0, 0, 0);
        data_valid = 0;
      end else if (!hreadyout) begin
        if (error_cycle)
          reacq_tb.fail($sformatf("ahb 0x%04h: ERROR response not ended in its second cycle", data_request.addr));
        error_cycle = hresp;
        data_waits++;
        if (data_waits > WAIT_LIMIT) begin
          reacq_tb.fail($sformatf("ahb 0x%04h: hreadyout low for %0d cycles", data_request.addr, data_waits));
          complete(data_request, data_name, 0, 0, data_waits, 1);
          data_valid = 0;
        end
      end else begin
        if (hresp && !error_cycle)
          reacq_tb.fail($sformatf("ahb 0x%04h: one-cycle ERROR response", data_request.addr));
        if (!hresp && error_cycle)
          reacq_tb.fail($sformatf("ahb 0x%04h: ERROR response withdrawn in its second cycle", data_request.addr));
        if ($isunknown({hresp, hreadyout}))
          reacq_tb.fail($sformatf("ahb 0x%04h: unknown response", data_request.addr));
        complete(data_request, data_name, hrdata, hresp, data_waits, 0);
        data_valid = 0;
      end
    end
    ready_before = in_data ? hreadyout : other_ready;

    // address phase of this cycle; a transfer waits for the data phase before it unless pipelined
    if (!address_valid && requests.size() != 0 && (!data_cycle || requests[0].pipelined)) begin
      address_request = requests.pop_front();
      address_name = names.pop_front();
      address_valid = 1;
      address_selected = select;
      hsel = select;
      haddr = address_request.addr;
      htrans = address_request.trans;
      hwrite = address_request.write;
      hsize = address_request.size;
    end else if (!address_valid) begin
      drive_idle();
    end
  endfunction

  // the bus is driven and sampled on the falling edge, away from the rising edge, so no order of
  // processes within one time step can move a transfer by a cycle
  always @(negedge fabric_clk) step();

  // queues a transfer and returns its ticket at once
  function automatic int post(input request_t r, input string name);
    requests.push_back(r);
    names.push_back(name);
    tickets++;
    return tickets - 1;
  endfunction

  task automatic collect(input int ticket, output logic [31:0] rdata, output logic error, output int waits,
                         output logic aborted);
    while (answers <= ticket) @(answers);
    rdata = answer_rdata[ticket % 64];
    error = answer_error[ticket % 64];
    waits = answer_waits[ticket % 64];
    aborted = answer_aborted[ticket % 64];
  endtask

  task automatic request(input request_t r, input string name, output logic [31:0] rdata,
                         output logic error, output int waits, output logic aborted);
    collect(post(r, name), rdata, error, waits, aborted);
  endtask

  // one transfer of any type and size, with no check of its response
  task automatic transfer(input logic [15:0] addr, input logic write, input logic [2:0] size,
                          input logic [1:0] trans, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output int waits,
                          output logic aborted);
    request('{0, addr, write, size, trans, wdata, ANY, 0}, "", rdata, error, waits, aborted);
  endtask

  function automatic int post_transfer(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                                       input logic pipelined);
    return post('{pipelined, addr, write, 3'd2, NONSEQ, wdata, ANY, 0}, "");
  endfunction

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    request('{0, addr, 1, 3'd2, NONSEQ, data, OKAY, 0}, "", rdata, error, waits, aborted);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    logic        error;
    logic        aborted;
    int          waits;
    request('{0, addr, 0, 3'd2, NONSEQ, 0, OKAY, 0}, "", data, error, waits, aborted);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    request('{0, addr, 0, 3'd2, NONSEQ, 0, VALUE, value}, name, rdata, error, waits, aborted);
  endtask

  function automatic void assert_reset();
    hresetn = 0;
  endfunction

  // releases the reset at the next sampling point, where the first queued transfer is put on the bus
  function automatic void release_reset();
    release_pending = 1;
  endfunction

  function automatic bit idle();
    return tickets == answers;
  endfunction

endmodule
