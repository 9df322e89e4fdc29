// ===========================================================================
// xpic_tb.sv   Sargodha-XPIC self-checking testbench
// ===========================================================================

`timescale 1ns/1ps

module xpic_tb;

  import xpic_tb_pkg::*;

  localparam realtime RING_PERIOD = 20.0;
  localparam realtime RING_PHASE  = 3.317;
  localparam realtime RESET_LOW   = 4 * RING_PERIOD;
  localparam int      MAX_REGS    = 4096;

  // Lane count of the block, from the define that sets its LANES default
`ifdef XPIC_LANES
  localparam int      BLOCK_LANES = `XPIC_LANES;
`else
  localparam int      BLOCK_LANES = 2;
`endif

  // Register map
  localparam logic [9:0] ID_REG              = 10'h200;
  localparam logic [9:0] CONTROL_REG         = 10'h201;
  localparam logic [9:0] STATUS_REG          = 10'h202;
  localparam logic [9:0] FRAME_COUNT_REG     = 10'h203;
  localparam logic [9:0] LOSS_COUNT_REG      = 10'h204;
  localparam logic [9:0] UPSET_COUNT_REG     = 10'h205;
  localparam logic [9:0] UPSET_INJECT_REG    = 10'h206;
  localparam logic [9:0] SKEW_X_REG          = 10'h210;
  localparam logic [9:0] SKEW_Y_REG          = 10'h211;
  localparam logic [9:0] LOOP_GAIN_X_REG     = 10'h220;
  localparam logic [9:0] LOOP_GAIN_Y_REG     = 10'h221;
  localparam logic [9:0] STEP_SIZE_REG       = 10'h230;
  localparam logic [9:0] ERROR_THRESHOLD_REG = 10'h231;
  localparam logic [9:0] FRAME_SLOTS_REG     = 10'h240;
  localparam logic [9:0] PILOT_REG           = 10'h241;
  localparam logic [9:0] THRESHOLD_REG       = 10'h242;
  localparam logic [9:0] LOSS_LIMIT_REG      = 10'h243;

  localparam logic [15:0] ID_VALUE          = 16'h5850;
  localparam logic [15:0] CONTROL_RESET     = 16'h000D;
  localparam logic [15:0] FRAME_SLOTS_RESET = 16'h0168;
  localparam logic [15:0] PILOT_RESET       = 16'h0010;

  // =========================================================================
  // Clocks
  // =========================================================================

  realtime core_period = 7.142;
  logic    core_clk    = 1'b0;
  logic    ring_clk    = 1'b0;
  longint  core_cycle  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at a phase that is no multiple of the core period
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // =========================================================================
  // Design and bench units
  // =========================================================================

  logic        core_rst_n     = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        fe_valid;
  logic        fe_ready;
  logic [23:0] fe_data_x;
  logic [23:0] fe_data_y;
  logic        dec_valid;
  logic        dec_ready;
  logic [19:0] dec_data_x;
  logic [19:0] dec_data_y;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [8:0]  scan_in        = 9'h0;
  logic [8:0]  scan_out;
  logic        armed          = 1'b0;

  xpic dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_data_x      (fe_data_x),
    .fe_data_y      (fe_data_y),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data_x     (dec_data_x),
    .dec_data_y     (dec_data_y),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  xpic_fe_driver front_end (
    .core_clk  (core_clk),
    .fe_ready  (fe_ready),
    .fe_valid  (fe_valid),
    .fe_data_x (fe_data_x),
    .fe_data_y (fe_data_y)
  );

  xpic_dec_sink decoder (
    .core_clk   (core_clk),
    .dec_valid  (dec_valid),
    .dec_data_x (dec_data_x),
    .dec_data_y (dec_data_y),
    .dec_ready  (dec_ready)
  );

  xpic_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  xpic_link_checks links (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data_x     (dec_data_x),
    .dec_data_y     (dec_data_y),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .armed          (armed)
  );

  // =========================================================================
  // Result reporting
  // =========================================================================

  // The longest run ends near 3.1 ms of simulated time
  string   test = "workload";
  realtime deadline = 5.0e6;

  task automatic finish_run();
    $display("RESULT test %s failures %0d mismatches %0d extra %0d at %0t", test, failures,
             decoder.mismatches, decoder.extra, $realtime);
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL %s", first_failure);
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0t", test, $realtime));
        finish_run();
      end
    end
  end

  // =========================================================================
  // Test case
  // =========================================================================

  logic [31:0] meta [0:15];
  logic [43:0] regs [0:MAX_REGS-1];
  string       case_dir;
  int          n_samples;
  int          n_regs;
  int          n_valid;
  int          n_ready;
  int          n_expect;
  bit          loss_expected;
  bit          judged;
  int          slot = 8;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string files[6];
    string case_root;
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    case_dir = {case_root, "/", name};
    files = '{"meta.hex", "regs.hex", "samples.hex", "fe_valid.hex", "dec_ready.hex", "expect.hex"};
    foreach (files[i]) begin
      if (!file_exists({case_dir, "/", files[i]})) begin
        fail($sformatf("case file %s/%s is missing", case_dir, files[i]));
        finish_run();
      end
    end

    foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/meta.hex"}, meta);
    n_samples     = int'(meta[1]);
    n_regs        = int'(meta[2]);
    n_valid       = int'(meta[3]);
    n_ready       = int'(meta[4]);
    n_expect      = int'(meta[5]);
    loss_expected = meta[6][0];
    judged        = meta[6][2];
    if (!(meta[0] inside {32'd2, 32'd3, 32'd4}) || n_samples <= 0 || n_samples % 2 != 0 || n_expect != n_samples / 2
        || n_samples > front_end.MAX_SAMPLES || n_valid > front_end.MAX_SAMPLES
        || n_ready > 2 * decoder.MAX_SYMBOLS || n_regs > MAX_REGS || n_regs < 0) begin
      fail($sformatf("case %s: bad meta.hex (lanes %0d, samples %0d, regs %0d, valid %0d, ready %0d, expect %0d)",
                     case_dir, meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]));
      finish_run();
    end

    // A case made for another lane count has another schedule, throughput
    // and update visibility (section 5.5), so it is refused.
    if (int'(meta[0]) != BLOCK_LANES) begin
      fail($sformatf("case %s is made for LANES = %0d, the block has LANES = %0d", case_dir, meta[0], BLOCK_LANES));
      finish_run();
    end
    slot = 24 / BLOCK_LANES;

    if (n_regs > 0) $readmemh({case_dir, "/regs.hex"}, regs, 0, n_regs - 1);
    front_end.load(case_dir, n_samples, n_valid);
    decoder.load(case_dir, n_expect, n_ready);
    if (judged) begin
      if (!file_exists({case_dir, "/sent.hex"})) begin
        fail($sformatf("case file %s/sent.hex is missing", case_dir));
        finish_run();
      end
      decoder.load_sent(case_dir, n_expect);
    end
    $display("case %s: %0d samples, %0d register writes, %0d valid and %0d ready entries, flags %h",
             case_dir, n_samples, n_regs, n_valid, n_ready, meta[6]);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Core edge just before the last release of core_rst_n by power_on or
  // release_core, from which the scrub strobes are timed
  longint release_cycle = 0;

  // Both clocks run through every reset. The pins move half a nanosecond
  // off any edge of the core clock.
  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    armed = 1'b1;
    checks_armed = 1'b1;
    #(RESET_LOW);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_cycle = core_cycle;
    wait_core_ready();
    wait_ring_ready();
  endtask

  task automatic pulse_reset(input bit core, input bit ring_side, input realtime length);
    if (core)      core_rst_n = 1'b0;
    if (ring_side) ring_rst_n = 1'b0;
    #(length);
    if (core)      core_rst_n = 1'b1;
    if (ring_side) ring_rst_n = 1'b1;
  endtask

  // fe_ready must rise within 8 core cycles of the core reset release
  task automatic wait_core_ready();
    int edges;
    edges = 0;
    while (fe_ready !== 1'b1) begin
      @(negedge core_clk);
      edges++;
      if (edges > 8 && fe_ready !== 1'b1) begin
        fail($sformatf("fe_ready still low %0d core cycles after core reset release", edges));
        return;
      end
    end
  endtask

  // The node takes a flit from the 4th ring edge after the release, so the
  // next request is driven just before it.
  task automatic wait_ring_ready();
    repeat (3) @(posedge ring_clk);
  endtask

  // The node learns of a core reset release through its synchronizer
  task automatic wait_core_seen();
    repeat (10) @(posedge ring_clk);
  endtask

  // =========================================================================
  // Register programming and traffic
  // =========================================================================

  task automatic program_case();
    for (int i = 0; i < n_regs; i++) ring.write_reg(regs[i][41:32], regs[i][31:0]);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_traffic(input int samples_to_feed);
    front_end.limit(samples_to_feed);
    decoder.limit(samples_to_feed / 2);
    @(posedge core_clk);
    front_end.start();
    decoder.start();
  endtask

  // Waits for every expected symbol, then for a quiet spell in which any
  // further symbol counts as extra.
  task automatic finish_traffic(input string label);
    longint limit;
    limit = core_cycle + slot * longint'(n_samples) + 2 * longint'(n_valid + n_ready) + 2000;
    while (!decoder.done() && core_cycle < limit) @(posedge core_clk);
    if (!decoder.done()) begin
      fail($sformatf("%s: %0d of %0d symbols received, %0d of %0d samples taken, by cycle %0d",
                     label, decoder.received, decoder.n_used, front_end.accepted, front_end.n_used, core_cycle));
    end
    decoder.stop(1'b1);
    repeat (8 * slot) @(posedge core_clk);
    front_end.stop();
    if (!front_end.done())
      fail($sformatf("%s: %0d of %0d samples taken", label, front_end.accepted, front_end.n_used));
    $display("%s: %0d symbols checked, %0d mismatches, traffic cycles %0d", label, decoder.received,
             decoder.mismatches, decoder.traffic_cycle);
  endtask

  task automatic run_case(input string label, input int samples_to_feed);
    start_traffic(samples_to_feed);
    finish_traffic(label);
  endtask

  // Steady-state cycles between output symbols, over the second half
  task automatic report_throughput();
    int      first;
    int      last;
    real     per_symbol;
    first = decoder.received / 2;
    last  = decoder.received - 1;
    if (last <= first) begin
      fail("throughput: too few symbols to measure");
      return;
    end
    per_symbol = real'(decoder.arrival[last] - decoder.arrival[first]) / real'(last - first);
    $display("FIGURE cycles_per_symbol %0.3f", per_symbol);
    if (per_symbol > real'(slot))
      fail($sformatf("throughput: %0.3f cycles per symbol, limit %0d", per_symbol, slot));
  endtask

  // Stops traffic with a core reset once the front end has handed over an
  // odd number of samples, at least the given count.
  task automatic core_reset_after_odd(input int at_least, input bit with_ring);
    longint limit;
    limit = core_cycle + 16 * longint'(at_least) + 20000;
    forever begin
      @(posedge core_clk);
      #0.5;
      if (front_end.accepted >= at_least && front_end.accepted % 2 == 1) break;
      if (core_cycle > limit) begin
        fail("mid-traffic reset: no odd sample count reached");
        break;
      end
    end
    $display("core reset after %0d samples taken and %0d symbols out (%0d checked against the case)",
             front_end.accepted, decoder.received, decoder.received);
    pulse_reset(1'b1, with_ring, RESET_LOW);
    front_end.stop();
    decoder.stop(1'b0);
  endtask

  // =========================================================================
  // Schedule model
  // =========================================================================

  // Intake, slot start and credit rules of the block, run on the port values
  // of each cycle from an idle block. The step waits 0.1 ns after the
  // falling edge, so that the drivers of that edge have acted.
  localparam int MAX_SCHEDULE_REPORTS = 4;

  bit     schedule_on = 1'b0;
  longint schedule_cycle;
  int     intake_count;
  int     credit_count;
  int     intake_before;
  int     credits_before;
  int     buffer_count;
  longint last_start;
  longint buffer_writes [$];
  int     schedule_misses;
  int     credit_waits;

  task automatic schedule_from_idle();
    schedule_cycle  = 0;
    intake_count    = 0;
    credit_count    = 4;
    intake_before   = 0;
    credits_before  = 4;
    buffer_count    = 0;
    last_start      = -longint'(slot);
    schedule_misses = 0;
    credit_waits    = 0;
    buffer_writes.delete();
    schedule_on     = 1'b1;
  endtask

  function automatic bit schedule_idle();
    return intake_count == 0 && credit_count == 4 && intake_before == 0 && credits_before == 4
           && buffer_count == 0 && buffer_writes.size() == 0 && schedule_cycle >= last_start + slot;
  endfunction

  // A start takes the count and credits held at the start of the cycle
  // before, so a push or a transfer in cycle t counts from t+2. Both soft
  // symbols are written at the end of T+2G+10, and G = S/2.
  task automatic schedule_step();
    bit ready_expected;
    bit valid_expected;
    bit push;
    bit start;
    bit transfer;

    ready_expected = intake_count <= 3;
    valid_expected = buffer_count > 0;
    if (fe_ready !== ready_expected || dec_valid !== valid_expected) begin
      schedule_misses++;
      if (schedule_misses <= MAX_SCHEDULE_REPORTS)
        fail($sformatf("schedule: traffic cycle %0d has fe_ready %b and dec_valid %b, expected %b and %b",
                       schedule_cycle, fe_ready, dec_valid, ready_expected, valid_expected));
    end

    push     = fe_valid === 1'b1 && ready_expected;
    start    = intake_before >= 2 && credits_before >= 1 && schedule_cycle >= last_start + slot;
    transfer = valid_expected && dec_ready === 1'b1;
    if (intake_before >= 2 && credits_before == 0 && schedule_cycle >= last_start + slot) credit_waits++;
    if (start) begin
      last_start = schedule_cycle;
      buffer_writes.push_back(schedule_cycle + slot + 10);
    end

    intake_before  = intake_count;
    credits_before = credit_count;
    intake_count  += int'(push) - 2 * int'(start);
    credit_count  += int'(transfer) - int'(start);
    buffer_count  -= int'(transfer);
    if (buffer_writes.size() > 0 && buffer_writes[0] == schedule_cycle) begin
      void'(buffer_writes.pop_front());
      buffer_count++;
    end
    schedule_cycle++;
  endtask

  function automatic string cycle_list(input longint cycles [$]);
    string text;
    text = "";
    foreach (cycles[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
    return text;
  endfunction

  always @(negedge core_clk) begin
    if (schedule_on) begin
      #0.1;
      schedule_step();
    end
  end

  // =========================================================================
  // Decoder stall against the output credits
  // =========================================================================

  localparam int STALL_SLOTS   = 20;
  localparam int SYMBOLS_AFTER = 8;

  // From an idle block with fe_valid high, the pushes of cycles 0 and 1
  // hold two samples from cycle 2, so slots start in cycles 3 + k*S. The
  // four credits let four start during the stall. The last, in 3S+3, leaves
  // two samples, and the pushes of 3S+4 and 3S+5 fill the intake, so
  // fe_ready is low from cycle 3S+6. The four symbols leave in cycles R to
  // R+3. The transfer in R frees a credit for a start in R+2, which takes a
  // pair from the full intake, so fe_ready rises in R+3. That slot's symbol
  // reaches the port 2G+11 cycles later, in R+S+13, and the next ones
  // follow every S cycles.
  task automatic credit_stall();
    int     stall;
    int     length;
    int     full_from;
    int     full_seen;
    int     taken;
    int     misses;
    bit     ready_seen [$];
    longint transfers_seen [$];
    longint transfers_expected [$];

    if (!schedule_idle()) fail("credit stall: block not idle at the start");
    stall     = STALL_SLOTS * slot;
    length    = stall + (SYMBOLS_AFTER + 1) * slot + 13;
    full_from = 3 * slot + 6;
    for (int k = 0; k < 4; k++) transfers_expected.push_back(stall + k);
    for (int k = 0; k < SYMBOLS_AFTER; k++) transfers_expected.push_back(stall + slot + 13 + k * slot);

    front_end.limit(n_samples);
    @(posedge core_clk);
    front_end.start(1'b1);
    decoder.stall_then_drop(stall);
    taken = 0;
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge core_clk);
      #0.2;
      ready_seen.push_back(fe_ready);
      if (dec_valid === 1'b1 && dec_ready === 1'b1) transfers_seen.push_back(cycle);
      if (cycle < stall && fe_valid === 1'b1 && fe_ready === 1'b1) taken++;
    end

    // Stop the front end after the edge that closes the last cycle. The
    // driver and the schedule model count a push at the falling edge, so
    // an earlier stop would withdraw a push that both have counted.
    @(posedge core_clk);
    #0.5;
    front_end.stop();
    repeat (4 * slot) @(posedge core_clk);

    // Intake full
    if (taken != 12)
      fail($sformatf("credit stall: %0d samples taken before dec_ready returned, expected 12", taken));
    misses = 0;
    for (int cycle = full_from; cycle <= stall + 2; cycle++) if (ready_seen[cycle] !== 1'b0) misses++;
    if (ready_seen[full_from - 1] !== 1'b1 || misses != 0 || ready_seen[stall + 3] !== 1'b1)
      fail($sformatf("credit stall: fe_ready high in %0d of cycles %0d to %0d, or low in cycle %0d or %0d",
                     misses, full_from, stall + 2, full_from - 1, stall + 3));

    // Burst and return to full rate
    if (transfers_seen != transfers_expected)
      fail($sformatf("credit stall: transfers in cycles %s, expected %s", cycle_list(transfers_seen),
                     cycle_list(transfers_expected)));

    full_seen = stall;
    while (full_seen > 0 && ready_seen[full_seen - 1] === 1'b0) full_seen--;
    $display("credit stall: %0d samples taken, fe_ready low from cycle %0d, dec_ready back in cycle %0d, transfers in cycles %s",
             taken, full_seen, stall, cycle_list(transfers_seen));
  endtask

  // =========================================================================
  // Reset sweeps over one ring access
  // =========================================================================

  localparam logic [15:0] SWEEP_OLD      = 16'h00A5;
  localparam logic [15:0] SWEEP_NEW      = 16'h015A;
  localparam logic [15:0] NEIGHBOUR_DATA = 16'h0005;
  localparam logic [31:0] WORD0_DATA     = 32'hC3A5_0F69;
  localparam realtime     SWEEP_STEP     = 1.7;

  int outcome [string];

  function automatic string reset_name(input bit core, input bit ring_side);
    string mode;
    mode = test_mode ? " in test mode" : "";
    if (core && ring_side) return {"both resets", mode};
    if (core)              return {"core reset", mode};
    return {"ring reset", mode};
  endfunction

  function automatic string response_name(input bit responded, input bit error);
    if (!responded) return "no response";
    if (error)      return "error";
    return "ok";
  endfunction

  // Times an undisturbed access, from the driving of its header to the end
  // of its response, in ring cycles.
  task automatic access_length(input bit write, output int cycles);
    longint      begin_cycle;
    bit          responded;
    bit          error;
    logic [31:0] rdata;
    begin_cycle = ring.cycle;
    ring.access(write, FRAME_SLOTS_REG, 32'(SWEEP_NEW), 200, responded, error, rdata);
    cycles = int'(ring.cycle - begin_cycle);
    if (!responded || error) fail("sweep: undisturbed access failed");
  endtask

  task automatic read_expect(input logic [9:0] address, input logic [15:0] value, input string label);
    logic [31:0] rdata;
    ring.read_reg(address, rdata);
    if (rdata[15:0] !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, rdata[15:0], value));
  endtask

  // One access with a reset of minimum length that starts a given time
  // after the access starts. The outcome rules are those of a write in
  // flight (its own value or none) and of a read in flight (the value or
  // the error bit with zero data).
  task automatic reset_during_access(input bit write, input bit core, input bit ring_side, input realtime offset);
    bit          responded;
    bit          error;
    logic [31:0] rdata;
    logic [31:0] value;
    string       label;
    logic [15:0] old_value;
    logic [15:0] cleared;
    logic [15:0] neighbour;

    label = $sformatf("%s %s at %0.1f ns", reset_name(core, ring_side), write ? "write" : "read", offset);
    old_value = SWEEP_OLD;
    cleared   = core ? FRAME_SLOTS_RESET : SWEEP_OLD;
    neighbour = core ? PILOT_RESET : NEIGHBOUR_DATA;

    ring.write_reg(FRAME_SLOTS_REG, 32'(old_value));
    ring.write_reg(PILOT_REG, 32'(NEIGHBOUR_DATA));

    fork
      ring.access(write, FRAME_SLOTS_REG, 32'(SWEEP_NEW), 60, responded, error, rdata);
      begin
        #(offset);
        pulse_reset(core, ring_side, RESET_LOW);
      end
    join

    // Outcome of the access itself
    if (!responded && !ring_side) fail({label, ": no response"});
    if (responded && error && !core) fail({label, ": error bit without a core reset"});
    if (responded && !write) begin
      if (error && rdata !== 32'h0)
        fail($sformatf("%s: read answered with error returned %h", label, rdata));
      if (!error && rdata[15:0] !== old_value && rdata[15:0] !== cleared)
        fail($sformatf("%s: read returned %h, expected %h", label, rdata[15:0], old_value));
    end

    // First request right after the release
    if (ring_side) wait_ring_ready();
    else           wait_core_seen();
    if (core && ring_side) wait_core_seen();

    ring.read_reg(FRAME_SLOTS_REG, value);
    if (write) begin
      if (responded && !error && !core && value[15:0] !== SWEEP_NEW)
        fail($sformatf("%s: acknowledged write not done, reads %h", label, value[15:0]));
      // A write answered with the error bit was either never done or done
      // before the reset cleared it. Its value after the reset means that
      // the core repeated the access.
      if (responded && error && core && !ring_side && value[15:0] !== cleared)
        fail($sformatf("%s: write answered with error reads %h after the reset, expected %h",
                       label, value[15:0], cleared));
      if (value[15:0] !== SWEEP_NEW && value[15:0] !== cleared)
        fail($sformatf("%s: register reads %h, expected %h or %h", label, value[15:0], SWEEP_NEW, cleared));
    end else if (value[15:0] !== cleared) begin
      fail($sformatf("%s: register reads %h after the read, expected %h", label, value[15:0], cleared));
    end
    read_expect(PILOT_REG, neighbour, label);
    read_expect(ID_REG, ID_VALUE, label);
    outcome[{write ? "write " : "read ", response_name(responded, error)}]++;
    if (write && value[15:0] === SWEEP_NEW) outcome["write done"]++;
    if (write && value[15:0] !== SWEEP_NEW) outcome["write not done"]++;

    // The handshake recovers
    ring.write_reg(FRAME_SLOTS_REG, 32'(SWEEP_OLD ^ 16'h01FF));
    read_expect(FRAME_SLOTS_REG, SWEEP_OLD ^ 16'h01FF, label);
  endtask

  // Sweeps the reset start over every ring cycle of the access and one
  // cycle past its end. The step is prime to both clock periods, so the
  // reset lands at many phases of each.
  task automatic sweep_resets(input bit core, input bit ring_side);
    int      write_cycles;
    int      read_cycles;
    logic [31:0] word;

    ring.write_reg(10'h000, WORD0_DATA);
    access_length(1'b1, write_cycles);
    access_length(1'b0, read_cycles);
    $display("sweep %s: write takes %0d ring cycles, read %0d", reset_name(core, ring_side), write_cycles, read_cycles);

    for (int step = 0; step < int'((write_cycles + 2) * RING_PERIOD / SWEEP_STEP); step++)
      reset_during_access(1'b1, core, ring_side, step * SWEEP_STEP + 0.3);
    for (int step = 0; step < int'((read_cycles + 2) * RING_PERIOD / SWEEP_STEP); step++)
      reset_during_access(1'b0, core, ring_side, step * SWEEP_STEP + 0.3);

    foreach (outcome[key]) $display("sweep %s: %s %0d", reset_name(core, ring_side), key, outcome[key]);
    outcome.delete();

    // A held address cleared by a reset would land on word 0
    ring.read_reg(10'h000, word);
    if (word !== WORD0_DATA) fail($sformatf("sweep: reference word 0 reads %h, expected %h", word, WORD0_DATA));
  endtask

  // =========================================================================
  // Register map
  // =========================================================================

  typedef struct {
    logic [9:0]  address;
    logic [15:0] reset_value;
    logic [15:0] writable;
  } register_t;

  // Writable masks are the fields of the map. ERROR_THRESHOLD is reserved
  // in the base revision and takes no write. The late change gives it the
  // field [7:0] with a reset value of 255.
`ifdef XPIC_LATE_CHANGE
  localparam logic [15:0] ERROR_THRESHOLD_RESET    = 16'h00FF;
  localparam logic [15:0] ERROR_THRESHOLD_WRITABLE = 16'h00FF;
