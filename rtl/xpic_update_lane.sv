// ============================================================================
// xpic_update_lane.sv   LMS coefficient update lane
// ============================================================================

module xpic_update_lane #(
    parameter int LANES = 3
) (
    input  logic                       clk,
    input  logic [31:0]                slot_tick,
    input  logic [23:0]                rotated_error,
    input  logic [(12/LANES)*24-1:0]   regressors,
    input  logic [(24/LANES)*36-1:0]   coeffs,
    input  logic [(24/LANES)-1:0]      write_select,
    output logic [35:0]                coeff_new
);

    localparam int G = 12 / LANES;
    localparam int S = 24 / LANES;

    // ------------------------------------------------------------------------
    // Multiply stage
    // ------------------------------------------------------------------------

    logic [G-1:0] regressor_select;
    logic         multiply;
    logic [23:0]  regressor;

    always_comb begin
        for (int g = 0; g < G; g++) begin
            regressor_select[g] = slot_tick[G + 12 + g] | slot_tick[2*G + 12 + g];
        end
        regressor = '0;
        for (int g = 0; g < G; g++) begin
            regressor = regressor | (regressors[g*24 +: 24] & {24{regressor_select[g]}});
        end
    end

    assign multiply = |regressor_select;

    logic signed [11:0] b_i;
    logic signed [11:0] b_q;
    logic signed [11:0] r_i;
    logic signed [11:0] r_q;

    assign b_i = rotated_error[23:12];
    assign b_q = rotated_error[11:0];
    assign r_i = regressor[23:12];
    assign r_q = regressor[11:0];

    logic signed [24:0] product_i;
    logic signed [24:0] product_q;

    always_ff @(posedge clk) begin
        if (multiply) begin
            product_i <= 25'(b_i * r_i) + 25'(b_q * r_q);
            product_q <= 25'(b_q * r_i) - 25'(b_i * r_q);
        end
    end

    // ------------------------------------------------------------------------
    // Add, round and saturate
    // ------------------------------------------------------------------------

    logic [35:0] coeff_word;

    always_comb begin
        coeff_word = '0;
        for (int k = 0; k < S; k++) begin
            coeff_word = coeff_word | (coeffs[k*36 +: 36] & {36{write_select[k]}});
        end
    end

    // h + round(P, 6) is taken as (64 h + 32 + P) >> 6, so the stored
    // coefficient enters the product sum as one more row.
    function automatic logic signed [17:0] update(input logic signed [17:0] coeff,
                                                  input logic signed [25:0] product_sum);
        logic signed [25:0] total;
        logic signed [19:0] shifted;
        total   = (26'(coeff) <<< 6) + 26'sd32 + product_sum;
        shifted = 20'(total >>> 6);
        if (shifted > 20'sd131071) begin
            return 18'sh1ffff;
        end
        if (shifted < -20'sd131072) begin
            return 18'sh20000;
        end
        return shifted[17:0];
    endfunction

    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;

    assign sum_i = 26'(product_i);
    assign sum_q = 26'(product_q);

    assign coeff_new = {update(coeff_word[35:18], sum_i), update(coeff_word[17:0], sum_q)};

endmodule
