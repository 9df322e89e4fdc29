// ===========================================================================
// xpic_dec_sink.sv   Decoder link sink and output scoreboard
// ===========================================================================

`timescale 1ns/1ps

module xpic_dec_sink (
  input  logic        core_clk,
  input  logic        dec_valid,
  input  logic [19:0] dec_data_x,
  input  logic [19:0] dec_data_y,
  output logic        dec_ready
);

  localparam int MAX_SYMBOLS = 1 << 17;
  localparam int MAX_REPORTS = 8;

  logic [39:0] expected      [0:MAX_SYMBOLS-1];
  logic        ready_pattern [0:MAX_SYMBOLS*2-1];
  longint      arrival       [0:MAX_SYMBOLS-1];
  logic [39:0] captured      [0:MAX_SYMBOLS-1];
  logic [5:0]  sent          [0:MAX_SYMBOLS-1];

  int          n_expect = 0;
  int          n_ready = 0;
  int          n_used = 0;
  bit          running = 1'b0;
  bit          ready_when_stopped = 1'b0;
  bit          discard = 1'b0;
  int          discarded = 0;
  int          stall_left = 0;
  longint      traffic_cycle = 0;
  int          received = 0;
  int          mismatches = 0;
  int          extra = 0;
  int          unknown = 0;

`ifdef XPIC_LATE_CHANGE
  logic [39:0] unskipped     [0:MAX_SYMBOLS-1];
  int          departures = 0;
`endif

  initial dec_ready = 1'b0;

  // ------------------------------------------------------------------------
  // Case load and control
  // ------------------------------------------------------------------------

  task automatic load(input string directory, input int symbols, input int ready_entries);
    n_expect = symbols;
    n_ready  = ready_entries;
    n_used   = symbols;
    $readmemh({directory, "/expect.hex"}, expected, 0, symbols - 1);
    if (ready_entries > 0) $readmemh({directory, "/dec_ready.hex"}, ready_pattern, 0, ready_entries - 1);
  endtask

  // Judged flags and sent codes of each symbol, for the cases that carry them
  task automatic load_sent(input string directory, input int symbols);
    $readmemh({directory, "/sent.hex"}, sent, 0, symbols - 1);
  endtask

`ifdef XPIC_LATE_CHANGE
  // Output of the same case with ERROR_THRESHOLD at 255
  task automatic load_unskipped(input string directory, input int symbols);
    $readmemh({directory, "/noskip.hex"}, unskipped, 0, symbols - 1);
  endtask

  task automatic expect_unskipped();
    for (int i = 0; i < n_expect; i++) expected[i] = unskipped[i];
  endtask
`endif

  task automatic limit(input int symbols);
    n_used = (symbols < n_expect) ? symbols : n_expect;
  endtask

  task automatic start();
    traffic_cycle = 0;
    received      = 0;
    discard       = 1'b0;
    running       = 1'b1;
`ifdef XPIC_LATE_CHANGE
    departures    = 0;
`endif
  endtask

  // Symbols of traffic that has no expected stream are taken and dropped
  task automatic drop_all();
    running            = 1'b0;
    discard            = 1'b1;
    discarded          = 0;
    ready_when_stopped = 1'b1;
    stall_left         = 0;
    dec_ready          = 1'b1;
  endtask

  // dec_ready is held low from the next falling edge for the given number
  // of cycles, then every symbol is taken and dropped.
  task automatic stall_then_drop(input int cycles);
    running            = 1'b0;
    discard            = 1'b1;
    discarded          = 0;
    ready_when_stopped = 1'b1;
    stall_left         = cycles;
  endtask

  // Once stopped the sink keeps dec_ready at the given level, and any
  // further symbol counts as extra.
  task automatic stop(input bit ready);
    running            = 1'b0;
    discard            = 1'b0;
    ready_when_stopped = ready;
    stall_left         = 0;
    dec_ready          = ready;
  endtask

  function automatic bit done();
    return received >= n_used;
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  always @(negedge core_clk) begin
    logic [39:0] seen;
    if (running) begin
      dec_ready = (traffic_cycle < n_ready) ? ready_pattern[traffic_cycle] : 1'b1;
    end else if (stall_left > 0) begin
      dec_ready = 1'b0;
      stall_left--;
    end else begin
      dec_ready = ready_when_stopped;
    end

    if (dec_valid === 1'b1 && dec_ready) begin
      seen = {dec_data_x, dec_data_y};
      if ($isunknown(seen)) begin
        unknown++;
        xpic_tb_pkg::fail($sformatf("decoder: symbol %0d carries X or Z: %h", received, seen));
      end
      if (discard) begin
        discarded++;
      end else if (!running || received >= n_used) begin
        extra++;
        xpic_tb_pkg::fail($sformatf("decoder: extra symbol %h after %0d of %0d", seen, received, n_used));
      end else begin
        if (seen !== expected[received]) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS)
            xpic_tb_pkg::fail($sformatf("decoder: symbol %0d is x %h y %h, expected x %h y %h (traffic cycle %0d)", received,
                   seen[39:20], seen[19:0], expected[received][39:20], expected[received][19:0], traffic_cycle));
        end
`ifdef XPIC_LATE_CHANGE
        if (seen !== unskipped[received]) departures++;
`endif
        arrival[received] = traffic_cycle;
        captured[received] = seen;
        received++;
      end
    end

    if (running) traffic_cycle++;
  end

endmodule
