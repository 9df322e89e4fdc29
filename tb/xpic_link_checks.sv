// ===========================================================================
// xpic_link_checks.sv   Port-level link and reset assertions
// ===========================================================================

`timescale 1ns/1ps

module xpic_link_checks (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        fe_valid,
  input logic        fe_ready,
  input logic        dec_valid,
  input logic        dec_ready,
  input logic [19:0] dec_data_x,
  input logic [19:0] dec_data_y,
  input logic        ring_out_valid,
  input logic [15:0] ring_out_data,
  input logic        armed
);


  // ------------------------------------------------------------------------
  // Decoder link
  // ------------------------------------------------------------------------

  // A symbol that is offered stays, unchanged, until it transfers. A core
  // reset may take it away, so the check is off while the pin is low.
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   (dec_valid && !dec_ready) |=> dec_valid)
    else xpic_tb_pkg::fail("link: dec_valid fell without a transfer");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   (dec_valid && !dec_ready) |=> ($stable(dec_data_x) && $stable(dec_data_y)))
    else xpic_tb_pkg::fail("link: dec_data changed while dec_valid was high and dec_ready low");

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  // One cycle of slack after the pin falls, because an assertion that lands
  // on a rising edge is sampled there before it acts.
  assert property (@(posedge core_clk) disable iff (!armed)
                   (!core_rst_n && $past(!core_rst_n)) |-> (!fe_ready && !dec_valid))
    else xpic_tb_pkg::fail("link: fe_ready or dec_valid high during core reset");

  assert property (@(posedge core_clk) disable iff (!armed)
                   (!core_rst_n && $past(!core_rst_n)) |-> !(fe_valid && fe_ready))
    else xpic_tb_pkg::fail("link: sample taken while core reset is asserted");

  // ------------------------------------------------------------------------
  // Ring
  // ------------------------------------------------------------------------

  assert property (@(posedge ring_clk) disable iff (!armed)
                   (!ring_rst_n && $past(!ring_rst_n)) |-> !ring_out_valid)
    else xpic_tb_pkg::fail("link: ring_out_valid high during ring reset");

  // ------------------------------------------------------------------------
  // Known outputs
  // ------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   !$isunknown({fe_ready, dec_valid}))
    else xpic_tb_pkg::fail("link: fe_ready or dec_valid unknown");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   dec_valid |-> !$isunknown({dec_data_x, dec_data_y}))
    else xpic_tb_pkg::fail("link: dec_data unknown while dec_valid is high");

  assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !armed)
                   !$isunknown(ring_out_valid) && (ring_out_valid -> !$isunknown(ring_out_data)))
    else xpic_tb_pkg::fail("link: ring output unknown");

endmodule
