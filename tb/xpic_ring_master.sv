// ===========================================================================
// xpic_ring_master.sv   Register ring master and flit monitor
// ===========================================================================

`timescale 1ns/1ps

module xpic_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam logic [2:0] NODE_ID        = 3'd1;
  localparam int         FORWARD_CYCLES = 2;

  // ------------------------------------------------------------------------
  // Ring cycle count and output flit queue
  // ------------------------------------------------------------------------

  longint unsigned cycle = 0;
  logic [15:0]     flits[$];
  longint unsigned flit_cycles[$];
  longint unsigned sent_cycles[$];
  bit              reset_seen = 1'b0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
  end

  always @(posedge ring_clk) cycle <= cycle + 1;

  // A ring reset also clears the master, so it forgets the request in flight
  always @(negedge ring_rst_n) reset_seen = 1'b1;

  // Flits are taken at the falling edge, where the registered outputs are
  // stable for the whole ring cycle.
  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid) begin
      flits.push_back(ring_out_data);
      flit_cycles.push_back(cycle);
    end
  end

  // ------------------------------------------------------------------------
  // Flit send
  // ------------------------------------------------------------------------

  // Returns 0 when a ring reset cut the packet short. The rest of the packet
  // is dropped then, as the master shares the ring reset.
  task automatic send_packet(input logic [15:0] packet[], output bit complete);
    complete = 1'b1;
    sent_cycles.delete();
    foreach (packet[i]) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        complete = 1'b0;
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = packet[i];
      sent_cycles.push_back(cycle);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
  endtask

  // Drives the flits whatever the ring reset does, for checks of a node in reset
  task automatic drive_flits(input logic [15:0] packet[]);
    foreach (packet[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
  endtask

  task automatic wait_ready_after_reset();
    while (!ring_rst_n) @(posedge ring_clk);
  endtask

  function automatic logic [15:0] header(input logic [2:0] node, input bit write, input logic [9:0] address);
    return {node, write, 1'b0, 1'b0, address};
  endfunction

  function automatic int data_flits(input logic [9:0] address);
    return (address < 10'h200) ? 2 : 1;
  endfunction

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  // One request and its response. responded is 0 when no response came
  // within timeout ring cycles (allowed only around a ring reset, and
  // judged by the caller).
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                        input int timeout, output bit responded, output bit error,
                        output logic [31:0] rdata);
    logic [15:0]     packet[];
    bit              complete;
    int              count;
    longint unsigned start;
    logic [15:0]     head;

    responded = 1'b0;
    error     = 1'b0;
    rdata     = 32'h0;
    if (flits.size() != 0) begin
      xpic_tb_pkg::fail($sformatf("ring: %0d stray flits before a request, first %h", flits.size(), flits[0]));
      flits.delete();
      flit_cycles.delete();
    end

    reset_seen = 1'b0;
    count = write ? 1 + data_flits(address) : 1;
    packet = new[count];
    packet[0] = header(NODE_ID, write, address);
    if (write) begin
      packet[1] = wdata[15:0];
      if (count == 3) packet[2] = wdata[31:16];
    end
    send_packet(packet, complete);

    start = cycle;
    while (flits.size() == 0 && cycle < start + timeout && !reset_seen) @(negedge ring_clk);
    if (flits.size() == 0) return;

    head = flits.pop_front();
    void'(flit_cycles.pop_front());
    responded = 1'b1;
    error = head[10];
    if (head[15:13] != NODE_ID || head[12] != write || !head[11] || head[9:0] != address) begin
      xpic_tb_pkg::fail($sformatf("ring: bad response header %h to %s of %h", head, write ? "write" : "read", address));
    end

    if (!write) begin
      for (int i = 0; i < data_flits(address); i++) begin
        start = cycle;
        while (flits.size() == 0 && cycle < start + 2) @(negedge ring_clk);
        if (flits.size() == 0 && reset_seen) begin
          responded = 1'b0;
          break;
        end
        if (flits.size() == 0) begin
          xpic_tb_pkg::fail($sformatf("ring: read response of %h ended after %0d data flits", address, i));
          break;
        end
        if (i == 0) rdata[15:0] = flits.pop_front();
        else        rdata[31:16] = flits.pop_front();
        void'(flit_cycles.pop_front());
      end
    end

    // Exactly one response, with nothing after it
    repeat (3) @(negedge ring_clk);
    if (flits.size() != 0) begin
      xpic_tb_pkg::fail($sformatf("ring: %0d extra flits after the response to %h, first %h", flits.size(), address, flits[0]));
      flits.delete();
      flit_cycles.delete();
    end
  endtask

  // Plain access that must succeed
  task automatic write_reg(input logic [9:0] address, input logic [31:0] wdata);
    bit          responded;
    bit          error;
    logic [31:0] rdata;
    access(1'b1, address, wdata, 200, responded, error, rdata);
    if (!responded || error) begin
      xpic_tb_pkg::fail($sformatf("ring: write of %h to %h %s", wdata, address, responded ? "answered with error" : "got no response"));
    end
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] rdata);
    bit responded;
    bit error;
    access(1'b0, address, 32'h0, 200, responded, error, rdata);
    if (!responded || error) begin
      xpic_tb_pkg::fail($sformatf("ring: read of %h %s", address, responded ? "answered with error" : "got no response"));
    end
  endtask

  // ------------------------------------------------------------------------
  // Forwarding
  // ------------------------------------------------------------------------

  // A packet for another node must leave whole, two ring cycles after each
  // of its flits arrived, and draw no response.
  task automatic forward_check(input logic [2:0] node, input bit write, input logic [9:0] address,
                               input logic [15:0] data);
    logic [15:0] packet[];
    bit          complete;

    packet = new[write ? 2 : 1];
    packet[0] = header(node, write, address);
    if (write) packet[1] = data;
    if (flits.size() != 0) begin
      xpic_tb_pkg::fail($sformatf("ring: %0d stray flits before a forwarded packet, first %h", flits.size(), flits[0]));
      flits.delete();
      flit_cycles.delete();
    end
    send_packet(packet, complete);
    repeat (6) @(negedge ring_clk);
    if (flits.size() != packet.size()) begin
      xpic_tb_pkg::fail($sformatf("ring: %0d flits forwarded for node %0d, expected %0d", flits.size(), node, packet.size()));
    end else begin
      foreach (packet[i]) begin
        if (flits[i] != packet[i] || flit_cycles[i] != sent_cycles[i] + FORWARD_CYCLES) begin
          xpic_tb_pkg::fail($sformatf("ring: forwarded flit %0d is %h in cycle %0d, expected %h in cycle %0d",
                 i, flits[i], flit_cycles[i], packet[i], sent_cycles[i] + FORWARD_CYCLES));
        end
      end
    end
    flits.delete();
    flit_cycles.delete();
  endtask

endmodule
