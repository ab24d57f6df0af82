module ahb_regs (
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        test_mode,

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

    output logic        ctrl_enable,
    output logic [4:0]  start_power_shift,
    output logic [7:0]  start_bin_step,
    output logic [11:0] win_enable,

    output logic        access_start,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic        link_ready,

    input  logic        irq_overrun,
    input  logic        irq_aid,
    input  logic        irq_report
);

    localparam logic [31:0] ID_VALUE = 32'h4531_5241;

    localparam logic [2:0] REG_ID         = 3'd0;
    localparam logic [2:0] REG_CTRL       = 3'd1;
    localparam logic [2:0] REG_WIN_ENABLE = 3'd2;
    localparam logic [2:0] REG_IRQ_STATUS = 3'd3;
    localparam logic [2:0] REG_IRQ_ENABLE = 3'd4;

    localparam logic [2:0] IDLE       = 3'd0;
    localparam logic [2:0] ERROR      = 3'd1;
    localparam logic [2:0] ERROR_LAST = 3'd2;
    localparam logic [2:0] CORE_START = 3'd3;
    localparam logic [2:0] CORE_WAIT  = 3'd4;

    logic [2:0]  state;
    logic        transfer;
    logic        legal;
    logic        fabric_hit;
    logic        core_hit;

    logic        write_pending;
    logic [2:0]  write_index;
    logic        read_core;

    logic [4:0]  ctrl_power_shift;
    logic [7:0]  ctrl_bin_step;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic        start_load;

    logic        ctrl_enable_next;
    logic [4:0]  ctrl_power_shift_next;
    logic [7:0]  ctrl_bin_step_next;
    logic [11:0] win_enable_next;
    logic [2:0]  irq_status_next;
    logic [2:0]  irq_enable_next;
    logic [31:0] read_value;

    logic        link_up;
    logic        unused_trans;
    logic [2:0]  settle;
    logic        settled;

    logic        fabric_read;
    logic        core_read;
    logic        read_clk;
    logic        write_load;
    logic        write_clk;

    // address phase decode, SEQ and NONSEQ alike
    assign unused_trans = ahb_htrans[0];
    assign transfer   = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
    assign legal      = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
    assign fabric_hit = ahb_haddr[15:5] == 11'h000 && ahb_haddr[4:2] <= REG_IRQ_ENABLE;
    assign core_hit   = (ahb_haddr[15:5] == 11'h008 && ahb_haddr[4:2] <= 3'd6) || ahb_haddr[15:13] == 3'b100;

    // register next state, written in the data phase after the address
    always_comb begin
        ctrl_enable_next      = ctrl_enable;
        ctrl_power_shift_next = ctrl_power_shift;
        ctrl_bin_step_next    = ctrl_bin_step;
        win_enable_next       = win_enable;
        irq_status_next       = irq_status;
        irq_enable_next       = irq_enable;
        if (write_pending) begin
            case (write_index)
                REG_CTRL: begin
                    ctrl_enable_next      = ahb_hwdata[0];
                    ctrl_power_shift_next = ahb_hwdata[12:8];
                    ctrl_bin_step_next    = ahb_hwdata[23:16];
                end
                REG_WIN_ENABLE: begin
                    win_enable_next = ahb_hwdata[11:0];
                end
                REG_IRQ_STATUS: begin
                    irq_status_next = irq_status & ~ahb_hwdata[2:0];
                end
                REG_IRQ_ENABLE: begin
                    irq_enable_next = ahb_hwdata[2:0];
                end
                default: begin
                end
            endcase
        end
        irq_status_next = irq_status_next | {irq_report, irq_aid, irq_overrun};
    end

    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            ctrl_enable      <= 1'b0;
            ctrl_power_shift <= '0;
            ctrl_bin_step    <= '0;
            win_enable       <= '0;
            irq_status       <= '0;
            irq_enable       <= '0;
            ahb_irq          <= 1'b0;
        end else begin
            ctrl_enable      <= ctrl_enable_next;
            ctrl_power_shift <= ctrl_power_shift_next;
            ctrl_bin_step    <= ctrl_bin_step_next;
            win_enable       <= win_enable_next;
            irq_status       <= irq_status_next;
            irq_enable       <= irq_enable_next;
            ahb_irq          <= (irq_status_next & irq_enable_next) != '0;
        end
    end

    // The core copies POWER_SHIFT and BIN_STEP when it sees ENABLE rise, without a synchroniser. These
    // copies change only with a write that sets ENABLE from 0 and keep their value through a fabric reset,
    // so they are still whenever the core takes them.
    assign start_load = write_pending && write_index == REG_CTRL && ahb_hwdata[0] && !ctrl_enable;

    always_ff @(posedge fabric_clk) begin
        if (start_load) begin
            start_power_shift <= ahb_hwdata[12:8];
            start_bin_step    <= ahb_hwdata[23:16];
        end
    end

    // read data from the next state, so a read right behind a write sees the write
    always_comb begin
        case (ahb_haddr[4:2])
            REG_ID:         read_value = ID_VALUE;
            REG_CTRL:       read_value = {8'd0, ctrl_bin_step_next, 3'd0, ctrl_power_shift_next, 7'd0, ctrl_enable_next};
            REG_WIN_ENABLE: read_value = {20'd0, win_enable_next};
            REG_IRQ_STATUS: read_value = {29'd0, irq_status_next};
            REG_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
            default:        read_value = '0;
        endcase
    end

    // link_ready falls asynchronously with core_rst_n, so it is sampled twice before it decides an access
    sync_bit u_link_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (link_ready),
        .q     (link_up)
    );

    // after the fabric reset the link needs a few cycles to leave its own reset, and a core access waits for it
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n)
            settle <= '0;
        else if (!settled)
            settle <= settle + 3'd1;
    end

    assign settled = settle == 3'd6;

    // transfer state
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            write_pending <= 1'b0;
            write_index   <= '0;
            read_core     <= 1'b0;
            access_start  <= 1'b0;
        end else begin
            write_pending <= 1'b0;
            access_start  <= 1'b0;
            case (state)
                IDLE, ERROR_LAST: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp     <= 1'b0;
                    state         <= IDLE;
                    if (transfer) begin
                        if (!legal || !(fabric_hit || core_hit)) begin
                            state         <= ERROR;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp     <= 1'b1;
                        end else if (fabric_hit) begin
                            write_pending <= ahb_hwrite;
                            write_index   <= ahb_haddr[4:2];
                        end else begin
                            state         <= CORE_START;
                            ahb_hreadyout <= 1'b0;
                            read_core     <= !ahb_hwrite;
                        end
                    end
                end
                ERROR: begin
                    state         <= ERROR_LAST;
                    ahb_hreadyout <= 1'b1;
                end
                CORE_START: begin
                    if (settled && !link_up) begin
                        state     <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (settled) begin
                        state        <= CORE_WAIT;
                        access_start <= 1'b1;
                    end
                end
                CORE_WAIT: begin
                    if (access_done) begin
                        state         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end else if (!link_up) begin
                        state     <= ERROR;
                        ahb_hresp <= 1'b1;
                    end
                end
                default: begin
                    state         <= IDLE;
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp     <= 1'b0;
                end
            endcase
        end
    end

    // read data
    assign fabric_read = transfer && (state == IDLE || state == ERROR_LAST) && legal && fabric_hit && !ahb_hwrite;
    assign core_read   = state == CORE_WAIT && access_done && read_core;

    clock_gate u_read_gate (
        .clk         (fabric_clk),
        .enable      (fabric_read || core_read),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n)
            ahb_hrdata <= '0;
        else if (fabric_read)
            ahb_hrdata <= read_value;
        else
            ahb_hrdata <= access_read_data;
    end

    // held for the core until the next core access, and through a fabric reset, since an access that
    // reached the core completes there
    always_ff @(posedge fabric_clk) begin
        if (transfer && (state == IDLE || state == ERROR_LAST) && legal && !fabric_hit && core_hit) begin
            access_write   <= ahb_hwrite;
            access_address <= {ahb_haddr[15], ahb_haddr[12:2]};
        end
    end

    assign write_load = state == CORE_START && settled && link_up;

    clock_gate u_write_gate (
        .clk         (fabric_clk),
        .enable      (write_load),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        access_write_data <= ahb_hwdata;
    end

endmodule
