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
    input  logic        write_select,
    input  logic        read_select,
    input  logic [7:0]  reg_wdata,
    input  logic [7:0]  threshold,
    input  logic        skip,
    input  logic        update_x,
    input  logic        update_y,
    input  logic        update_x_base,
    input  logic        update_y_base,
    output logic [7:0]  threshold_next,
    output logic        skip_next,
    output logic        update_x_next,
    output logic        update_y_next,
    output logic [7:0]  reg_rdata_next
);

    logic [23:0]        judged_error;
    logic signed [11:0] judged_i;
    logic signed [11:0] judged_q;
    logic [12:0]        magnitude;

    // Threshold register, reset to ones in D
    assign threshold_next = core_reset ? 8'hFF : write_select ? reg_wdata : threshold;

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

endmodule
