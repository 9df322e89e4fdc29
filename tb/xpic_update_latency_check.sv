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
  input logic        sym_update,
  input logic        control_adapt,
  input logic [23:0] held_error_x,
  input logic [23:0] held_error_y,
  input logic [7:0]  threshold,
  input logic        coeff_wr_valid,
  input logic        coeff_wr_row,
  input logic [2:0]  coeff_wr_group
);

  localparam int GROUPS = 12 / LANES;
  localparam int HALF = GROUPS;
  localparam int BUDGET = 16;
  localparam int PENDING = 4;
  localparam int UNJUDGED = -1;

  longint cycle = 0;
  int     pending = 0;
  int     updates = 0;
  int     skips = 0;
  longint start [PENDING];
  int     skip [PENDING][2];
  int     writes [PENDING][2];

  // ------------------------------------------------------------------------
  // Skip rule of the error threshold
  // ------------------------------------------------------------------------

  // A row is skipped when t is not 255 and |e.i| + |e.q| > 16t + 15, on the
  // branch's own error before the back-rotation. The base has no register
  // and holds t at 255.
  function automatic int skipped(input logic [23:0] error);
    int part_i;
    int part_q;
    part_i = int'($signed(error[23:12]));
    part_q = int'($signed(error[11:0]));
    if (threshold == 8'hFF) return 0;
    return int'((part_i < 0 ? -part_i : part_i) + (part_q < 0 ? -part_q : part_q) > 16 * int'(threshold) + 15);
  endfunction

  function automatic bit finished(input int entry);
    for (int row = 0; row < 2; row++)
      if (skip[entry][row] == UNJUDGED || (skip[entry][row] == 0 && writes[entry][row] < GROUPS)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void retire();
    for (int i = 0; i < PENDING - 1; i++) begin
      start[i]  = start[i+1];
      skip[i]   = skip[i+1];
      writes[i] = writes[i+1];
    end
    pending--;
  endfunction

  // ------------------------------------------------------------------------
  // Pending updates
  // ------------------------------------------------------------------------

  // An update opens in the cycle at whose end the X error is registered
  // (T+G+9). Row X is judged in T+G+10 and row Y in T+2G+10, before either
  // row's first write. The group writes of the rows that are not skipped,
  // row X then row Y in group order, must end within the budget, and a
  // skipped row must not be written.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_reset || !xpic_tb_pkg::checks_armed) begin
      pending = 0;
    end else begin
      for (int i = 0; i < pending; i++) begin
        if (slot_tick[HALF + 10] && cycle == start[i] + 1) begin
          skip[i][0] = skipped(held_error_x);
          skips += skip[i][0];
        end
        if (slot_tick[2 * HALF + 10] && cycle == start[i] + HALF + 1) begin
          skip[i][1] = skipped(held_error_y);
          skips += skip[i][1];
        end
      end

      if (coeff_wr_valid) begin
        if (pending == 0) begin
          xpic_tb_pkg::fail($sformatf("update: coefficient write row %0d group %0d with no row of a known symbol pending",
                 coeff_wr_row, coeff_wr_group));
        end else begin
          int row;
          row = (skip[0][0] == 0 && writes[0][0] < GROUPS) ? 0 : 1;
          if (skip[0][row] != 0 || writes[0][row] == GROUPS) begin
            xpic_tb_pkg::fail($sformatf("update: coefficient write row %0d group %0d of a known symbol whose rows are %s",
                   coeff_wr_row, coeff_wr_group, skip[0][0] == UNJUDGED || skip[0][1] == UNJUDGED ? "not yet judged"
                   : "skipped or written"));
          end else if (coeff_wr_row != row || coeff_wr_group != 3'(writes[0][row])) begin
            xpic_tb_pkg::fail($sformatf("update: write %0d of row %0d of a known symbol went to row %0d group %0d",
                   writes[0][row], row, coeff_wr_row, coeff_wr_group));
          end
          writes[0][row]++;
        end
      end

      if (pending > 0 && finished(0)) begin
        if (writes[0][0] + writes[0][1] > 0 && cycle - start[0] > BUDGET)
          xpic_tb_pkg::fail($sformatf("update: last coefficient write %0d cycles after the X error", cycle - start[0]));
        retire();
      end

      if (pending > 0 && cycle - start[0] > BUDGET) begin
        xpic_tb_pkg::fail($sformatf("update: %0d and %0d group writes of rows X and Y (skips %0d, %0d) within %0d cycles of the X error",
               writes[0][0], writes[0][1], skip[0][0], skip[0][1], BUDGET));
        retire();
      end

      if (slot_tick[HALF + 9] && sym_update && control_adapt) begin
        if (pending == PENDING) begin
          xpic_tb_pkg::fail($sformatf("update: more than %0d updates pending", PENDING));
        end else begin
          start[pending]  = cycle;
          skip[pending]   = '{UNJUDGED, UNJUDGED};
          writes[pending] = '{0, 0};
          pending++;
          updates++;
        end
      end
    end
  end

  final $display("update check: %0d known-symbol updates, %0d rows skipped", updates, skips);

endmodule
