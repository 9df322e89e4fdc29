// ============================================================================
// xpic_cmac_lane.sv   Complex multiply-accumulate lane of the butterfly
// ============================================================================

module xpic_cmac_lane #(
    parameter int LANES = 3
) (
    input  logic                       clk,
    input  logic [31:0]                slot_tick,
    input  logic [(12/LANES)*24-1:0]   taps,
    input  logic [(24/LANES)*36-1:0]   coeffs,
    output logic [55:0]                accumulator
);

    localparam int G = 12 / LANES;
    localparam int S = 24 / LANES;

    // ------------------------------------------------------------------------
    // Cycle decode
    // ------------------------------------------------------------------------

    logic [S-1:0] coeff_select;
    logic [G-1:0] tap_select;
    logic         operand_load;
    logic         accumulate;
    logic         clear;

    assign coeff_select = slot_tick[4 +: S];
    assign operand_load = |coeff_select;
    assign accumulate   = |slot_tick[6 +: S];
    assign clear        = slot_tick[6] | slot_tick[G + 6];

    always_comb begin
        for (int g = 0; g < G; g++) begin
            tap_select[g] = coeff_select[g] | coeff_select[G + g];
        end
    end

    // ------------------------------------------------------------------------
    // Operand select and coefficient reduction
    // ------------------------------------------------------------------------

    logic [35:0]        coeff_word;
    logic [23:0]        tap_word;
    logic signed [17:0] coeff_i;
    logic signed [17:0] coeff_q;
    logic signed [11:0] reduced_i;
    logic signed [11:0] reduced_q;

    always_comb begin
        coeff_word = '0;
        for (int k = 0; k < S; k++) begin
            coeff_word = coeff_word | (coeffs[k*36 +: 36] & {36{coeff_select[k]}});
        end
        tap_word = '0;
        for (int g = 0; g < G; g++) begin
            tap_word = tap_word | (taps[g*24 +: 24] & {24{tap_select[g]}});
        end
    end

    assign coeff_i = coeff_word[35:18];
    assign coeff_q = coeff_word[17:0];

    // sat(round(h, 6), 12): only the top of the range can overflow
    function automatic logic signed [11:0] reduce(input logic signed [17:0] value);
        if (value >= 18'sd131040) begin
            return 12'sd2047;
        end
        return 12'((value + 18'sd32) >>> 6);
    endfunction

    assign reduced_i = reduce(coeff_i);
    assign reduced_q = reduce(coeff_q);

    logic signed [11:0] c_i;
    logic signed [11:0] c_q;
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;

    always_ff @(posedge clk) begin
        if (operand_load) begin
            c_i <= reduced_i;
            c_q <= reduced_q;
            x_i <= tap_word[23:12];
            x_q <= tap_word[11:0];
        end
    end

    // ------------------------------------------------------------------------
    // Product stage
    // ------------------------------------------------------------------------

    logic signed [24:0] product_i;
    logic signed [24:0] product_q;

    always_ff @(posedge clk) begin
        product_i <= 25'(c_i * x_i) - 25'(c_q * x_q);
        product_q <= 25'(c_i * x_q) + 25'(c_q * x_i);
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    logic signed [27:0] acc_i;
    logic signed [27:0] acc_q;
    logic signed [27:0] base_i;
    logic signed [27:0] base_q;

    assign base_i = clear ? 28'sd0 : acc_i;
    assign base_q = clear ? 28'sd0 : acc_q;

    always_ff @(posedge clk) begin
        if (accumulate) begin
            acc_i <= base_i + 28'(product_i);
            acc_q <= base_q + 28'(product_q);
        end
    end

    assign accumulator = {acc_i, acc_q};

endmodule
