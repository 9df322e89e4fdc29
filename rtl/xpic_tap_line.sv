// ============================================================================
// xpic_tap_line.sv   Six-tap sample lines of both polarizations
// ============================================================================

module xpic_tap_line (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  slot_tick,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [47:0]  deskewed_x,
    input  logic [47:0]  deskewed_y,
    output logic [143:0] tap_x,
    output logic [143:0] tap_y
);

    logic gated_clk;
    logic shift_tick_q;

    // Copy of slot_tick[3] beside the gate, whose clock pin leads the taps'
    always_ff @(posedge clk) begin
        shift_tick_q <= ~core_reset & slot_tick[2];
    end

    xpic_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift_tick_q | core_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Shift at T+3, the later sample into tap 0
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            tap_x <= '0;
            tap_y <= '0;
        end else begin
            tap_x <= {tap_x[95:0], deskewed_x};
            tap_y <= {tap_y[95:0], deskewed_y};
        end
    end

endmodule
