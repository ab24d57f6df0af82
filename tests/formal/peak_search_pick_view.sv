// After a reset the unreset pick can differ, and with test_mode high the gates of the picked entry, the
// divider and the offsets load through it in any state. The pick proof compares each of these registers
// through this view, which reads zero while peak_search cannot use the value, so that the comparison of
// the whole state is inductive. A wrong view can leave the proof undecided but never pass a patch, since
// the ports are compared as well.
module peak_search_pick_view (
    input  logic            unused,
    input  logic            unloaded,
    input  logic            undivided,
    input  logic            dividing,
    input  logic [2:0]      pick,
    input  logic [19:0]     picked_power,
    input  logic [19:0]     picked_left,
    input  logic [19:0]     picked_right,
    input  logic [4:0]      picked_tap,
    input  logic [27:0]     divisor,
    input  logic [7:0]      quotient,
    input  logic [25:0]     remainder,
    input  logic [7:0][7:0] entry_offset,
    output logic [2:0]      pick_seen,
    output logic [19:0]     picked_power_seen,
    output logic [19:0]     picked_left_seen,
    output logic [19:0]     picked_right_seen,
    output logic [4:0]      picked_tap_seen,
    output logic [27:0]     divisor_seen,
    output logic [7:0]      quotient_seen,
    output logic [25:0]     remainder_seen,
    output logic [7:0][7:0] entry_offset_seen
);

    assign pick_seen = unused ? '0 : pick;

    // picked entry until the first step of DIVIDE loads it
    assign picked_power_seen = unused || unloaded ? '0 : picked_power;
    assign picked_left_seen  = unused || unloaded ? '0 : picked_left;
    assign picked_right_seen = unused || unloaded ? '0 : picked_right;
    assign picked_tap_seen   = unused || unloaded ? '0 : picked_tap;

    // divider until its first step
    assign divisor_seen   = unused || undivided ? '0 : divisor;
    assign quotient_seen  = unused || undivided ? '0 : quotient;
    assign remainder_seen = unused || undivided ? '0 : remainder;

    // offsets until DIVIDE writes them, in pick order
    always_comb
        for (int i = 0; i < 8; i++)
            entry_offset_seen[i] = unused || (dividing && pick <= 3'(i)) ? '0 : entry_offset[i];

endmodule

// A reset clears send_index, and only SEND moves it, after DIVIDE has brought every value into line.
// Beats other than the header read pick, so the masks hold only while send_index is zero.
bind peak_search peak_search_pick_view u_pick_view (
    .unused            (send_index == '0 && state != DIVIDE && state != SEND),
    .unloaded          (send_index == '0 && state == DIVIDE && pick == '0 && divide_step == '0),
    .undivided         (send_index == '0 && state == DIVIDE && pick == '0 && divide_step <= 4'd1),
    .dividing          (send_index == '0 && state == DIVIDE),
    .pick_seen         (),
    .picked_power_seen (),
    .picked_left_seen  (),
    .picked_right_seen (),
    .picked_tap_seen   (),
    .divisor_seen      (),
    .quotient_seen     (),
    .remainder_seen    (),
    .entry_offset_seen (),
    .*
);
