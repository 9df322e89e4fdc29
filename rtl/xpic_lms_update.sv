// ============================================================================
// xpic_lms_update.sv   LMS update engine with shared back-rotator
// ============================================================================

module xpic_lms_update #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  scrub,
    input  logic [2:0]            write_copy,
    input  logic [31:0]           slot_tick,
    input  logic [23:0]           error_x,
    input  logic [23:0]           error_y,
    input  logic [23:0]           phasor_x,
    input  logic [23:0]           phasor_y,
    input  logic                  sym_update,
    input  logic                  sym_lost,
    input  logic                  control_adapt,
    input  logic [287:0]          window,
    input  logic [863:0]          coeffs,
    input  logic [9:0]            reg_addr,
    input  logic [31:0]           reg_wdata,
    input  logic                  reg_write,
    input  logic                  reg_read,
    output logic [31:0]           reg_rdata,
    output logic                  coeff_wr_valid,
    output logic                  coeff_wr_restart,
    output logic                  coeff_wr_row,
    output logic [2:0]            coeff_wr_group,
    output logic [LANES*36-1:0]   coeff_wr_data,
    output logic                  upset
);

    localparam int G = 12 / LANES;
    localparam int S = 24 / LANES;

    localparam logic [9:0] STEP_ADDR = 10'h230;

    // ------------------------------------------------------------------------
    // STEP_SIZE register
    // ------------------------------------------------------------------------

    logic [3:0]  mu;
    logic        mu_upset;
    logic        threshold_upset;
    logic [31:0] step_rdata;
    logic [31:0] write_rdata;
    logic        step_selected;
    logic        register_clk;
    logic        register_enable;

    assign step_selected = reg_addr == STEP_ADDR;

    // The read data clears in the cycle after a read, so the gate also
    // opens while it is not zero
    assign register_enable = core_reset | scrub | reg_write | reg_read | (step_rdata != 32'd0);

    xpic_clock_gate u_gate_register (
        .clk         (clk),
        .enable      (register_enable),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    xpic_triple #(
        .WIDTH (4),
        .RESET (4'd6)
    ) u_mu (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   ({3{reg_write & step_selected}} & write_copy),
        .d      (reg_wdata[3:0]),
        .q      (mu),
        .upset  (mu_upset)
    );

    always_ff @(posedge clk) begin
        upset <= ~core_reset & (mu_upset | threshold_upset);
    end

    always_ff @(posedge register_clk) begin
        if (core_reset) begin
            step_rdata <= '0;
        end else if (reg_read && step_selected) begin
            step_rdata <= {28'd0, mu};
        end else begin
            step_rdata <= '0;
        end
    end

    assign reg_rdata = step_rdata | write_rdata;

    // ------------------------------------------------------------------------
    // Write control and error registers
    // ------------------------------------------------------------------------

    logic [23:0]  held_error_x;
    logic [23:0]  held_error_y;
    logic [S-1:0] write_select;

    xpic_coeff_write #(
        .LANES (LANES)
    ) u_coeff_write (
        .clk              (clk),
        .core_reset       (core_reset),
        .write_copy       (write_copy),
        .slot_tick        (slot_tick),
        .error_x          (error_x),
        .error_y          (error_y),
        .sym_update       (sym_update),
        .sym_lost         (sym_lost),
        .control_adapt    (control_adapt),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_rdata        (write_rdata),
        .held_error_x     (held_error_x),
        .held_error_y     (held_error_y),
        .write_select     (write_select),
        .coeff_wr_valid   (coeff_wr_valid),
        .coeff_wr_restart (coeff_wr_restart),
        .coeff_wr_row     (coeff_wr_row),
        .coeff_wr_group   (coeff_wr_group),
        .upset            (threshold_upset)
    );

    // ------------------------------------------------------------------------
    // Back-rotation, stage 1
    // ------------------------------------------------------------------------

    logic               rotate_x;
    logic               rotate;
    logic [23:0]        rotator_error;
    logic [23:0]        rotator_phasor;
    logic signed [11:0] e_i;
    logic signed [11:0] e_q;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    assign rotate_x       = slot_tick[G + 10];
    assign rotate         = rotate_x | slot_tick[2*G + 10];
    assign rotator_error  = rotate_x ? held_error_x : held_error_y;
    assign rotator_phasor = rotate_x ? phasor_x : phasor_y;
    assign e_i            = rotator_error[23:12];
    assign e_q            = rotator_error[11:0];
    assign cosine         = rotator_phasor[23:12];
    assign sine           = rotator_phasor[11:0];

    logic signed [24:0] turned_i;
    logic signed [24:0] turned_q;
    logic               rotator_clk;
    logic               rotator_ticks_q;

    // Both rotator stages load in four ticks of a slot. The enable is a
    // copy of those strobes beside the gate, whose clock pin leads the
    // stages'.
    always_ff @(posedge clk) begin
        rotator_ticks_q <= ~core_reset & (slot_tick[G + 9] | slot_tick[2*G + 9]
                                        | slot_tick[G + 10] | slot_tick[2*G + 10]);
    end

    xpic_clock_gate u_gate_rotator (
        .clk         (clk),
        .enable      (rotator_ticks_q),
        .test_enable (scan_en),
        .gated_clk   (rotator_clk)
    );

    always_ff @(posedge rotator_clk) begin
        if (rotate) begin
            turned_i <= 25'(e_i * cosine) - 25'(e_q * sine);
            turned_q <= 25'(e_i * sine) + 25'(e_q * cosine);
        end
    end

    // ------------------------------------------------------------------------
    // Back-rotation, stage 2
    // ------------------------------------------------------------------------

    // round(v, 11 + mu) equals round(v >> mu, 11) with an arithmetic shift.
    function automatic logic signed [11:0] scale(input logic signed [24:0] value,
                                                 input logic [3:0]         shift);
        logic signed [24:0] shifted;
        logic signed [14:0] rounded;
        shifted = value >>> shift;
        rounded = 15'((shifted + 25'sd1024) >>> 11);
        if (rounded > 15'sd2047) begin
            return 12'sh7ff;
        end
        if (rounded < -15'sd2048) begin
            return 12'sh800;
        end
        return rounded[11:0];
    endfunction

    logic [23:0] rotated_error;

    always_ff @(posedge rotator_clk) begin
        if (slot_tick[G + 11] | slot_tick[2*G + 11]) begin
            rotated_error <= {scale(turned_i, mu), scale(turned_q, mu)};
        end
    end

    // ------------------------------------------------------------------------
    // Update lanes
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [G*24-1:0] lane_regressors;
        logic [S*36-1:0] lane_coeffs;

        for (genvar g = 0; g < G; g++) begin : g_group
            assign lane_regressors[g*24 +: 24]   = window[(g*LANES + l)*24 +: 24];
            assign lane_coeffs[g*36 +: 36]       = coeffs[(g*LANES + l)*36 +: 36];
            assign lane_coeffs[(G + g)*36 +: 36] = coeffs[(12 + g*LANES + l)*36 +: 36];
        end

        xpic_update_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk           (clk),
            .slot_tick     (slot_tick),
            .rotated_error (rotated_error),
            .regressors    (lane_regressors),
            .coeffs        (lane_coeffs),
            .write_select  (write_select),
            .coeff_new     (coeff_wr_data[l*36 +: 36])
        );
    end

endmodule