`else
  localparam logic [15:0] ERROR_THRESHOLD_RESET    = 16'h0000;
  localparam logic [15:0] ERROR_THRESHOLD_WRITABLE = 16'h0000;
`endif

  localparam int MAP_SIZE = 17;
  register_t register_map [MAP_SIZE] = '{
    '{10'h200, 16'h5850, 16'h0000},
    '{10'h201, 16'h000D, 16'h000F},
    '{10'h202, 16'h0000, 16'h0000},
    '{10'h203, 16'h0000, 16'h0000},
    '{10'h204, 16'h0000, 16'h0000},
    '{10'h205, 16'h0000, 16'h0000},
    '{10'h206, 16'h0000, 16'h0003},
    '{10'h210, 16'h0000, 16'h03FF},
    '{10'h211, 16'h0000, 16'h03FF},
    '{10'h220, 16'h00A4, 16'h00F7},
    '{10'h221, 16'h00A4, 16'h00F7},
    '{10'h230, 16'h0006, 16'h000F},
    '{10'h231, ERROR_THRESHOLD_RESET, ERROR_THRESHOLD_WRITABLE},
    '{10'h240, 16'h0168, 16'h01FF},
    '{10'h241, 16'h0010, 16'h001F},
    '{10'h242, 16'h0028, 16'h003F},
    '{10'h243, 16'h0003, 16'h0007}
  };

  function automatic logic [15:0] writable_bits(input logic [9:0] address);
    foreach (register_map[i])
      if (register_map[i].address == address) return register_map[i].writable;
    return 16'h0000;
  endfunction

  // Reset values, writable fields, and unmapped addresses that read zero
  // without the error bit. Each register is put back to its reset value.
  // UPSET_INJECT is cleared straight after its read-back, or the next
  // setting would take the write in one copy only.
  task automatic register_map_check();
    logic [15:0] patterns [2] = '{16'hFFFF, 16'h5A5A};
    bit          responded;
    bit          error;
    logic [31:0] rdata;
    logic [9:0]  unmapped [3] = '{10'h207, 10'h2FF, 10'h3FF};

    foreach (register_map[i])
      read_expect(register_map[i].address, register_map[i].reset_value, "reset value");
    foreach (patterns[p]) begin
      foreach (register_map[i]) begin
        ring.write_reg(register_map[i].address, 32'(patterns[p]));
        read_expect(register_map[i].address,
                    (patterns[p] & register_map[i].writable) | (register_map[i].reset_value & ~register_map[i].writable),
                    $sformatf("write of %h", patterns[p]));
        if (register_map[i].address == UPSET_INJECT_REG) ring.write_reg(UPSET_INJECT_REG, 32'h0);
      end
    end
    foreach (register_map[i]) ring.write_reg(register_map[i].address, 32'(register_map[i].reset_value));

    foreach (unmapped[i]) begin
      ring.access(1'b1, unmapped[i], 32'h0000_FFFF, 200, responded, error, rdata);
      if (!responded || error) fail($sformatf("unmapped write to %h answered %0d error %0d", unmapped[i], responded, error));
      ring.access(1'b0, unmapped[i], 32'h0, 200, responded, error, rdata);
      if (!responded || error || rdata !== 32'h0)
        fail($sformatf("unmapped read of %h answered %0d error %0d data %h", unmapped[i], responded, error, rdata));
    end
  endtask

  // =========================================================================
  // Reference load against core reset
  // =========================================================================

  function automatic logic [31:0] reference_pattern(input int address, input int version);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (address + 1) ^ (32'h7F4A_7C15 * (version + 1));
    return value;
  endfunction

  task automatic reference_sweep();
    logic [31:0] allowed_old [512];
    logic [31:0] allowed_new [512];
    bit          responded;
    bit          error;
    logic [31:0] rdata;
    int          address;
    int          steps;
    int          write_cycles;
    longint      begin_cycle;

    for (int w = 0; w < 512; w++) begin
      allowed_old[w] = reference_pattern(w, 0);
      allowed_new[w] = reference_pattern(w, 0);
      ring.write_reg(10'(w), allowed_old[w]);
    end

    begin_cycle = ring.cycle;
    ring.write_reg(10'h1FF, allowed_old[511]);
    write_cycles = int'(ring.cycle - begin_cycle);

    // Step through the write in 1.3 ns steps, one fresh word a step
    steps = int'((write_cycles + 2) * RING_PERIOD / 1.3);
    for (int step = 0; step < steps; step++) begin
      address = (step * 97 + 13) % 512;
      allowed_new[address] = reference_pattern(address, step + 1);
      fork
        ring.access(1'b1, 10'(address), allowed_new[address], 60, responded, error, rdata);
        begin
          #(step * 1.3);
          pulse_reset(1'b1, 1'b0, RESET_LOW);
        end
      join
      if (!responded) fail($sformatf("reference sweep step %0d: no response", step));
      if (responded && !error) allowed_old[address] = allowed_new[address];
      outcome[response_name(responded, error)]++;
      wait_core_seen();
    end
    $display("reference sweep: %0d core resets across a %0d-cycle reference write", steps, write_cycles);
    foreach (outcome[key]) $display("reference sweep: %s %0d", key, outcome[key]);
    outcome.delete();

    // Full read-back
    for (int w = 0; w < 512; w++) begin
      ring.read_reg(10'(w), rdata);
      if (rdata !== allowed_old[w] && rdata !== allowed_new[w])
        fail($sformatf("reference word %h reads %h, expected %h or %h", w, rdata, allowed_old[w], allowed_new[w]));
    end
  endtask

  // =========================================================================
  // Forced frame losses
  // =========================================================================

  localparam int FORCED_LOSSES = 32;

  bit keep_feeding = 1'b0;

  // Repeats the case's samples for as long as the flag is set
  task automatic feed_repeatedly();
    keep_feeding = 1'b1;
    front_end.limit(n_samples);
    front_end.start(1'b1);
    while (keep_feeding) begin
      @(posedge core_clk);
      if (front_end.done()) front_end.start(1'b1);
    end
    front_end.stop();
  endtask

  // Writes SOF_THRESHOLD, then polls STATUS until the tracker reaches the
  // wanted state. A threshold of 0 makes every symbol a hit and one of 63
  // none, as the combined count is at most 50.
  task automatic threshold_until(input logic [5:0] threshold, input bit locked);
    logic [31:0] status;
    int          polls;
    ring.write_reg(THRESHOLD_REG, 32'(threshold));
    polls = 0;
    do begin
      ring.read_reg(STATUS_REG, status);
      polls++;
    end while (status[0] !== locked && polls < 200);
    if (status[0] !== locked)
      fail($sformatf("forced losses: STATUS.locked still %b after %0d reads with SOF_THRESHOLD %0d",
                     status[0], polls, threshold));
  endtask

  // Each round locks on the first symbol and loses the frame at the SOF
  // check of the next one. Frames of 180 symbols and LOSS_LIMIT = 1 keep a
  // round short, and 32 rounds carry both counters across bit 5.
  task automatic forced_losses();
    logic [31:0] frames_before;
    logic [31:0] losses_before;
    logic [31:0] frames_after;
    logic [31:0] losses_after;

    decoder.drop_all();
    fork
      feed_repeatedly();
    join_none
    ring.write_reg(FRAME_SLOTS_REG, 32'd1);
    ring.write_reg(LOSS_LIMIT_REG, 32'd1);
    threshold_until(6'd63, 1'b0);

    ring.read_reg(FRAME_COUNT_REG, frames_before);
    ring.read_reg(LOSS_COUNT_REG, losses_before);
    repeat (FORCED_LOSSES) begin
      threshold_until(6'd0, 1'b1);
      threshold_until(6'd63, 1'b0);
    end
    ring.read_reg(FRAME_COUNT_REG, frames_after);
    ring.read_reg(LOSS_COUNT_REG, losses_after);
    keep_feeding = 1'b0;
    repeat (8 * slot) @(posedge core_clk);

    $display("forced losses: FRAME_COUNT %0d to %0d, LOSS_COUNT %0d to %0d", frames_before[15:0],
             frames_after[15:0], losses_before[15:0], losses_after[15:0]);
    if (frames_after[15:0] !== frames_before[15:0] + 16'(FORCED_LOSSES))
      fail($sformatf("forced losses: FRAME_COUNT went from %0d to %0d, expected %0d more",
                     frames_before[15:0], frames_after[15:0], FORCED_LOSSES));
    if (losses_after[15:0] !== losses_before[15:0] + 16'(FORCED_LOSSES))
      fail($sformatf("forced losses: LOSS_COUNT went from %0d to %0d, expected %0d more",
                     losses_before[15:0], losses_after[15:0], FORCED_LOSSES));
  endtask

  // =========================================================================
  // Test mode
  // =========================================================================

  // With test_mode high the ring node takes ring_rst_n straight from its
  // pin. A packet for another node that arrives during the reset must not
  // leave.
  task automatic test_mode_ring_reset();
    logic [15:0] packet[];
    int          leaked;

    test_mode = 1'b1;
    scan_en   = 1'b0;
    repeat (2) @(posedge ring_clk);

    packet = new[2];
    packet[0] = {3'd3, 1'b1, 1'b0, 1'b0, 10'h241};
    packet[1] = 16'h1357;
    leaked = 0;
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #(RESET_LOW);
        ring_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring.drive_flits(packet);
      end
      begin
        repeat (2) @(negedge ring_clk);
        while (!ring_rst_n) begin
          if (ring_out_valid !== 1'b0) leaked++;
          @(negedge ring_clk);
        end
      end
    join
    if (leaked != 0) fail($sformatf("test mode: ring_out_valid high in %0d ring cycles of a ring reset", leaked));
    wait_ring_ready();
    read_expect(ID_REG, ID_VALUE, "test mode after ring reset");

    test_mode = 1'b0;
    repeat (2) @(posedge ring_clk);
  endtask

  // =========================================================================
  // Upset injection
  // =========================================================================

  localparam int      SCRUB_PERIOD = 256;
  localparam int      SCRUB_DELAY  = 260;
  localparam int      COUNT_WAIT   = 300;
  localparam realtime EDGE_MARGIN  = 0.05;

  int injections = 0;
  int counted    = 0;

  // The clock process rounds each half period to 1 ps
  function automatic realtime half_period();
    return $floor(core_period * 500.0 + 0.5) / 1000.0;
  endfunction

  // Core edge e is the one that sets core_cycle to e
  function automatic realtime edge_time(input longint number);
    return real'(2 * number - 1) * half_period();
  endfunction

  // First scrub strobe edge after the given edge. The core leaves reset at
  // the third edge after the release of core_rst_n (two synchronizer stages
  // and the reset register), and the scheduler's registered strobe then
  // opens the banks at every 256th edge from the 257th on.
  function automatic longint next_scrub(input longint after);
    longint first_strobe;
    first_strobe = release_cycle + SCRUB_DELAY;
    if (after < first_strobe) return first_strobe;
    return first_strobe + ((after - first_strobe) / SCRUB_PERIOD + 1) * SCRUB_PERIOD;
  endfunction

  // Core edge at which a write loads its register, for a header driven at
  // the given falling ring edge, or -1 when a core edge lies too close to
  // the request to tell. The node raises its request at the third rising
  // ring edge after the header, once the data flit is in. The first core
  // edge after it fills the first synchronizer stage, the next the second,
  // the access starts at the third and reg_write is high until the fourth.
  function automatic longint write_edge(input realtime header_time);
    realtime request_time;
    real     position;
    real     fraction;
    request_time = header_time + 2.5 * RING_PERIOD;
    position = (request_time / half_period() + 1.0) / 2.0;
    fraction = position - $floor(position);
    if (2.0 * fraction * half_period() < EDGE_MARGIN || 2.0 * (1.0 - fraction) * half_period() < EDGE_MARGIN)
      return -1;
    return longint'($floor(position)) + 4;
  endfunction

  // Writes a register so that it loads at the target edge or at the same
  // place in a later scrub period, and returns the edge.
  task automatic timed_write(input logic [9:0] address, input logic [15:0] value, input longint target,
                             output longint loaded);
    realtime header;
    longint  load_edge;
    @(negedge ring_clk);
    header = $realtime + 2 * RING_PERIOD;
    loaded = -1;
    for (int step = 0; step < 4096 && loaded < 0; step++) begin
      load_edge = write_edge(header);
      if (load_edge >= target && (load_edge - target) % SCRUB_PERIOD == 0) loaded = load_edge;
      else header += RING_PERIOD;
    end
    if (loaded < 0) begin
      fail($sformatf("timed write of %h: no ring edge puts it at edge %0d", address, target));
      return;
    end
    while ($realtime < header - RING_PERIOD - 1.0) @(negedge ring_clk);
    ring.write_reg(address, 32'(value));
  endtask

  task automatic read_value(input logic [9:0] address, output logic [15:0] value);
    logic [31:0] rdata;
    ring.read_reg(address, rdata);
    value = rdata[15:0];
  endtask

  task automatic expect_upsets(input int expected, input string label);
    logic [31:0] count;
    ring.read_reg(UPSET_COUNT_REG, count);
    counted += int'(count[7:0]);
    $display("%s: UPSET_COUNT %0d at core cycle %0d", label, count[15:0], core_cycle);
    if (count !== 32'(expected))
      fail($sformatf("%s: UPSET_COUNT reads %0d, expected %0d", label, count[15:0], expected));
  endtask

  // One copy takes the value, and the other two outvote it
  task automatic inject(input int copy, input logic [9:0] address, input logic [15:0] value);
    ring.write_reg(UPSET_INJECT_REG, 32'(copy));
    ring.write_reg(address, 32'(value));
    injections++;
  endtask

  // Each copy is counted at the next edge of its bank, which for A and B is
  // the next ring access and for C a scrub strobe, as no access follows it
  // for 300 cycles. CONTROL's gate stays open to the end of its own access,
  // which counts every copy there.
  task automatic inject_copies(input logic [9:0] address, input string name);
    logic [15:0] current;
    logic [15:0] value;
    read_value(address, current);
    value = current ^ writable_bits(address);
    for (int copy = 1; copy <= 3; copy++) inject(copy, address, value);
    repeat (COUNT_WAIT) @(posedge core_clk);
    expect_upsets(3, name);
    read_expect(address, current, {name, " after injections"});
  endtask

  // Copy A loads one edge before a scrub strobe, which counts it before the
  // read. Copy B loads on a strobe, where the write must win. Its copies
  // then differ from that edge on, the read's own access is the next edge
  // of the bank, and the read after it returns the event.
  task automatic inject_on_scrub(input logic [9:0] address, input string name);
    logic [15:0] current;
    logic [15:0] value;
    longint      loaded;
    read_value(address, current);
    value = current ^ writable_bits(address);

    ring.write_reg(UPSET_INJECT_REG, 32'd1);
    timed_write(address, value, next_scrub(core_cycle + 64) - 1, loaded);
    injections++;
    $display("inject: %s copy A loaded at edge %0d, scrub at %0d", name, loaded, next_scrub(loaded));
    expect_upsets(1, {name, " an edge before a scrub strobe"});

    ring.write_reg(UPSET_INJECT_REG, 32'd2);
    timed_write(address, value, next_scrub(core_cycle + 64), loaded);
    injections++;
    $display("inject: %s copy B loaded at edge %0d, on the scrub strobe", name, loaded);
    expect_upsets(0, {name, " on a scrub strobe, first read"});
    expect_upsets(1, {name, " on a scrub strobe, second read"});

    inject(3, address, value);
    repeat (COUNT_WAIT) @(posedge core_clk);
    expect_upsets(1, {name, " copy C"});
    read_expect(address, current, {name, " after injections"});
  endtask

  // Copy B is followed at once by a write of another value, which must reach
  // all three copies, and so counts the upset at its own edge.
  task automatic inject_beside_write(input logic [9:0] address, input string name);
    logic [15:0] current;
    logic [15:0] value;
    logic [15:0] other;
    read_value(address, current);
    value = current ^ writable_bits(address);
    other = current ^ 16'h0001;
    inject(1, address, value);
    inject(2, address, value);
    ring.write_reg(address, 32'(other));
    read_expect(address, other, {name, " written beside an injection"});
    ring.write_reg(address, 32'(current));
    inject(3, address, value);
    repeat (COUNT_WAIT) @(posedge core_clk);
    expect_upsets(3, name);
    read_expect(address, current, {name, " after injections"});
  endtask

  // A value equal to the register in all its bits is no upset, but still
  // spends the injection.
  task automatic inject_equal(input logic [9:0] address, input string name);
    logic [15:0] current;
    read_value(address, current);
    ring.write_reg(UPSET_INJECT_REG, 32'd2);
    ring.write_reg(address, 32'(current ^ ~writable_bits(address)));
    read_expect(UPSET_INJECT_REG, 16'h0000, {name, " written with its own value"});
    repeat (COUNT_WAIT) @(posedge core_clk);
    expect_upsets(0, {name, " written with its own value"});
  endtask

  // Copy C loads well clear of the next scrub strobe, and a core reset
  // follows before any other ring access. The reset clears the count and
  // every copy, so the upset is never counted.
  task automatic inject_across_reset(input logic [9:0] address, input logic [15:0] reset_value, input string name);
    logic [15:0] current;
    logic [15:0] value;
    longint      loaded;
    read_value(address, current);
    value = current ^ writable_bits(address);
    ring.write_reg(UPSET_INJECT_REG, 32'd3);
    timed_write(address, value, next_scrub(core_cycle + 64) + 8, loaded);
    injections++;

    if (front_end.done()) fail("inject: the case ended before the core reset");
    core_rst_n = 1'b0;
    $display("inject: %s copy C loaded at edge %0d, core reset from %0t, next scrub at edge %0d",
             name, loaded, $realtime, next_scrub(loaded));
    if ($realtime + 2.0 * half_period() > edge_time(next_scrub(loaded)))
      fail($sformatf("inject: core reset at %0t acts after the scrub strobe at edge %0d", $realtime, next_scrub(loaded)));
    front_end.stop();
    decoder.stop(1'b0);
    $display("inject: first pass stopped with %0d symbols checked, %0d mismatches", decoder.received, decoder.mismatches);
    release_core();
    repeat (COUNT_WAIT) @(posedge core_clk);
    expect_upsets(0, {name, " across a core reset"});
    read_expect(address, reset_value, {name, " after the core reset"});
  endtask

  task automatic release_core();
    #(RESET_LOW);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    wait_core_ready();
    wait_core_seen();
  endtask

  // Every copy of every protected setting in turn during traffic, then an
  // injection across a core reset, a pending injection dropped by another,
  // and the case again from its start.
  task automatic inject_test();
    bring_up("workload");
    start_traffic(n_samples);

    inject_copies(CONTROL_REG, "CONTROL");
    inject_copies(SKEW_Y_REG, "SKEW_Y");
    inject_copies(LOOP_GAIN_X_REG, "LOOP_GAIN_X");
    inject_copies(LOOP_GAIN_Y_REG, "LOOP_GAIN_Y");
    inject_on_scrub(STEP_SIZE_REG, "STEP_SIZE");
    inject_copies(FRAME_SLOTS_REG, "FRAME_SLOTS");
    inject_equal(FRAME_SLOTS_REG, "FRAME_SLOTS");
    // The tracker's bank on a scrub strobe as well, whose first read must
    // miss the upset, so a gate that opens when idle shows
    inject_on_scrub(PILOT_REG, "PILOT_PERIOD");
    inject_copies(THRESHOLD_REG, "SOF_THRESHOLD");
    inject_beside_write(LOSS_LIMIT_REG, "LOSS_LIMIT");
`ifdef XPIC_LATE_CHANGE
    inject_copies(ERROR_THRESHOLD_REG, "ERROR_THRESHOLD");
`else
    // ERROR_THRESHOLD is reserved in the base, and a write there only
    // spends the injection
    ring.write_reg(UPSET_INJECT_REG, 32'd1);
    ring.write_reg(ERROR_THRESHOLD_REG, 32'h0000_00AA);
    read_expect(UPSET_INJECT_REG, 16'h0000, "ERROR_THRESHOLD write with an injection pending");
    read_expect(ERROR_THRESHOLD_REG, 16'h0000, "ERROR_THRESHOLD write with an injection pending");
`endif

    // SKEW_X: copies A and B, then C across a core reset
    begin
      logic [15:0] current;
      read_value(SKEW_X_REG, current);
      inject(1, SKEW_X_REG, current ^ writable_bits(SKEW_X_REG));
      inject(2, SKEW_X_REG, current ^ writable_bits(SKEW_X_REG));
      repeat (COUNT_WAIT) @(posedge core_clk);
      expect_upsets(2, "SKEW_X");
    end
    inject_across_reset(SKEW_X_REG, 16'h0000, "SKEW_X");

    // The case's first write, SKEW_X, would reach one copy alone if the
    // pending injection outlived the reset
    ring.write_reg(UPSET_INJECT_REG, 32'd2);
    core_rst_n = 1'b0;
    release_core();
    read_expect(UPSET_INJECT_REG, 16'h0000, "UPSET_INJECT after a core reset");
    program_case();
    run_case("inject after core reset", n_samples);
    $display("inject: %0d injections, %0d counted", injections, counted);
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic bring_up(input string name);
    load_case(name);
    power_on();
    program_case();
  endtask

  task automatic traffic_test(input string name);
    bring_up(name);
    start_traffic(n_samples);
    schedule_from_idle();
    finish_traffic(name);
    $display("%s: fe_ready and dec_valid as scheduled in %0d cycles, %0d of them with a start held for a credit",
             name, schedule_cycle, credit_waits);
  endtask

  // =========================================================================
  // Output against the sent symbols
  // =========================================================================

  localparam int SOFT_UNIT = 64;

  // Each judged symbol of a frame counts one decision per polarization,
  // wrong if either part has the sign opposite to the sent point, and the
  // squared distance of both parts from that point. Meta words 9 to 12 give
  // the frame length, the output index of the first frame's first symbol,
  // the limit of the mean square error in tenths of an LSB squared and the
  // wrong decisions allowed in a frame.
  task automatic judge_frames(input string name);
    int          length;
    int          first;
    int          frames;
    int          decisions;
    int          wrong;
    int          parts;
    longint      squares;
    logic [5:0]  mark;
    logic [19:0] soft_symbol;
    logic [1:0]  code;
    int          soft_i;
    int          soft_q;
    int          point_i;
    int          point_q;
    string       figure;

    length = int'(meta[9]);
    first  = int'(meta[10]);
    if (length <= 0 || decoder.received <= first) begin
      fail($sformatf("%s: no frame to judge (length %0d, %0d symbols)", name, length, decoder.received));
      return;
    end
    frames = (decoder.received - first + length - 1) / length;

    for (int frame = 0; frame < frames; frame++) begin
      decisions = 0;
      wrong     = 0;
      parts     = 0;
      squares   = 0;
      for (int n = first + frame * length; n < first + (frame + 1) * length && n < decoder.received; n++) begin
        mark = decoder.sent[n];
        if (!mark[4]) continue;
        for (int polarization = 0; polarization < 2; polarization++) begin
          soft_symbol = polarization == 0 ? decoder.captured[n][39:20] : decoder.captured[n][19:0];
          code        = polarization == 0 ? mark[3:2] : mark[1:0];
          soft_i      = int'(signed'(soft_symbol[19:10]));
          soft_q      = int'(signed'(soft_symbol[9:0]));
          point_i     = code[1] ? -SOFT_UNIT : SOFT_UNIT;
          point_q     = code[0] ? -SOFT_UNIT : SOFT_UNIT;
          decisions++;
          if ((soft_i < 0) != code[1] || (soft_q < 0) != code[0]) wrong++;
          if (mark[5]) begin
            parts   += 2;
            squares += longint'((soft_i - point_i) * (soft_i - point_i) + (soft_q - point_q) * (soft_q - point_q));
          end
        end
      end
      if (decisions == 0) begin
        $display("%s: frame %0d not judged", name, frame);
        continue;
      end

      figure = parts == 0 ? "not judged"
             : $sformatf("%0.2f", real'(squares) / real'(parts));
      $display("%s: frame %0d, %0d of %0d decisions wrong, mean square error per part %s",
               name, frame, wrong, decisions, figure);
      if (wrong > int'(meta[12]))
        fail($sformatf("%s: frame %0d has %0d of %0d decisions wrong, limit %0d", name, frame, wrong,
                       decisions, meta[12]));
      if (parts > 0 && 10 * squares > longint'(meta[11]) * parts)
        fail($sformatf("%s: frame %0d has a mean square error of %s per part, limit %0.1f", name, frame,
                       figure, real'(meta[11]) / 10.0));
    end
  endtask

  // Tracker counters at the end of the case, against meta words 13 to 15
  task automatic check_counters(input string name);
    logic [31:0] status;
    logic [31:0] frame_count;
    logic [31:0] loss_count;
    ring.read_reg(STATUS_REG, status);
    ring.read_reg(FRAME_COUNT_REG, frame_count);
    ring.read_reg(LOSS_COUNT_REG, loss_count);
    $display("%s: STATUS %h, FRAME_COUNT %0d, LOSS_COUNT %0d", name, status[15:0], frame_count[15:0],
             loss_count[15:0]);
    if (status[15:0] !== meta[15][15:0])
      fail($sformatf("%s: STATUS reads %h at the end of the case, expected %h", name, status[15:0], meta[15][15:0]));
    if (frame_count[15:0] !== meta[13][15:0])
      fail($sformatf("%s: FRAME_COUNT reads %0d, expected %0d", name, frame_count[15:0], meta[13]));
    if (loss_count[15:0] !== meta[14][15:0])
      fail($sformatf("%s: LOSS_COUNT reads %0d, expected %0d", name, loss_count[15:0], meta[14]));
  endtask

  task automatic judged_test(input string name);
    traffic_test(name);
    if (!judged) begin
      fail($sformatf("case %s carries no sent symbols", case_dir));
      return;
    end
    judge_frames(name);
    check_counters(name);
  endtask

  task automatic frame_loss_test();
    logic [31:0] loss_count;
    logic [31:0] frame_count;
    logic [31:0] status;
    traffic_test("frame_loss");
    ring.read_reg(LOSS_COUNT_REG, loss_count);
    ring.read_reg(FRAME_COUNT_REG, frame_count);
    ring.read_reg(STATUS_REG, status);
    $display("frame_loss: LOSS_COUNT %0d FRAME_COUNT %0d STATUS %h", loss_count[15:0], frame_count[15:0], status[15:0]);
    if (loss_expected && loss_count[15:0] == 16'd0) fail("frame_loss: LOSS_COUNT is 0 after a frame loss");
    if (frame_count[15:0] == 16'd0) fail("frame_loss: FRAME_COUNT is 0, the tracker never locked");
    if (status[15:1] != 15'd0) fail($sformatf("frame_loss: STATUS reserved bits read %h", status[15:0]));
    // The case sends frames again after the loss, so the tracker must have
    // locked a second time.
    if (loss_expected && frame_count[15:0] < 16'd2) fail("frame_loss: FRAME_COUNT below 2, no lock after the loss");
    if (loss_expected && !status[0]) fail("frame_loss: STATUS.locked clear at the end of the case");
    forced_losses();
  endtask

  task automatic skew_test();
    bring_up("skew");
    start_traffic(n_samples);
    core_reset_after_odd(n_samples / 2 + 1, 1'b0);
    wait_core_ready();
    wait_core_seen();
    program_case();
    run_case("skew after core reset", n_samples);
  endtask

  // Ring reset alone: the core keeps running, the node forwards and answers
  task automatic ring_reset_test();
    int samples;
    bring_up("workload");
    samples = n_samples;
    ring.forward_check(3'd2, 1'b0, 10'h201, 16'h0);
    ring.forward_check(3'd5, 1'b1, 10'h240, 16'h1234);
    sweep_resets(1'b0, 1'b1);

    // Rewrite the case, then reset the ring twice in mid-traffic
    program_case();
    start_traffic(samples);
    repeat (samples / 3) @(posedge core_clk);
    #2.1;
    pulse_reset(1'b0, 1'b1, RESET_LOW);
    repeat (samples / 6) @(posedge core_clk);
    #4.7;
    pulse_reset(1'b0, 1'b1, RESET_LOW);
    wait_ring_ready();
    read_expect(ID_REG, ID_VALUE, "ring reset in traffic");
    finish_traffic("ring reset in traffic");
    ring.forward_check(3'd0, 1'b1, 10'h000, 16'hBEEF);
    test_mode_ring_reset();
  endtask

  // Core reset alone, or both together
  task automatic core_reset_test(input bit with_ring);
    int          samples;
    int          first_cycle;
    bit          responded;
    bit          error;
    logic [31:0] rdata;
    string       label;

    label = with_ring ? "both resets" : "core reset";
    load_case("workload");
    power_on();
    if (!with_ring) register_map_check();
    samples = n_samples;
    sweep_resets(1'b1, with_ring);

    // Test mode bypasses the reset synchronizers, so the core leaves reset
    // two cycles sooner and can still see the request of the cut access.
    if (!with_ring) begin
      test_mode = 1'b1;
      sweep_resets(1'b1, 1'b0);
      test_mode = 1'b0;
    end

    // Ring access while the core is held in reset
    core_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring.access(1'b1, FRAME_SLOTS_REG, 32'h0000_0033, 60, responded, error, rdata);
    if (!responded || !error) fail($sformatf("%s: write during core reset answered %s", label,
                                             responded ? "without error" : "not at all"));
    ring.access(1'b0, ID_REG, 32'h0, 60, responded, error, rdata);
    if (!responded || !error || rdata !== 32'h0)
      fail($sformatf("%s: read during core reset responded %0d error %0d data %h", label, responded, error, rdata));
    core_rst_n = 1'b1;
    wait_core_seen();
    read_expect(FRAME_SLOTS_REG, FRAME_SLOTS_RESET, {label, ": write during reset"});
    read_expect(CONTROL_REG, CONTROL_RESET, label);

    // Mid-traffic reset after an odd sample count, then a sample offered in
    // the first cycle after the release
    program_case();
    start_traffic(samples);
    core_reset_after_odd(samples / 2 + 1, with_ring);
    decoder.drop_all();
    front_end.start(1'b1);
    while (front_end.accepted == 0 && front_end.traffic_cycle <= 8) @(posedge core_clk);
    if (front_end.accepted == 0 || front_end.last_accept_cycle > 8)
      fail($sformatf("%s: no sample taken within 8 cycles of the release", label));
    else
      $display("%s: first sample taken in cycle %0d after the release", label, front_end.last_accept_cycle);
    repeat (3 * slot) @(posedge core_clk);

    // Another reset with symbols in flight, then the case from its start
    #1.9;
    pulse_reset(1'b1, with_ring, RESET_LOW);
    front_end.stop();
    decoder.stop(1'b0);
    wait_core_ready();
    if (with_ring) wait_ring_ready();
    wait_core_seen();
    program_case();
    run_case({label, " restart"}, samples);
  endtask

  task automatic reference_test();
    load_case("workload");
    power_on();
    reference_sweep();
  endtask

`ifdef XPIC_LATE_CHANGE
  // =========================================================================
  // Late change: error threshold
  // =========================================================================

  localparam logic [15:0] NEVER_SKIP = 16'h00FF;

  function automatic logic [15:0] case_threshold();
    for (int i = 0; i < n_regs; i++)
      if (regs[i][41:32] == ERROR_THRESHOLD_REG) return regs[i][15:0];
    return NEVER_SKIP;
  endfunction

  task automatic load_threshold_case(input string name);
    load_case(name);
    if (!file_exists({case_dir, "/noskip.hex"})) begin
      fail($sformatf("case file %s/noskip.hex is missing", case_dir));
      finish_run();
    end
    decoder.load_unskipped(case_dir, n_expect);
  endtask

  // The output must match the model with its skips, and so differ from the
  // output of the same case without them.
  task automatic threshold_traffic(input string label);
    read_expect(ERROR_THRESHOLD_REG, case_threshold(), label);
    run_case(label, n_samples);
    $display("%s: %0d of %0d symbols differ from the output without skips (case: %0d symbols, %0d rows skipped)",
             label, decoder.departures, decoder.received, meta[8], meta[7]);
    if (decoder.departures == 0)
      fail($sformatf("%s: output equals that without skips, so no update was skipped", label));
  endtask

  task automatic threshold_reset();
    pulse_reset(1'b1, 1'b0, RESET_LOW);
    wait_core_ready();
    wait_core_seen();
    read_expect(ERROR_THRESHOLD_REG, NEVER_SKIP, "threshold after core reset");
  endtask

  // The pilot errors of the first case come back at a branch phase of 45
  // degrees in the second, and the model skips the same pilot rows in both.
  // The first case then runs again with ERROR_THRESHOLD = 255. It holds a
  // pilot error of (-2048, -2048), whose magnitude of 4,096 lies above
  // 16 * 255 + 15, and the output must be that without skips.
  task automatic threshold_test();
    load_threshold_case("threshold");
    power_on();
    read_expect(ERROR_THRESHOLD_REG, NEVER_SKIP, "threshold reset value");
    program_case();
    threshold_traffic("threshold at 0 degrees");

    threshold_reset();
    load_threshold_case("threshold_45");
    program_case();
    threshold_traffic("threshold at 45 degrees");

    threshold_reset();
    load_threshold_case("threshold");
    program_case();
    ring.write_reg(ERROR_THRESHOLD_REG, 32'(NEVER_SKIP));
    read_expect(ERROR_THRESHOLD_REG, NEVER_SKIP, "threshold written back to 255");
    decoder.expect_unskipped();
    run_case("threshold at 255", n_samples);
  endtask
`endif

  task automatic run_test(input string name);
    $display("test %s, core period %0.3f ns", name, core_period);
    case (name)
      "workload": begin
        traffic_test("workload");
        report_throughput();
      end
      "pulses": begin
        traffic_test("pulses");
        credit_stall();
      end
      "pilot_gaps":      traffic_test("pilot_gaps");
      "decision":        traffic_test("decision");
      "saturation":      traffic_test("saturation");
      "frame_loss":      frame_loss_test();
      "carrier_drift":   judged_test("carrier_drift");
      "relock":          judged_test("relock");
      "burst":           judged_test("burst");
      "phase_45":        judged_test("phase_45");
      "phase_180":       judged_test("phase_180");
      "stale_hit":       judged_test("stale_hit");
      "skew":            skew_test();
      "resets_ring":     ring_reset_test();
      "resets_core":     core_reset_test(1'b0);
      "resets_both":     core_reset_test(1'b1);
      "reset_reference": reference_test();
      "inject":          inject_test();
`ifdef XPIC_LATE_CHANGE
      "threshold":       threshold_test();
`endif
      default: begin
        fail($sformatf("unknown test %s", name));
        finish_run();
      end
    endcase
  endtask

  // A run holds one test, or more with +then=A,B, because the sign-off
  // takes at most twelve runs. The schedule model stops before each later
  // test, since every test starts with both resets.
  initial begin
    string then_tests;
    int    from;
    void'($value$plusargs("test=%s", test));
    run_test(test);
    if ($value$plusargs("then=%s", then_tests)) begin
      from = 0;
      for (int i = 0; i <= then_tests.len(); i++) begin
        if (i == then_tests.len() || then_tests[i] == ",") begin
          schedule_on = 1'b0;
          run_test(then_tests.substr(from, i - 1));
          from = i + 1;
        end
      end
    end

    // No other run injects, and the last core reset of inject clears its count
    expect_upsets(0, {test, " end of run"});
    finish_run();
  end

endmodule
