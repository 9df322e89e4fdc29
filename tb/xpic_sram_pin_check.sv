// ===========================================================================
// xpic_sram_pin_check.sv   SRAM inputs change only at clock edges
// ===========================================================================

`timescale 1ns/1ps

module xpic_sram_pin_check #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 48
) (
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] din
);

  realtime edge_time = -1.0;

  always @(posedge clk) edge_time = $realtime;

  // Zero-delay RTL moves a pin register in the time step of its edge, so a
  // change at any other time comes from an asynchronous path or a latch.
  always @(men or wen or ren or addr or din) begin
    if (xpic_tb_pkg::checks_armed && edge_time >= 0.0 && $realtime != edge_time) begin
      xpic_tb_pkg::fail($sformatf("sram pins: men %b wen %b ren %b addr %h changed at %0t, last clock edge at %0t",
             men, wen, ren, addr, $realtime, edge_time));
    end
  end

endmodule
