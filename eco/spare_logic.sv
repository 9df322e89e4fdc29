// ============================================================================
// spare_logic.sv   Late change logic beside the coefficient write
// ============================================================================

module spare_logic (
    input  logic        core_reset,
    input  logic        judge_x_tick,
    input  logic        judge_y_tick,
    input  logic        clear_x_tick,
    input  logic        clear_y_tick,
    input  logic [23:0] held_error_x,
    input  logic [23:0] held_error_y,
    input  logic        read_select,
    input  logic [7:0]  reg_wdata,
    input  logic [7:0]  copy_a,
    input  logic [7:0]  copy_b,
    input  logic [7:0]  copy_c,
    input  logic        skip,
    input  logic        update_x,
    input  logic        update_y,
    input  logic        update_x_base,
    input  logic        update_y_base,
    output logic        skip_next,
    output logic        update_x_next,
    output logic        update_y_next,
    output logic [7:0]  reg_rdata_next,
    output logic        threshold_upset,
    output logic [7:0]  vote_n,
    output logic [7:0]  wdata_n
);

    logic [7:0]         threshold;
    logic [23:0]        judged_error;
    logic signed [11:0] judged_i;
    logic signed [11:0] judged_q;
    logic [12:0]        magnitude;

    // Threshold vote. The majority gates serve all three copies, whose
    // next-state gates take the vote and the write data inverted.
    assign threshold = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
    assign vote_n    = ~threshold;
    assign wdata_n   = ~reg_wdata;

    // Read data
    assign reg_rdata_next = (!core_reset && read_select) ? threshold : 8'd0;

    // Skip flag
    assign judged_error = judge_x_tick ? held_error_x : held_error_y;
    assign judged_i     = judged_error[23:12];
    assign judged_q     = judged_error[11:0];
    assign magnitude    = 13'(judged_i < 0 ? -13'(judged_i) : 13'(judged_i))
                        + 13'(judged_q < 0 ? -13'(judged_q) : 13'(judged_q));
    assign skip_next    = (judge_x_tick || judge_y_tick)
                        ? (threshold != 8'hFF && magnitude > {1'b0, threshold, 4'hF})
                        : skip;

    // Update flags: the base's next state, cleared by the skip flag in the
    // slot after each judgement
    assign update_x_next = clear_x_tick ? (!core_reset && update_x && !skip) : update_x_base;
    assign update_y_next = clear_y_tick ? (!core_reset && update_y && !skip) : update_y_base;

    // Copies that differ, for the update engine's upset flag
    assign threshold_upset = !core_reset && ((copy_a != copy_b) || (copy_b != copy_c));

endmodule

// Next state of one copy of the threshold, mapped once and built three
// times, each beside its own copy's flops
module spare_copy (
    input  logic       core_reset,
    input  logic       load,
    input  logic [7:0] wdata_n,
    input  logic [7:0] vote_n,
    output logic [7:0] copy_next
);

    assign copy_next = core_reset ? 8'hFF : load ? ~wdata_n : ~vote_n;

endmodule

// Upset flag of the update engine, beside its register
module spare_upset (
    input  logic upset_base,
    input  logic threshold_upset,
    output logic upset_next
);

    assign upset_next = upset_base | threshold_upset;

endmodule
