module correlator #(
    parameter int TAPS = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,

    input  logic               corr_valid,
    input  logic signed [4:0]  corr_wi,
    input  logic signed [4:0]  corr_wq,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]        corr_replica,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic               corr_dump,
    input  logic               dump_first,
    input  logic               dump_discard,

    output logic               chain_valid,
    output logic signed [15:0] chain_i,
    output logic signed [15:0] chain_q
);

    localparam int GROUPS = (TAPS + 7) / 8;
    localparam int LAST_POSITION = TAPS - 1 + (TAPS - 1) / 8;

    // a boundary register sits ahead of the first tap of every group but group 0
    function automatic logic is_bubble(input logic [5:0] position);
        logic bubble;
        bubble = 1'b0;
        for (int g = 1; g < GROUPS; g++) begin
            if (position == 6'(9 * g - 1))
                bubble = 1'b1;
        end
        return bubble;
    endfunction

    // drain control
    logic       load_pending;
    logic       mode_first;
    logic       live;
    logic [5:0] position;
    logic       shift;
    logic       strobe;

    logic       live_next;
    logic [5:0] position_next;
    logic       strobe_next;
    logic       shift_next;

    always_comb begin
        if (load_pending) begin
            live_next = 1'b1;
            position_next = '0;
        end else if (shift) begin
            live_next = live && position != 6'(LAST_POSITION);
            position_next = position + 6'd1;
        end else begin
            live_next = live;
            position_next = position;
        end

        // a later dump reads and writes the bank for each word, so words come every other cycle
        strobe_next = live_next && !is_bubble(position_next) && (mode_first || !strobe || load_pending);
        shift_next = live_next && (strobe_next || is_bubble(position_next));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            mode_first <= 1'b0;
            live <= 1'b0;
            position <= '0;
            shift <= 1'b0;
            strobe <= 1'b0;
        end else begin
            load_pending <= corr_valid && corr_dump && !dump_discard;
            if (corr_valid && corr_dump)
                mode_first <= dump_first;
            live <= live_next;
            position <= position_next;
            shift <= shift_next;
            strobe <= strobe_next;
        end
    end

    assign chain_valid = strobe;

    // tap chain, tap 0 at the output end
    logic signed [15:0] shadow_i [TAPS];
    logic signed [15:0] shadow_q [TAPS];
    logic signed [15:0] chain_in_i [TAPS];
    logic signed [15:0] chain_in_q [TAPS];

    assign chain_i = shadow_i[0];
    assign chain_q = shadow_q[0];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST = 8 * g;
        localparam int SIZE = (TAPS - FIRST < 8) ? TAPS - FIRST : 8;

        // group copies of the distributed inputs
        logic              group_valid;
        logic              group_dump;
        logic              group_load;
        logic              group_shift;
        logic signed [4:0] group_wi;
        logic signed [4:0] group_wq;
        logic [SIZE-1:0]   group_replica;
        logic              shadow_clk;

        // kept, because synthesis would otherwise merge the four identical copies into one
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_valid <= 1'b0;
                group_dump <= 1'b0;
                group_load <= 1'b0;
                group_shift <= 1'b0;
            end else begin
                group_valid <= corr_valid;
                group_dump <= corr_dump;
                group_load <= corr_valid && corr_dump && !dump_discard;
                group_shift <= shift_next;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            group_wi <= corr_wi;
            group_wq <= corr_wq;
            group_replica <= corr_replica[FIRST +: SIZE];
        end

        clock_gate u_shadow_gate (
            .clk         (clk),
            .enable      (group_load | group_shift),
            .test_enable (test_mode),
            .gated_clk   (shadow_clk)
        );

        // boundary register between this group and the one downstream
        if (g > 0) begin : g_boundary
            logic signed [15:0] boundary_i;
            logic signed [15:0] boundary_q;

            always_ff @(posedge shadow_clk) begin
                boundary_i <= shadow_i[FIRST];
                boundary_q <= shadow_q[FIRST];
            end

            assign chain_in_i[FIRST - 1] = boundary_i;
            assign chain_in_q[FIRST - 1] = boundary_q;
        end

        for (genvar j = 0; j < SIZE; j++) begin : g_tap
            localparam int K = FIRST + j;

            if (K == TAPS - 1) begin : g_end
                assign chain_in_i[K] = '0;
                assign chain_in_q[K] = '0;
            end else if (j < SIZE - 1) begin : g_link
                assign chain_in_i[K] = shadow_i[K + 1];
                assign chain_in_q[K] = shadow_q[K + 1];
            end

            correlator_tap u_tap (
                .clk        (clk),
                .rst_n      (rst_n),
                .shadow_clk (shadow_clk),
                .valid      (group_valid),
                .dump       (group_dump),
                .load       (group_load),
                .wi         (group_wi),
                .wq         (group_wq),
                .replica    (group_replica[j]),
                .chain_in_i (chain_in_i[K]),
                .chain_in_q (chain_in_q[K]),
                .shadow_i   (shadow_i[K]),
                .shadow_q   (shadow_q[K])
            );
        end
    end

endmodule
