// ============================================================================
// xpic_butterfly.sv   Time-shared 2x2 butterfly and lane sum
// ============================================================================

module xpic_butterfly #(
    parameter int LANES = 3
) (
    input  logic          clk,
    input  logic          scan_en,
    input  logic [31:0]   slot_tick,
    input  logic [143:0]  tap_x,
    input  logic [143:0]  tap_y,
    input  logic [863:0]  coeffs,
    output logic [55:0]   branch_sum
);

    localparam int G = 12 / LANES;
    localparam int S = 24 / LANES;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [287:0]          taps;
    logic [LANES*56-1:0]   lane_accumulators;

    assign taps = {tap_y, tap_x};

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [G*24-1:0] lane_taps;
        logic [S*36-1:0] lane_coeffs;

        // Candidate k = row * G + g holds entry row * 12 + g * LANES + l.
        for (genvar g = 0; g < G; g++) begin : g_group
            assign lane_taps[g*24 +: 24]         = taps[(g*LANES + l)*24 +: 24];
            assign lane_coeffs[g*36 +: 36]       = coeffs[(g*LANES + l)*36 +: 36];
            assign lane_coeffs[(G + g)*36 +: 36] = coeffs[(12 + g*LANES + l)*36 +: 36];
        end

        xpic_cmac_lane #(
            .LANES       (LANES)
        ) u_lane (
            .clk         (clk),
            .slot_tick   (slot_tick),
            .taps        (lane_taps),
            .coeffs      (lane_coeffs),
            .accumulator (lane_accumulators[l*56 +: 56])
        );
    end

    // ------------------------------------------------------------------------
    // Lane sum
    // ------------------------------------------------------------------------

    logic signed [27:0] sum_i;
    logic signed [27:0] sum_q;

    always_comb begin
        sum_i = '0;
        sum_q = '0;
        for (int l = 0; l < LANES; l++) begin
            sum_i = sum_i + lane_accumulators[l*56 + 28 +: 28];
            sum_q = sum_q + lane_accumulators[l*56 +: 28];
        end
    end

    logic sum_clk;
    logic sum_ticks_q;

    // The sum strobes a cycle early, registered beside the gate, whose
    // clock pin leads the sum register's. The block has no reset, so the
    // gate may open once more after one, and the load condition below
    // keeps the register exact.
    always_ff @(posedge clk) begin
        sum_ticks_q <= slot_tick[G + 5] | slot_tick[2*G + 5];
    end

    xpic_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (sum_ticks_q),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (slot_tick[G + 6] | slot_tick[2*G + 6]) begin
            branch_sum <= {sum_i, sum_q};
        end
    end

endmodule
