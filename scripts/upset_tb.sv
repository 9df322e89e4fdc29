// ============================================================================
// upset_tb.sv   Output buffer and slot strobe upsets
// ============================================================================

`timescale 1ns / 1ps

module upset_tb;

    localparam int SLOT  = 12;
    localparam int G     = 6;
    localparam int WRITE = 2 * G + 10;
    localparam int HELD  = 4;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        fe_valid = 1'b0;
    logic [23:0] fe_data_x = '0;
    logic [23:0] fe_data_y = '0;
    logic        dec_ready = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = '0;

    logic        fe_ready;
    logic        dec_valid;
    logic [19:0] dec_data_x;
    logic [19:0] dec_data_y;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [8:0]  scan_out;

    xpic #(.LANES(2)) dut (.*);

    always #3.571 core_clk = ~core_clk;
    initial begin
        #3.317;
        forever #10.0 ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Front end and decoder counts
    // ------------------------------------------------------------------------

    int samples = 0;
    int symbols = 0;
    int unknown = 0;
    int failures = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            samples = 0;
            symbols = 0;
        end else begin
            if (fe_valid && fe_ready) begin
                samples++;
                fe_data_x <= 24'(samples * 40503);
                fe_data_y <= 24'(samples * 9973);
            end
            if (dec_valid && dec_ready) symbols++;
        end
    end

    always @(negedge core_clk) begin
        if (core_rst_n && $isunknown(dec_valid)) unknown++;
    end

    task automatic fail(string message);
        failures++;
        $error("%s", message);
    endtask

    // ------------------------------------------------------------------------
    // Rate and timing
    // ------------------------------------------------------------------------

    task automatic count(input int cycles, output int left);
        int start = symbols;
        repeat (cycles) @(negedge core_clk);
        left = symbols - start;
    endtask

    // A 12-cycle spacing, less one symbol for the window's alignment
    task automatic check_rate(string name, int cycles);
        int left;
        count(cycles, left);
        if (left < cycles / SLOT - 1)
            fail($sformatf("%s: %0d symbols in %0d cycles, expected at least %0d",
                           name, left, cycles, cycles / SLOT - 1));
    endtask

    task automatic check_recovery(string name);
        int left;
        count(64, left);
        if (left == 0) fail($sformatf("%s: no symbol within 64 cycles", name));
        check_rate(name, 1200);
    endtask

    // Core reset, then steady traffic. The sample and symbol counts restart
    // with the core, so pairs taken can be compared with symbols that left.
    task automatic restart();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        fe_valid   = 1'b0;
        dec_ready  = 1'b1;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        fe_valid   = 1'b1;
        repeat (100) @(negedge core_clk);
        check_rate("steady traffic", 600);
    endtask

    // Under steady traffic a slot's symbol leaves at the end of its 24th
    // cycle, and at phase p the two latest slots are at strobes p and p + 12.
    task automatic at_phase(string name, int phase);
        int waited = 0;
        do begin
            @(posedge core_clk);
            waited++;
        end while (!(dec_valid && dec_ready) && waited < 64);
        if (waited == 64) fail($sformatf("%s: no transfer to time the upset from", name));
        repeat (phase) @(posedge core_clk);
        @(negedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Upsets
    // ------------------------------------------------------------------------

    // Two registers are written, since the credits are counted from them
    // alone: dut.u_out.queued_q, the symbols queued behind the output
    // register, and dut.u_sched.slot_tick, whose strobes 1 to 22 are the
    // slots started and not yet written. The simulator warns of a second
    // writer of each.
    typedef enum {QUEUED_FULL, QUEUED_EMPTY, STROBE_LOST, STROBE_ADDED} upset_kind;

    function automatic string label(upset_kind kind);
        case (kind)
            QUEUED_FULL:  return "queued_q 3";
            QUEUED_EMPTY: return "queued_q 0";
            STROBE_LOST:  return "strobe lost";
            default:      return "strobe added";
        endcase
    endfunction

    // A lost strobe is that of the oldest slot not yet written, and an added
    // one lies half a slot behind the newest.
    task automatic inject(string name, upset_kind kind);
        int oldest = 0;
        int newest = 0;

        for (int tick = WRITE; tick >= 1; tick--) begin
            if (oldest == 0 && dut.u_sched.slot_tick[tick]) oldest = tick;
        end
        for (int tick = WRITE; tick >= 0; tick--) begin
            if (dut.u_sched.slot_tick[tick]) newest = tick;
        end

        case (kind)
            QUEUED_FULL:  dut.u_out.queued_q = 2'd3;
            QUEUED_EMPTY: dut.u_out.queued_q = 2'd0;
            STROBE_LOST: begin
                if (oldest == 0) fail($sformatf("%s: no slot between start and write", name));
                else dut.u_sched.slot_tick[oldest] = 1'b0;
            end
            STROBE_ADDED: dut.u_sched.slot_tick[newest + SLOT / 2] = 1'b1;
        endcase
    endtask

    // The decoder stalls for 200 cycles, with an upset at the given cycle of
    // the stall if that is not negative.
    task automatic stall(string name, int upset_at = -1, upset_kind kind = QUEUED_EMPTY);
        int burst = 0;

        dec_ready = 1'b0;
        for (int cycle = 0; cycle < 200; cycle++) begin
            if (cycle == upset_at) inject(name, kind);
            @(negedge core_clk);
        end

        dec_ready = 1'b1;
        while (dec_valid === 1'b1 && burst < 64) begin
            burst++;
            @(negedge core_clk);
        end
        if (burst > HELD) fail($sformatf("%s: %0d symbols back to back after the stall", name, burst));
        check_recovery(name);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    upset_kind traffic_kinds[3] = '{QUEUED_FULL, STROBE_LOST, STROBE_ADDED};

    string groups[$];
    int    runs[string];
    int    missed[string];

    task automatic record(string group, int earlier);
        if (!runs.exists(group)) begin
            runs[group]   = 0;
            missed[group] = 0;
            groups.push_back(group);
        end
        runs[group]++;
        if (failures != earlier) missed[group]++;
    endtask

    initial begin
        string name;
        string summary;
        int    earlier;
        int    failed_runs;
        int    all_runs;

        #100.0;
        @(negedge ring_clk) ring_rst_n = 1'b1;
        #13.0;

        // Control without upsets
        restart();
        earlier = failures;
        for (int phase = 0; phase < SLOT; phase++) begin
            name = $sformatf("control, stall at phase %0d", phase);
            at_phase(name, phase);
            stall(name);
        end
        fe_valid = 1'b0;
        repeat (200) @(negedge core_clk);
        if (symbols != samples / 2)
            fail($sformatf("control: %0d pairs taken, %0d symbols left", samples / 2, symbols));
        record("control", earlier);

        // Upsets in mid-traffic
        foreach (traffic_kinds[k]) begin
            for (int phase = 0; phase < SLOT; phase++) begin
                name = $sformatf("%s, phase %0d", label(traffic_kinds[k]), phase);
                restart();
                earlier = failures;
                at_phase(name, phase);
                inject(name, traffic_kinds[k]);
                check_recovery(name);
                record(label(traffic_kinds[k]), earlier);
            end
        end

        // Upsets followed by a decoder stall
        foreach (traffic_kinds[k]) begin
            for (int phase = 0; phase < SLOT; phase++) begin
                name = $sformatf("%s then stall, phase %0d", label(traffic_kinds[k]), phase);
                restart();
                earlier = failures;
                at_phase(name, phase);
                inject(name, traffic_kinds[k]);
                stall(name);
                record({label(traffic_kinds[k]), " then stall"}, earlier);
            end
        end

        // Queue count cleared during a stall. The last slot that fills the
        // buffer starts 24 cycles into the stall, so the upset finds it at
        // strobe 12 + phase, and finds the queue full at phase 11.
        for (int phase = 0; phase < SLOT; phase++) begin
            name = $sformatf("queued_q 0 in a stall, phase %0d", phase);
            restart();
            earlier = failures;
            at_phase(name, 0);
            stall(name, 3 * SLOT + phase, QUEUED_EMPTY);
            record("queued_q 0 in a stall", earlier);
        end

        // Summary
        if (unknown != 0) fail($sformatf("dec_valid unknown in %0d cycles", unknown));
        if (failures == 0) begin
            $display("UPSET PASS");
        end else begin
            summary     = "";
            failed_runs = 0;
            all_runs    = 0;
            foreach (groups[g]) begin
                all_runs    += runs[groups[g]];
                failed_runs += missed[groups[g]];
                if (missed[groups[g]] != 0)
                    summary = {summary, $sformatf(", %s in %0d of %0d",
                                                  groups[g], missed[groups[g]], runs[groups[g]])};
            end
            if (unknown != 0) summary = {summary, $sformatf(", dec_valid unknown in %0d cycles", unknown)};
            $display("UPSET FAIL: %0d of %0d runs%s", failed_runs, all_runs, summary);
        end
        $finish;
    end

endmodule
