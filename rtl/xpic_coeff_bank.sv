// ============================================================================
// xpic_coeff_bank.sv   Butterfly coefficients in flip-flops
// ============================================================================

module xpic_coeff_bank #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  coeff_wr_valid,
    input  logic                  coeff_wr_restart,
    input  logic                  coeff_wr_row,
    input  logic [2:0]            coeff_wr_group,
    input  logic [LANES*36-1:0]   coeff_wr_data,
    output logic [863:0]          coeffs
);

    localparam int G = 12 / LANES;

    // The main taps h_xx[3] and h_yy[3] reset to 1.0. Row Y holds h_yy at
    // j = 6 to 11, so its main tap is j = 9.
    localparam int          MAIN_TAP_X = 3;
    localparam int          MAIN_TAP_Y = 9;
    localparam logic [35:0] UNITY      = {18'sd65536, 18'sd0};

    for (genvar r = 0; r < 2; r++) begin : g_row
        localparam int MAIN_TAP = (r == 0) ? MAIN_TAP_X : MAIN_TAP_Y;

        logic row_clk;
        logic row_enable;

        assign row_enable = core_reset
                          | ((coeff_wr_valid | coeff_wr_restart) & (coeff_wr_row == 1'(r)));

        xpic_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (row_enable),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        for (genvar g = 0; g < G; g++) begin : g_group
            for (genvar l = 0; l < LANES; l++) begin : g_entry
                localparam int          J           = g * LANES + l;
                localparam logic [35:0] RESET_VALUE = (J == MAIN_TAP) ? UNITY : 36'd0;

                logic [35:0] entry;

                always_ff @(posedge row_clk) begin
                    if (core_reset) begin
                        entry <= RESET_VALUE;
                    end else if (coeff_wr_restart && coeff_wr_group == 3'(g)) begin
                        entry <= RESET_VALUE;
                    end else if (coeff_wr_valid && coeff_wr_group == 3'(g)) begin
                        entry <= coeff_wr_data[l*36 +: 36];
                    end
                end

                assign coeffs[(r*12 + J)*36 +: 36] = entry;
            end
        end
    end

endmodule
