// ===========================================================================
// xpic_coeff_version_check.sv   One coefficient version per filter pass
// ===========================================================================

`timescale 1ns/1ps

module xpic_coeff_version_check #(
  parameter int LANES = 3
) (
  input logic         clk,
  input logic [31:0]  slot_tick,
  input logic [863:0] coeffs
);

  localparam int GROUPS = 12 / LANES;
  localparam int GROUP_BITS = LANES * 36;
  localparam int ROW_BITS = 12 * 36;

  logic [ROW_BITS-1:0] first  [2];
  logic [ROW_BITS-1:0] passed [2];

  // ------------------------------------------------------------------------
  // Row reads
  // ------------------------------------------------------------------------

  // Group g of row X is read in T+4+g and of row Y in T+G+4+g. The pass is
  // whole when the groups it read match the row as it stood at the first
  // read or as it stood at the last one.
  always @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (slot_tick[4 + row * GROUPS + g]) begin
          if (g == 0) first[row] = coeffs[row * ROW_BITS +: ROW_BITS];
          passed[row][g * GROUP_BITS +: GROUP_BITS] = coeffs[row * ROW_BITS + g * GROUP_BITS +: GROUP_BITS];
          if (g == GROUPS - 1 && xpic_tb_pkg::checks_armed) begin
            if (passed[row] !== first[row] && passed[row] !== coeffs[row * ROW_BITS +: ROW_BITS]) begin
              xpic_tb_pkg::fail($sformatf("coefficients: a filter pass read two versions of row %s", row == 0 ? "X" : "Y"));
            end
          end
        end
      end
    end
  end

endmodule
