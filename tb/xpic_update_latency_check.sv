// ===========================================================================
// xpic_update_latency_check.sv   Known-symbol update order and latency
// ===========================================================================

`timescale 1ns/1ps

module xpic_update_latency_check #(
  parameter int LANES = 3
) (
  input logic        clk,
  input logic        core_reset,
  input logic [31:0] slot_tick,
  input logic        sym_known,
  input logic        control_adapt,
  input logic        coeff_wr_valid,
  input logic        coeff_wr_row,
  input logic [2:0]  coeff_wr_group
);

  localparam int GROUPS = 12 / LANES;
  localparam int HALF = GROUPS;
  localparam int BUDGET = 16;
  localparam int PENDING = 4;

  longint cycle = 0;
  longint start [PENDING];
  int     writes [PENDING];
  int     pending = 0;

  // ------------------------------------------------------------------------
  // Pending updates
  // ------------------------------------------------------------------------

  // An update opens in the cycle at whose end the X error is registered
  // (T+G+9) and must close with its 2G group writes, row X then row Y,
  // within the budget.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_reset || !xpic_tb_pkg::checks_armed) begin
      pending = 0;
    end else begin
      if (coeff_wr_valid) begin
        if (pending == 0) begin
          xpic_tb_pkg::fail($sformatf("update: coefficient write row %0d group %0d with no known symbol pending",
                 coeff_wr_row, coeff_wr_group));
        end else begin
          if (coeff_wr_row != (writes[0] >= GROUPS) || coeff_wr_group != 3'(writes[0] % GROUPS)) begin
            xpic_tb_pkg::fail($sformatf("update: write %0d of a known symbol went to row %0d group %0d, expected row %0d group %0d",
                   writes[0], coeff_wr_row, coeff_wr_group, writes[0] >= GROUPS, writes[0] % GROUPS));
          end
          writes[0]++;
          if (writes[0] == 2 * GROUPS) begin
            if (cycle - start[0] > BUDGET) begin
              xpic_tb_pkg::fail($sformatf("update: last coefficient write %0d cycles after the X error", cycle - start[0]));
            end
            for (int i = 0; i < PENDING - 1; i++) begin
              start[i]  = start[i+1];
              writes[i] = writes[i+1];
            end
            pending--;
          end
        end
      end

      if (pending > 0 && cycle - start[0] > BUDGET) begin
        xpic_tb_pkg::fail($sformatf("update: only %0d of %0d group writes within %0d cycles of the X error",
               writes[0], 2 * GROUPS, BUDGET));
        for (int i = 0; i < PENDING - 1; i++) begin
          start[i]  = start[i+1];
          writes[i] = writes[i+1];
        end
        pending--;
      end

      if (slot_tick[HALF + 9] && sym_known && control_adapt) begin
        if (pending == PENDING) begin
          xpic_tb_pkg::fail($sformatf("update: more than %0d updates pending", PENDING));
        end else begin
          start[pending]  = cycle;
          writes[pending] = 0;
          pending++;
        end
      end
    end
  end

endmodule
