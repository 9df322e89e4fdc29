// ============================================================================
// upset_tb.sv   Upsets of protected state, loops, strobes and references
// ============================================================================

`timescale 1ns / 1ps

// The lane count comes from the define of the level under test, which
// also sets the default of the block's LANES
`ifndef XPIC_LANES
`define XPIC_LANES 2
`endif

module upset_tb;

    // Slot schedule. Up to IN_FLIGHT slots lie between tick 1 and the write
    // strobe, and no unit reads a strobe after LAST_TICK, the last regressor
    // select and coefficient issue.
    localparam int LANES         = `XPIC_LANES;
    localparam int SLOT          = 24 / LANES;
    localparam int G             = 12 / LANES;
    localparam int WRITE         = 2 * G + 10;
    localparam int IN_FLIGHT     = (WRITE + SLOT - 1) / SLOT;
    localparam int LAST_TICK     = 3 * G + 11;
    localparam int HELD          = 4;
    localparam int HISTORY_WORDS = 512;
    localparam int WATCH_FRAMES  = 10;
    localparam int MAX_SAMPLES   = 16384;
    localparam int MAX_SYMBOLS   = 8192;
    localparam int MAX_WRITES    = 64;
    localparam int MAX_PACED     = 131072;
    localparam int PACED_POINTS  = 4;

    // Register map
    localparam logic [9:0] CONTROL         = 10'h201;
    localparam logic [9:0] UPSET_COUNT     = 10'h205;
    localparam logic [9:0] UPSET_INJECT    = 10'h206;
    localparam logic [9:0] SKEW_X          = 10'h210;
    localparam logic [9:0] SKEW_Y          = 10'h211;
    localparam logic [9:0] LOOP_GAIN_X     = 10'h220;
    localparam logic [9:0] LOOP_GAIN_Y     = 10'h221;
    localparam logic [9:0] STEP_SIZE       = 10'h230;
    localparam logic [9:0] ERROR_THRESHOLD = 10'h231;
    localparam logic [9:0] FRAME_SLOTS     = 10'h240;
    localparam logic [9:0] PILOT_PERIOD    = 10'h241;
    localparam logic [9:0] SOF_THRESHOLD   = 10'h242;
    localparam logic [9:0] LOSS_LIMIT      = 10'h243;

    // Frame geometry (specification, section 9.1)
    localparam int HEADER_LENGTH = 90;
    localparam int SLOT_LENGTH   = 90;
    localparam int PILOT_LENGTH  = 36;

    localparam logic [1:0] SEGMENT_HEADER = 2'd0;
    localparam logic [1:0] SEGMENT_DATA   = 2'd1;
    localparam logic [1:0] SEGMENT_PILOT  = 2'd2;

    // A loop has settled when every soft part lies within an eighth of the
    // nominal amplitude (64) of the run without the upset, with the tracker
    // locked, for a whole frame.
    localparam int TOLERANCE = 8;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        fe_valid = 1'b0;
    logic [23:0] fe_data_x = '0;
    logic [23:0] fe_data_y = '0;
    logic [23:0] golden_fe_data_x = '0;
    logic [23:0] golden_fe_data_y = '0;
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

    logic        golden_fe_ready;
    logic        golden_dec_valid;
    logic [19:0] golden_dec_data_x;
    logic [19:0] golden_dec_data_y;
    logic        golden_ring_out_valid;
    logic [15:0] golden_ring_out_data;
    logic [8:0]  golden_scan_out;

    // The upsets land in dut alone, and golden runs on the same inputs
    xpic #(.LANES(LANES)) dut (.*);

    xpic #(.LANES(LANES)) golden (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .fe_valid       (fe_valid),
        .fe_ready       (golden_fe_ready),
        .fe_data_x      (golden_fe_data_x),
        .fe_data_y      (golden_fe_data_y),
        .dec_valid      (golden_dec_valid),
        .dec_ready      (dec_ready),
        .dec_data_x     (golden_dec_data_x),
        .dec_data_y     (golden_dec_data_y),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (golden_ring_out_valid),
        .ring_out_data  (golden_ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (golden_scan_out)
    );

    always #3.571 core_clk = ~core_clk;
    initial begin
        #3.317;
        forever #10.0 ring_clk = ~ring_clk;
    end

    int failures = 0;

    // Random numbers of the bench's own, so that both simulators place the
    // upsets alike
    int unsigned random_state = 32'h2545_F491;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state % limit);
    endfunction

    function automatic void fail(string message);
        failures++;
        $error("%s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    string       stream_folder = "build/checks/upset/stream";
    logic [31:0] meta [16];
    logic [43:0] stream_writes [MAX_WRITES];
    logic [47:0] stream [MAX_SAMPLES];
    logic [39:0] expected [MAX_SYMBOLS];
    int          stream_samples = 0;
    int          stream_symbols = 0;
    int          write_count = 0;
    logic [31:0] reference_copy [512];
    logic [9:0]  written_address [$];
    logic [15:0] written_value [$];

    // Paced traffic, scheduled by the model at the level's lane count
    logic [31:0] paced_meta [16];
    logic        paced_offers [MAX_PACED];
    logic        paced_readies [MAX_PACED];
    logic [39:0] paced_expected [MAX_SYMBOLS];
    int          paced_offer_count = 0;
    int          paced_ready_count = 0;
    int          paced_holds = 0;
    int          paced_waits = 0;
    int          paced_last = 0;
    int          paced_cycles = 0;

    task automatic load_stream();
        int handle;

        void'($value$plusargs("stream=%s", stream_folder));
        handle = $fopen({stream_folder, "/expect.hex"}, "r");
        if (handle == 0) begin
            fail($sformatf("no stream in %s", stream_folder));
            $finish;
        end
        $fclose(handle);

        foreach (meta[i]) meta[i] = '0;
        $readmemh({stream_folder, "/meta.hex"}, meta);
        stream_samples = int'(meta[1]);
        write_count    = int'(meta[2]);
        stream_symbols = int'(meta[5]);
        if (meta[0] != 32'(LANES)) begin
            fail($sformatf("stream: made at LANES = %0d, the block has LANES = %0d", meta[0], LANES));
            $finish;
        end
        if (stream_samples < 2 || stream_samples > MAX_SAMPLES
            || write_count > MAX_WRITES || stream_symbols != stream_samples / 2) begin
            fail($sformatf("stream: bad meta.hex (lanes %0d, samples %0d, writes %0d, symbols %0d)",
                           meta[0], meta[1], meta[2], meta[5]));
            $finish;
        end
        $readmemh({stream_folder, "/samples.hex"}, stream, 0, stream_samples - 1);
        $readmemh({stream_folder, "/expect.hex"}, expected, 0, stream_symbols - 1);
        $readmemh({stream_folder, "/regs.hex"}, stream_writes, 0, write_count - 1);

        foreach (paced_meta[i]) paced_meta[i] = '0;
        $readmemh({stream_folder, "/paced_meta.hex"}, paced_meta);
        paced_offer_count = int'(paced_meta[1]);
        paced_ready_count = int'(paced_meta[2]);
        paced_holds       = int'(paced_meta[4]);
        paced_waits       = int'(paced_meta[5]);
        paced_last        = int'(paced_meta[6]);
        paced_cycles      = int'(paced_meta[7]);
        if (paced_meta[0] != 32'(LANES)) begin
            fail($sformatf("stream: paced traffic made at LANES = %0d, the block has LANES = %0d", paced_meta[0], LANES));
            $finish;
        end
        if (paced_offer_count < 1 || paced_offer_count > MAX_PACED || paced_ready_count < 1
            || paced_ready_count > MAX_PACED || paced_meta[3] != 32'(stream_symbols) || paced_holds == 0) begin
            fail($sformatf("stream: bad paced_meta.hex (offers %0d, readies %0d, symbols %0d, held starts %0d)",
                           paced_meta[1], paced_meta[2], paced_meta[3], paced_meta[4]));
            $finish;
        end
        $readmemh({stream_folder, "/paced_fe_valid.hex"}, paced_offers, 0, paced_offer_count - 1);
        $readmemh({stream_folder, "/paced_dec_ready.hex"}, paced_readies, 0, paced_ready_count - 1);
        $readmemh({stream_folder, "/paced_expect.hex"}, paced_expected, 0, stream_symbols - 1);

        foreach (reference_copy[w]) reference_copy[w] = '0;
        for (int i = 0; i < write_count; i++) begin
            if (stream_writes[i][41]) begin
                written_address.push_back(stream_writes[i][41:32]);
                written_value.push_back(stream_writes[i][15:0]);
            end else begin
                reference_copy[stream_writes[i][40:32]] = stream_writes[i][31:0];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Front end and decoder
    // ------------------------------------------------------------------------

    int          samples = 0;
    int          golden_samples = 0;
    int          symbols = 0;
    int          golden_symbols = 0;
    int          unknown = 0;
    logic [39:0] dut_output [MAX_SYMBOLS];
    logic [39:0] golden_output [MAX_SYMBOLS];
    bit          dut_locked [MAX_SYMBOLS];
    bit          model_check = 1'b0;
    bit          model_paced = 1'b0;
    int          model_misses = 0;
    string       first_model_miss;

    function automatic logic [39:0] model_symbol(int index);
        return model_paced ? paced_expected[index] : expected[index];
    endfunction

    // Samples leave in stream order from each core reset, so that the run
    // without upsets repeats the model's case from its start. Each block
    // takes its own samples, because an upset that moves the timing of dut
    // must leave golden's stream as it is.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            samples = 0;
            golden_samples = 0;
            symbols = 0;
            golden_symbols = 0;
            {fe_data_x, fe_data_y} <= stream[0];
            {golden_fe_data_x, golden_fe_data_y} <= stream[0];
        end else begin
            if (fe_valid && fe_ready) begin
                samples++;
                {fe_data_x, fe_data_y} <= stream[samples % stream_samples];
            end
            if (fe_valid && golden_fe_ready) begin
                golden_samples++;
                {golden_fe_data_x, golden_fe_data_y} <= stream[golden_samples % stream_samples];
            end
            if (dec_valid && dec_ready) begin
                dut_output[symbols % MAX_SYMBOLS] = {dec_data_x, dec_data_y};
                dut_locked[symbols % MAX_SYMBOLS] = dut.u_frames.locked_q;
                symbols++;
            end
            if (golden_dec_valid && dec_ready) begin
                golden_output[golden_symbols % MAX_SYMBOLS] = {golden_dec_data_x, golden_dec_data_y};
                if (model_check && golden_symbols < stream_symbols
                    && {golden_dec_data_x, golden_dec_data_y} !== model_symbol(golden_symbols)) begin
                    if (model_misses == 0)
                        first_model_miss = $sformatf("symbol %0d is %h, the model gives %h", golden_symbols,
                                                     {golden_dec_data_x, golden_dec_data_y},
                                                     model_symbol(golden_symbols));
                    model_misses++;
                end
                golden_symbols++;
            end
        end
    end

    always @(negedge core_clk) begin
        if (core_rst_n && $isunknown(dec_valid)) unknown++;
    end

    // The decoder refuses a quarter of the cycles at random while stalls
    // are on, so that the output queue and its pointers are in use
    bit          decoder_stalls = 1'b0;
    int unsigned ready_state = 32'h7F4A_7C15;

    always @(negedge core_clk) begin
        if (decoder_stalls) begin
            ready_state ^= ready_state << 13;
            ready_state ^= ready_state >> 17;
            ready_state ^= ready_state << 5;
            dec_ready = (ready_state[1:0] != 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Paced traffic
    // ------------------------------------------------------------------------

    // The patterns replay from traffic cycle 0, past their end as ones. A
    // sample offered stays offered until golden takes it, so golden keeps
    // the model's schedule whatever an upset does to dut.
    bit paced = 1'b0;
    int paced_cycle = 0;
    bit paced_ready_before = 1'b1;
    int golden_holds = 0;
    int golden_waits = 0;
    bit golden_held = 1'b0;
    int golden_last = -1;

    // A start is held for a credit when a pair waits, the slot is free and
    // no credit is left
    function automatic bit start_held(bit golden_block);
        if (golden_block)
            return golden.u_sched.pair_available === 1'b1 && golden.u_sched.credit_available === 1'b0
                   && golden.u_sched.slot_active_next === 1'b0;
        return dut.u_sched.pair_available === 1'b1 && dut.u_sched.credit_available === 1'b0
               && dut.u_sched.slot_active_next === 1'b0;
    endfunction

    always @(negedge core_clk) begin
        if (paced) begin
            fe_valid  = golden_samples < stream_samples
                        && (paced_cycle >= paced_offer_count || paced_offers[paced_cycle]
                            || (fe_valid && !paced_ready_before));
            dec_ready = paced_cycle >= paced_ready_count || paced_readies[paced_cycle];
            paced_ready_before = golden_fe_ready;
            if (golden_dec_valid === 1'b1 && dec_ready) golden_last = paced_cycle;
            if (start_held(1'b1)) begin
                golden_holds++;
                if (!golden_held) golden_waits++;
            end
            golden_held = start_held(1'b1);
            paced_cycle++;
        end
    end

    // ------------------------------------------------------------------------
    // Port comparison
    // ------------------------------------------------------------------------

    bit    lockstep = 1'b0;
    bit    data_lockstep = 1'b1;
    int    mismatches = 0;
    string first_mismatch;
    string run_label;

    function automatic void mismatch(string message);
        if (mismatches == 0) first_mismatch = $sformatf("%s at %0t", message, $time);
        mismatches++;
    endfunction

    // Decoder data are compared only with dec_valid, because the empty
    // output register takes the carriers' soft symbols, which have no reset
    always @(negedge core_clk) begin
        if (lockstep) begin
            if ({fe_ready, dec_valid, scan_out} !== {golden_fe_ready, golden_dec_valid, golden_scan_out})
                mismatch($sformatf("fe_ready %b, dec_valid %b, scan_out %h against %b, %b, %h",
                                   fe_ready, dec_valid, scan_out,
                                   golden_fe_ready, golden_dec_valid, golden_scan_out));
            else if (data_lockstep && dec_valid && {dec_data_x, dec_data_y} !== {golden_dec_data_x, golden_dec_data_y})
                mismatch($sformatf("decoder data %h against %h", {dec_data_x, dec_data_y},
                                   {golden_dec_data_x, golden_dec_data_y}));
        end
    end

    always @(negedge ring_clk) begin
        if (lockstep && ring_out_valid !== golden_ring_out_valid)
            mismatch($sformatf("ring_out_valid %b against %b", ring_out_valid, golden_ring_out_valid));
    end

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    typedef struct {
        int unsigned cycle;
        logic [15:0] data;
    } flit_t;

    int unsigned ring_cycle = 0;
    flit_t       dut_flits [$];
    flit_t       golden_flits [$];

    always @(posedge ring_clk) ring_cycle++;

    always @(negedge ring_clk) begin
        if (ring_rst_n && ring_out_valid) dut_flits.push_back('{ring_cycle, ring_out_data});
        if (ring_rst_n && golden_ring_out_valid) golden_flits.push_back('{ring_cycle, golden_ring_out_data});
    end

    function automatic logic [31:0] response_data(ref flit_t flits [$]);
        logic [31:0] data = '0;
        if (flits.size() > 1) data[15:0] = flits[1].data;
        if (flits.size() > 2) data[31:16] = flits[2].data;
        return data;
    endfunction

    // One request and the responses of both blocks. Each must be a single
    // packet without the error bit, and in lockstep both leave in the same
    // ring cycles.
    task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] dut_data, output logic [31:0] golden_data);
        logic [15:0] packet [$];
        logic [15:0] header;
        int          words;
        int          length;
        int unsigned start;

        if (dut_flits.size() != 0 || golden_flits.size() != 0)
            fail($sformatf("ring: %0d and %0d stray flits before the access of %h",
                           dut_flits.size(), golden_flits.size(), address));
        dut_flits.delete();
        golden_flits.delete();

        words  = address[9] ? 1 : 2;
        length = write ? 1 : 1 + words;
        packet.push_back({3'd1, write, 2'b00, address});
        if (write) begin
            packet.push_back(data[15:0]);
            if (words == 2) packet.push_back(data[31:16]);
        end
        foreach (packet[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = packet[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;

        start = ring_cycle;
        while ((dut_flits.size() < length || golden_flits.size() < length) && ring_cycle < start + 200)
            @(negedge ring_clk);
        repeat (3) @(negedge ring_clk);

        header = {3'd1, write, 2'b10, address};
        if (dut_flits.size() != length || dut_flits[0].data !== header)
            fail($sformatf("ring: %s of %h answered with %0d flits, header %h",
                           write ? "write" : "read", address, dut_flits.size(),
                           dut_flits.size() > 0 ? dut_flits[0].data : 16'h0));
        if (golden_flits.size() != length || golden_flits[0].data !== header)
            fail($sformatf("ring: golden block answered the %s of %h with %0d flits",
                           write ? "write" : "read", address, golden_flits.size()));
        if (lockstep && dut_flits.size() == length && golden_flits.size() == length) begin
            foreach (dut_flits[i]) begin
                if (dut_flits[i].cycle != golden_flits[i].cycle)
                    mismatch($sformatf("response flit %0d to %h in ring cycle %0d against %0d",
                                       i, address, dut_flits[i].cycle, golden_flits[i].cycle));
            end
        end
        dut_data    = response_data(dut_flits);
        golden_data = response_data(golden_flits);
        dut_flits.delete();
        golden_flits.delete();
    endtask

    task automatic write_register(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] dut_data;
        logic [31:0] golden_data;
        access(1'b1, address, data, dut_data, golden_data);
    endtask

    // Both blocks must return the same value
    task automatic read_register(input logic [9:0] address, output logic [31:0] value);
        logic [31:0] golden_data;
        access(1'b0, address, '0, value, golden_data);
        if (value !== golden_data)
            fail($sformatf("ring: %h reads %h, golden block %h", address, value, golden_data));
    endtask

    task automatic write_settings();
        foreach (written_address[i]) write_register(written_address[i], {16'd0, written_value[i]});
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both blocks start again with the stream's settings, and traffic from
    // the stream's first sample, at full rate or paced. The node sees the
    // core out of reset 10 ring cycles after the release.
    task automatic restart(bit traffic = 1'b1);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        fe_valid   = 1'b0;
        dec_ready  = 1'b1;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (10) @(negedge ring_clk);
        write_settings();
        @(negedge core_clk);
        fe_valid = traffic;
    endtask

    // The patterns start at a rising edge, so that the driver alone sets
    // the ports from the next falling edge on
    task automatic restart_paced();
        restart(1'b0);
        model_check = 1'b1;
        model_paced = 1'b1;
        @(posedge core_clk);
        paced_cycle        = 0;
        paced_ready_before = 1'b1;
        golden_holds       = 0;
        golden_waits       = 0;
        golden_held        = 1'b0;
        golden_last        = -1;
        paced              = 1'b1;
    endtask

    // The patterns stop at a rising edge, and the ports are left with
    // dec_ready high and fe_valid as given
    task automatic stop_paced(bit traffic);
        @(posedge core_clk);
        paced = 1'b0;
        @(negedge core_clk);
        model_check = 1'b0;
        model_paced = 1'b0;
        fe_valid    = traffic;
        dec_ready   = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Rate and timing
    // ------------------------------------------------------------------------

    task automatic count(input int cycles, output int left);
        int start = symbols;
        repeat (cycles) @(negedge core_clk);
        left = symbols - start;
    endtask

    // One symbol a slot, less one for the window's alignment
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

    // After a failed run both blocks start again, so that a setting left
    // wrong is not blamed on the next run
    task automatic resync(int earlier);
        if (failures == earlier) return;
        data_lockstep = 1'b0;
        restart();
        repeat (100) @(negedge core_clk);
        mismatches    = 0;
        data_lockstep = 1'b1;
    endtask

    // Steady traffic after a restart
    task automatic restart_traffic();
        restart();
        repeat (100) @(negedge core_clk);
        check_rate("steady traffic", 600);
    endtask

    // Under steady traffic a slot's symbol leaves two cycles after its write
    // strobe, so at phase p the newest slot is at strobe (WRITE + 2 + p) %
    // SLOT and the others follow a slot apart, up to two of them between
    // start and write at LANES = 2 and up to three at LANES = 3.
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
    // Credit upsets
    // ------------------------------------------------------------------------

    // The credits are counted afresh from the output buffer's count and the
    // slot strobes. Each upset below changes all three copies of the count,
    // or a strobe, which no single upset can do, to show that the credits
    // still recover. The simulator warns of a second writer of each.
    typedef enum {QUEUED_FULL, QUEUED_EMPTY, STROBE_LOST, STROBE_ADDED} credit_upset;

    function automatic string label(credit_upset kind);
        case (kind)
            QUEUED_FULL:  return "queued_q 3";
            QUEUED_EMPTY: return "queued_q 0";
            STROBE_LOST:  return "strobe lost";
            default:      return "strobe added";
        endcase
    endfunction

    // Slots between start and write, oldest first. Slot 0 is the oldest and
    // slot IN_FLIGHT - 1 the newest, and the slots between them are there
    // only while all IN_FLIGHT are in flight. The strobe of a slot that is
    // not there is given as tick 0.
    function automatic int lost_tick(int slot);
        int ticks [$];

        for (int tick = WRITE; tick >= 1; tick--) begin
            if (dut.u_sched.slot_tick[tick] === 1'b1) ticks.push_back(tick);
        end
        if (slot == IN_FLIGHT - 1 && ticks.size() > 1) return ticks[ticks.size() - 1];
        if (slot < ticks.size() - 1 || (slot == 0 && ticks.size() == 1)) return ticks[slot];
        return 0;
    endfunction

    function automatic string slot_label(int slot);
        if (slot == 0) return "oldest";
        if (slot == IN_FLIGHT - 1) return "newest";
        return "middle";
    endfunction

    // A lost strobe is that of the given slot in flight, and an added one
    // lies half a slot behind the newest strobe.
    task automatic inject(string name, credit_upset kind, int slot = 0);
        int lost = lost_tick(slot);
        int newest = 0;

        for (int tick = WRITE; tick >= 0; tick--) begin
            if (dut.u_sched.slot_tick[tick]) newest = tick;
        end

        case (kind)
            QUEUED_FULL: begin
                dut.u_out.u_queued.copy_a = 2'd3;
                dut.u_out.u_queued.copy_b = 2'd3;
                dut.u_out.u_queued.copy_c = 2'd3;
            end
            QUEUED_EMPTY: begin
                dut.u_out.u_queued.copy_a = 2'd0;
                dut.u_out.u_queued.copy_b = 2'd0;
                dut.u_out.u_queued.copy_c = 2'd0;
            end
            STROBE_LOST: begin
                if (lost == 0) fail($sformatf("%s: no %s slot between start and write", name, slot_label(slot)));
                else dut.u_sched.slot_tick[lost] = 1'b0;
            end
            STROBE_ADDED: dut.u_sched.slot_tick[newest + SLOT / 2] = 1'b1;
        endcase
    endtask

    // The decoder stalls for 200 cycles, with an upset at the given cycle of
    // the stall if that is not negative.
    task automatic stall(string name, int upset_at = -1, credit_upset kind = QUEUED_EMPTY);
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

    // The whole stream in paced traffic. Golden must give the model's
    // symbols, hold the model's starts for a credit and pass its last
    // symbol in the model's cycle, and dut must stay in lockstep.
    task automatic paced_control();
        int waited = 0;

        restart_paced();
        lockstep = 1'b1;
        while ((golden_symbols < stream_symbols || symbols < stream_symbols) && waited < paced_cycles + 1000) begin
            @(negedge core_clk);
            waited++;
        end
        repeat (2 * SLOT) @(negedge core_clk);
        stop_paced(1'b0);
        lockstep = 1'b0;

        if (golden_symbols != stream_symbols || symbols != stream_symbols)
            fail($sformatf("paced traffic: %0d and %0d symbols, the model gives %0d", golden_symbols, symbols,
                           stream_symbols));
        if (golden_holds != paced_holds || golden_waits != paced_waits)
            fail($sformatf("paced traffic: %0d starts held for a credit in %0d waits, the model holds %0d in %0d",
                           golden_holds, golden_waits, paced_holds, paced_waits));
        if (golden_last != paced_last)
            fail($sformatf("paced traffic: last symbol in cycle %0d, the model's in %0d", golden_last, paced_last));
        $display("UPSET paced traffic: LANES %0d, %0d symbols, last in cycle %0d (model %0d), %0d starts held for a credit in %0d waits (model %0d in %0d)",
                 LANES, golden_symbols, golden_last, paced_last, golden_holds, golden_waits, paced_holds, paced_waits);
    endtask

    function automatic bit upset_changes(credit_upset kind, int slot);
        case (kind)
            QUEUED_FULL:  return dut.u_out.queued_q !== 2'd3;
            QUEUED_EMPTY: return dut.u_out.queued_q !== 2'd0;
            STROBE_LOST:  return lost_tick(slot) != 0;
            default:      return 1'b1;
        endcase
    endfunction

    // The upset lands in the first cycle in which it changes dut, from the
    // start of the given wait for a credit on. The paced traffic runs on for
    // 16 slots, and the decoder then stalls at full rate.
    task automatic paced_upset(credit_upset kind, int slot, int wait_number, output string name);
        int waited = 0;
        int waits = 0;
        bit held = 1'b0;
        int queued;
        int in_flight;

        name = $sformatf("%s in paced traffic, wait %0d", label(kind), wait_number);
        if (kind == STROBE_LOST)
            name = $sformatf("%s in paced traffic, %s slot, wait %0d", label(kind), slot_label(slot), wait_number);
        run_label = name;
        restart_paced();
        lockstep = 1'b1;
        while (waits < wait_number && waited < paced_cycles) begin
            @(negedge core_clk);
            if (start_held(1'b0) && !held) waits++;
            held = start_held(1'b0);
            waited++;
        end
        while (!upset_changes(kind, slot) && waited < paced_cycles) begin
            @(negedge core_clk);
            waited++;
        end
        if (waited >= paced_cycles) fail($sformatf("%s: no cycle to place the upset in", name));

        queued    = int'(dut.u_out.queued_q);
        in_flight = int'(dut.u_out.in_flight);
        lockstep  = 1'b0;
        inject(name, kind, slot);
        $display("UPSET %s: at symbol %0d, queued_q %0d, in_flight %0d", name, symbols, queued, in_flight);
        repeat (16 * SLOT) @(negedge core_clk);
        stop_paced(1'b1);
        stall(name);
    endtask

    // ------------------------------------------------------------------------
    // Protected registers
    // ------------------------------------------------------------------------

    // Registers in three copies. The state group loads its next state at
    // every edge of its clock, and the settings keep their value between
    // ring writes, with the scrub strobe opening their gates.
    string      state_names [$];
    int         state_widths [$];
    string      setting_names [$];
    int         setting_widths [$];
    logic [9:0] setting_addresses [$];

    task automatic add_state(string name, int width);
        state_names.push_back(name);
        state_widths.push_back(width);
    endtask

    task automatic add_setting(string name, int width, logic [9:0] address);
        setting_names.push_back(name);
        setting_widths.push_back(width);
        setting_addresses.push_back(address);
    endtask

    task automatic list_registers();
        add_state("u_regs.u_state", 3);
        add_state("u_regs.u_write", 1);
        add_state("u_intake.u_write_select", 4);
        add_state("u_intake.u_read_upper", 1);
        add_state("u_intake.u_count", 3);
        add_state("u_out.u_head", 2);
        add_state("u_out.u_tail", 2);
        add_state("u_out.u_queued", 2);
        add_state("u_carrier_x.u_freq", 24);
        add_state("u_carrier_y.u_freq", 24);

        add_setting("u_regs.u_control", 4, CONTROL);
        add_setting("u_regs.u_upset_inject", 2, UPSET_INJECT);
        add_setting("u_deskew_x.u_skew", 10, SKEW_X);
        add_setting("u_deskew_y.u_skew", 10, SKEW_Y);
        add_setting("u_carrier_x.u_kp", 3, LOOP_GAIN_X);
        add_setting("u_carrier_x.u_ki", 4, LOOP_GAIN_X);
        add_setting("u_carrier_y.u_kp", 3, LOOP_GAIN_Y);
        add_setting("u_carrier_y.u_ki", 4, LOOP_GAIN_Y);
        add_setting("u_update.u_mu", 4, STEP_SIZE);
        add_setting("u_frames.u_frame_slots", 9, FRAME_SLOTS);
        add_setting("u_frames.u_pilot_period", 5, PILOT_PERIOD);
        add_setting("u_frames.u_sof_threshold", 6, SOF_THRESHOLD);
        add_setting("u_frames.u_loss_limit", 3, LOSS_LIMIT);
`ifdef XPIC_LATE_CHANGE
        add_setting("u_update.u_coeff_write.u_threshold", 8, ERROR_THRESHOLD);
`endif
    endtask

`define UPSET_PROBE(path) \
    case (action) \
        FLIP: begin \
            if (copy == 0) dut.path.copy_a[bit_index] = ~dut.path.copy_a[bit_index]; \
            if (copy == 1) dut.path.copy_b[bit_index] = ~dut.path.copy_b[bit_index]; \
            if (copy == 2) dut.path.copy_c[bit_index] = ~dut.path.copy_c[bit_index]; \
        end \
        AGREE:   result = (dut.path.copy_a === dut.path.copy_b) && (dut.path.copy_b === dut.path.copy_c); \
        default: result = (dut.path.q === golden.path.q); \
    endcase

    // Flips a copy of dut, tells whether its copies agree, or whether its
    // vote equals golden's. The simulator warns of a second writer of each
    // copy.
    typedef enum {FLIP, AGREE, SAME} probe_t;

    function automatic bit probe(string name, probe_t action, int copy = 0, int bit_index = 0);
        bit result = 1'b1;
        case (name)
            "u_regs.u_state":                     `UPSET_PROBE(u_regs.u_state)
            "u_regs.u_write":                     `UPSET_PROBE(u_regs.u_write)
            "u_intake.u_write_select":            `UPSET_PROBE(u_intake.u_write_select)
            "u_intake.u_read_upper":              `UPSET_PROBE(u_intake.u_read_upper)
            "u_intake.u_count":                   `UPSET_PROBE(u_intake.u_count)
            "u_out.u_head":                       `UPSET_PROBE(u_out.u_head)
            "u_out.u_tail":                       `UPSET_PROBE(u_out.u_tail)
            "u_out.u_queued":                     `UPSET_PROBE(u_out.u_queued)
            "u_carrier_x.u_freq":                 `UPSET_PROBE(u_carrier_x.u_freq)
            "u_carrier_y.u_freq":                 `UPSET_PROBE(u_carrier_y.u_freq)
            "u_regs.u_control":                   `UPSET_PROBE(u_regs.u_control)
            "u_regs.u_upset_inject":              `UPSET_PROBE(u_regs.u_upset_inject)
            "u_deskew_x.u_skew":                  `UPSET_PROBE(u_deskew_x.u_skew)
            "u_deskew_y.u_skew":                  `UPSET_PROBE(u_deskew_y.u_skew)
            "u_carrier_x.u_kp":                   `UPSET_PROBE(u_carrier_x.u_kp)
            "u_carrier_x.u_ki":                   `UPSET_PROBE(u_carrier_x.u_ki)
            "u_carrier_y.u_kp":                   `UPSET_PROBE(u_carrier_y.u_kp)
            "u_carrier_y.u_ki":                   `UPSET_PROBE(u_carrier_y.u_ki)
            "u_update.u_mu":                      `UPSET_PROBE(u_update.u_mu)
            "u_frames.u_frame_slots":             `UPSET_PROBE(u_frames.u_frame_slots)
            "u_frames.u_pilot_period":            `UPSET_PROBE(u_frames.u_pilot_period)
            "u_frames.u_sof_threshold":           `UPSET_PROBE(u_frames.u_sof_threshold)
            "u_frames.u_loss_limit":              `UPSET_PROBE(u_frames.u_loss_limit)
`ifdef XPIC_LATE_CHANGE
            "u_update.u_coeff_write.u_threshold": `UPSET_PROBE(u_update.u_coeff_write.u_threshold)
`endif
            default: begin
                fail($sformatf("no protected register %s", name));
                result = 1'b0;
            end
        endcase
        return result;
    endfunction

    function automatic void flip_copy(string name, int copy, int bit_index);
        void'(probe(name, FLIP, copy, bit_index));
    endfunction

    function automatic bit copies_agree(string name);
        return probe(name, AGREE);
    endfunction

    // The vote of dut must equal golden's in every cycle of the wait, and a
    // run reports the first difference only. Each look comes 1 ns after the
    // falling edge, so that a flip made at that edge has reached the vote.
    bit vote_differed;

    task automatic hold_vote(string name, string label, int cycles);
        repeat (cycles) begin
            #1.0;
            if (!vote_differed && !probe(name, SAME)) begin
                fail($sformatf("%s: vote differs from the golden block's", label));
                vote_differed = 1'b1;
            end
            @(negedge core_clk);
        end
    endtask

    // dut must count exactly the upsets made since the last read, and
    // golden none
    task automatic check_count(string name, int upsets);
        logic [31:0] value;
        logic [31:0] golden_value;

        access(1'b0, UPSET_COUNT, '0, value, golden_value);
        if (golden_value !== 32'd0)
            fail($sformatf("%s: golden block's UPSET_COUNT reads %0d", name, golden_value));
        if (value !== 32'(upsets))
            fail($sformatf("%s: UPSET_COUNT reads %0d, expected %0d", name, value, upsets));
    endtask

    // Waits at falling edges for a strobe of dut to be high
    typedef enum {RING_WRITE, SCRUB, CORE_RESET} strobe_t;

    function automatic logic strobe_value(strobe_t strobe);
        case (strobe)
            RING_WRITE: return dut.u_regs.reg_write;
            SCRUB:      return dut.u_sched.scrub;
            default:    return dut.core_reset;
        endcase
    endfunction

    task automatic wait_high(string name, strobe_t strobe);
        int waited = 0;
        do begin
            @(negedge core_clk);
            waited++;
        end while (strobe_value(strobe) !== 1'b1 && waited < 1000);
        if (waited == 1000) fail($sformatf("%s: %s strobe not seen", name, strobe.name()));
    endtask

    // State registers, flipped at a random cycle, in the cycle of a ring
    // write strobe, in the cycle of the scrub strobe, and in core reset
    typedef enum {AT_RANDOM, AT_RING_WRITE, AT_SCRUB, IN_RESET} moment_t;

    function automatic string moment_label(moment_t moment);
        case (moment)
            AT_RANDOM:     return "at a random cycle";
            AT_RING_WRITE: return "at a ring write";
            AT_SCRUB:      return "at the scrub strobe";
            default:       return "in core reset";
        endcase
    endfunction

    task automatic flip_state(string name, int width, int copy, moment_t moment);
        int bit_index = random_below(width);
        int reset_cycles;

        run_label = $sformatf("%s bit %0d, copy %s %s", name, bit_index, copy_label(copy), moment_label(moment));
        vote_differed = 1'b0;
        case (moment)
            AT_RANDOM: begin
                repeat (random_below(256)) @(negedge core_clk);
                flip_copy(name, copy, bit_index);
            end
            AT_RING_WRITE: begin
                fork
                    write_register(written_address[0], {16'd0, written_value[0]});
                    begin
                        wait_high(run_label, RING_WRITE);
                        flip_copy(name, copy, bit_index);
                    end
                join
            end
            AT_SCRUB: begin
                wait_high(run_label, SCRUB);
                flip_copy(name, copy, bit_index);
            end
            default: begin
                @(negedge core_clk);
                core_rst_n = 1'b0;
                fe_valid   = 1'b0;
                wait_high(run_label, CORE_RESET);
                reset_cycles = random_below(10);
                repeat (reset_cycles) @(negedge core_clk);
                flip_copy(name, copy, bit_index);
                hold_vote(name, run_label, 16 - reset_cycles);
                core_rst_n = 1'b1;
                repeat (10) @(negedge ring_clk);
                write_settings();
                @(negedge core_clk);
                fe_valid = 1'b1;
            end
        endcase
        hold_vote(name, run_label, 16);
        if (!copies_agree(name)) fail($sformatf("%s: copies still differ", run_label));
        check_count(run_label, moment == IN_RESET ? 0 : 1);
    endtask

    // The controller's state and write flag after a write of 0x00A4 to
    // LOOP_GAIN_X and during and after a read of SKEW_X, which leaves that
    // data and address in the controller. The last target flips the state
    // to STROBE and the write flag in one copy, which the vote must keep
    // from writing 164 into SKEW_X.
    localparam logic [2:0] STATE_IDLE          = 3'd0;
    localparam logic [2:0] STATE_STROBE        = 3'd1;
    localparam logic [2:0] STATE_REGISTER_WAIT = 3'd2;
    localparam logic [2:0] STATE_ACK           = 3'd5;

    task automatic flip_controller(int copy, int target, logic [2:0] state, output string name);
        logic [31:0] value;
        logic [31:0] golden_value;
        logic [31:0] skew;
        int          waited = 0;

        name = $sformatf("controller copy %s, %s in state %0d", copy_label(copy),
                         target == 3 ? "write flag" : target == 4 ? "state to STROBE and write flag"
                                     : $sformatf("state bit %0d", target), state);
        run_label     = name;
        vote_differed = 1'b0;
        read_register(SKEW_X, skew);
        write_register(LOOP_GAIN_X, 32'h00A4);
        fork
            access(1'b0, SKEW_X, '0, value, golden_value);
            if (state != STATE_IDLE) begin
                while (!(dut.u_regs.u_state.q == state && dut.u_regs.address_q == SKEW_X) && waited < 2000) begin
                    @(negedge core_clk);
                    waited++;
                end
                if (waited == 2000) fail($sformatf("%s: state not reached", name));
                flip_controller_copy(copy, target, name);
            end
        join
        if (state == STATE_IDLE) begin
            if (dut.u_regs.u_state.q !== STATE_IDLE || dut.u_regs.wdata_q !== 32'h00A4)
                fail($sformatf("%s: the read did not leave the controller idle with 0x00A4", name));
            flip_controller_copy(copy, target, name);
        end
        if (!copies_agree("u_regs.u_state") || !copies_agree("u_regs.u_write"))
            fail($sformatf("%s: copies still differ", name));
        read_register(SKEW_X, value);
        if (value !== skew) fail($sformatf("%s: SKEW_X reads %h, was %h", name, value, skew));
        check_count(name, 1);
        foreach (written_address[i]) begin
            if (written_address[i] == LOOP_GAIN_X) write_register(LOOP_GAIN_X, {16'd0, written_value[i]});
        end
    endtask

    task automatic flip_controller_copy(int copy, int target, string label);
        if (target < 3) flip_copy("u_regs.u_state", copy, target);
        if (target == 3) flip_copy("u_regs.u_write", copy, 0);
        if (target == 4) begin
            if (dut.u_regs.u_state.q !== STATE_IDLE) fail("the state to STROBE flip needs an idle controller");
            flip_copy("u_regs.u_state", copy, 0);
            flip_copy("u_regs.u_write", copy, 0);
        end
        fork
            hold_vote("u_regs.u_state", label, 16);
            hold_vote("u_regs.u_write", label, 16);
        join
    endtask

    function automatic string copy_label(int copy);
        return copy == 0 ? "A" : copy == 1 ? "B" : "C";
    endfunction

    task automatic hold_to_scrub(string name, string label);
        int waited = 0;
        while (dut.u_sched.scrub !== 1'b1 && waited < 1000) begin
            hold_vote(name, label, 1);
            waited++;
        end
        if (waited == 1000) fail($sformatf("%s: no scrub strobe", label));
        hold_vote(name, label, 3);
    endtask

    // A setting's first copy, then after the scrub strobe has mended it the
    // second copy of the same bit. Only the scrub may mend the first, so no
    // ring access comes between the two. A wrong voter input or a gate
    // without its scrub term leaves two copies wrong after the second upset.
    task automatic flip_setting(string name, int width, logic [9:0] address, int first, int second);
        int          bit_index = random_below(width);
        string       label;
        logic [31:0] value;

        label = $sformatf("%s bit %0d, copy %s then %s", name, bit_index, copy_label(first), copy_label(second));
        run_label     = label;
        vote_differed = 1'b0;
        flip_copy(name, first, bit_index);
        hold_to_scrub(name, label);
        flip_copy(name, second, bit_index);
        hold_to_scrub(name, label);
        if (!copies_agree(name)) fail($sformatf("%s: copies differ after two scrub strobes", label));
        read_register(address, value);
        check_count(label, 2);
    endtask

    // ------------------------------------------------------------------------
    // Recovery
    // ------------------------------------------------------------------------

    int loss_limit;
    int frame_length;
    int recovery_bound;
    int settle_bound;

    // Frame length and loss limit from the block's own registers. The
    // history and strobe upsets must settle within one pass of the
    // 512-word history and a frame. A double frequency upset is watched for
    // ten frames, so the stream must hold the frames before the upset and
    // those ten.
    task automatic read_geometry();
        logic [31:0] value;
        int          slots;
        int          period;
        bit          pilots;

        read_register(FRAME_SLOTS, value);
        slots = (value[8:0] == 0) ? 1 : int'(value[8:0]);
        read_register(PILOT_PERIOD, value);
        period = (value[4:0] == 0) ? 1 : int'(value[4:0]);
        read_register(CONTROL, value);
        pilots = value[2];
        read_register(LOSS_LIMIT, value);
        loss_limit = (value[2:0] == 0) ? 1 : int'(value[2:0]);
        frame_length = slots * SLOT_LENGTH + HEADER_LENGTH + (pilots ? PILOT_LENGTH * ((slots - 1) / period) : 0);
        recovery_bound = (loss_limit + 2) * frame_length;
        settle_bound = HISTORY_WORDS + frame_length;
        if (stream_symbols < (WATCH_FRAMES + 5) * frame_length)
            fail($sformatf("stream: %0d symbols, too short to watch %0d frames after the third",
                           stream_symbols, WATCH_FRAMES));
        $display("UPSET geometry: LANES %0d, slot %0d cycles, frame %0d symbols, LOSS_LIMIT %0d, relock bound %0d symbols, settle bound %0d symbols",
                 LANES, SLOT, frame_length, loss_limit, recovery_bound, settle_bound);
    endtask

    // Waits for the golden tracker's second SOF hit, then for the given
    // position of a segment, and in a data segment of the given slot
    task automatic mid_frame(int slot, int position, logic [1:0] segment = SEGMENT_DATA);
        int waited = 0;
        while (!(golden.u_frames.frame_count_q >= 2 && golden.u_frames.segment_q == segment
                 && (segment != SEGMENT_DATA || golden.u_frames.slot_q == 9'(slot))
                 && golden.u_frames.position_q == 7'(position))
               && waited < 40000) begin
            @(negedge core_clk);
            waited++;
        end
        if (waited == 40000) fail("no second frame to place the upset in");
    endtask

    // The two draws are kept apart, because simulators evaluate arguments
    // in different orders
    task automatic random_mid_frame();
        int slot     = 1 + random_below(2);
        int position = 10 + random_below(71);
        mid_frame(slot, position);
    endtask

    // Both blocks stop adapting, with the rest of the stream's CONTROL kept
    task automatic stop_adaptation();
        int found = 0;
        foreach (written_address[i]) begin
            if (written_address[i] == CONTROL) begin
                write_register(CONTROL, {16'd0, written_value[i] & 16'hFFFE});
                found++;
            end
        end
        if (found == 0) fail("the stream writes no CONTROL to clear adapt in");
    endtask

    typedef struct {
        int settled;
        int first_difference;
        int exact;
        int lost;
        int relocked;
        int losses;
        int offset;
        int largest;
    } recovery_t;

    // From the symbol after the upset on, the output is compared with the
    // golden block's, shifted by up to slip symbols for an upset that loses
    // or adds a slot. It has settled at the first symbol of a frame-long run
    // of symbols within the tolerance, with the dut tracker locked, and is
    // exact from the symbol after its last difference. The frame is lost at
    // the first symbol that leaves with the dut tracker unlocked. The
    // largest difference of a soft part is taken over the symbols watched.
    // With to_end the watch runs to the limit and a frame, and the output
    // has settled only if it stays within the tolerance to the end.
    task automatic watch(int upset_symbol, int limit, output recovery_t result, input int slip = 0,
                         input bit to_end = 1'b0);
        int next = upset_symbol;
        int waited = 0;
        int chosen = slip;
        int index;
        int run [5];
        int first_difference [5];
        int last_difference [5];
        int largest [5];
        int difference;
        logic signed [9:0] part;
        logic signed [9:0] golden_part;
        logic [39:0] value;
        logic [39:0] golden_value;
        bit close;
        bit locked;

        for (int k = 0; k < 5; k++) begin
            run[k] = 0;
            first_difference[k] = -1;
            last_difference[k] = -1;
            largest[k] = 0;
        end
        result.settled  = -1;
        result.lost     = -1;
        result.relocked = -1;
        while ((result.settled < 0 || to_end) && next < upset_symbol + limit + frame_length && waited < 200000) begin
            if (symbols > next && golden_symbols > next + slip) begin
                value  = dut_output[next % MAX_SYMBOLS];
                locked = dut_locked[next % MAX_SYMBOLS];
                if (!locked && result.lost < 0) result.lost = next - upset_symbol;
                if (locked && result.lost >= 0 && result.relocked < 0) result.relocked = next - upset_symbol;

                for (int k = 0; k <= 2 * slip; k++) begin
                    index = next + k - slip;
                    golden_value = (index < 0) ? ~value : golden_output[index % MAX_SYMBOLS];
                    close = 1'b1;
                    for (int p = 0; p < 4; p++) begin
                        part        = value[10 * p +: 10];
                        golden_part = golden_value[10 * p +: 10];
                        difference  = (part > golden_part) ? part - golden_part : golden_part - part;
                        if (difference > TOLERANCE) close = 1'b0;
                        if (difference > largest[k]) largest[k] = difference;
                    end
                    if (value !== golden_value) begin
                        if (first_difference[k] < 0) first_difference[k] = next - upset_symbol;
                        last_difference[k] = next;
                    end
                    run[k] = (close && locked) ? run[k] + 1 : 0;
                    if (run[k] == frame_length && result.settled < 0) begin
                        result.settled = next - frame_length + 1 - upset_symbol;
                        chosen = k;
                    end
                end
                next++;
            end else begin
                @(negedge core_clk);
                waited++;
            end
        end

        if (to_end) begin
            result.settled = -1;
            for (int k = 0; k <= 2 * slip; k++) begin
                if (run[k] >= frame_length && (result.settled < 0 || next - run[k] - upset_symbol < result.settled)) begin
                    result.settled = next - run[k] - upset_symbol;
                    chosen = k;
                end
            end
        end
        result.offset = chosen - slip;
        result.first_difference = first_difference[chosen];
        result.largest = largest[chosen];
        result.exact = (last_difference[chosen] < 0) ? 0 : last_difference[chosen] + 1 - upset_symbol;
        if (next - last_difference[chosen] <= frame_length) result.exact = -1;
        result.losses = int'(dut.u_frames.loss_count_q);
    endtask

    function automatic string describe(recovery_t result);
        string text;
        text = $sformatf("settled %0d, first difference %0d", result.settled, result.first_difference);
        if (result.offset == 0) text = {text, $sformatf(", largest %0d", result.largest)};
        else text = {text, $sformatf(", output shifted by %0d", result.offset)};
        text = {text, $sformatf(", exact %0d", result.exact)};
        if (result.lost >= 0) text = {text, $sformatf(", frame lost %0d, relocked %0d", result.lost, result.relocked)};
        return {text, $sformatf(", losses %0d", result.losses)};
    endfunction

    // ------------------------------------------------------------------------
    // Frequency, history and strobe upsets
    // ------------------------------------------------------------------------

    function automatic string frequency_name(int branch);
        if (branch) return "u_carrier_y.u_freq";
        return "u_carrier_x.u_freq";
    endfunction

    // One copy of a frequency bit in mid-frame. The ports must match the
    // golden block's exactly for a frame after it.
    task automatic flip_frequency_copy(int branch, int bit_index, int copy);
        string name = frequency_name(branch);

        data_lockstep = 1'b1;
        restart();
        model_check = 1'b1;
        random_mid_frame();
        run_label     = $sformatf("%s bit %0d, copy %s in mid-frame", name, bit_index, copy_label(copy));
        vote_differed = 1'b0;
        flip_copy(name, copy, bit_index);
        hold_vote(name, run_label, frame_length * SLOT);
        model_check = 1'b0;
        if (!copies_agree(name)) fail($sformatf("%s: copies still differ", run_label));
        check_count(run_label, 1);
    endtask

    // All three copies of a frequency bit, outside the protection. With
    // adapt 0 both blocks stop adapting just before the upset.
    recovery_t three_copies [2][2][24];

    task automatic flip_frequency_bit(int branch, int bit_index, bit adapt);
        string name = frequency_name(branch);
        int    upset_symbol;

        data_lockstep = 1'b0;
        restart();
        model_check = adapt;
        random_mid_frame();
        if (!adapt) stop_adaptation();
        run_label    = $sformatf("%s bit %0d, three copies, adapt %0d", name, bit_index, adapt);
        upset_symbol = symbols;
        for (int copy = 0; copy < 3; copy++) flip_copy(name, copy, bit_index);
        watch(upset_symbol, WATCH_FRAMES * frame_length, three_copies[adapt][branch][bit_index]);
        model_check = 1'b0;
        $display("UPSET %s: %s", run_label, describe(three_copies[adapt][branch][bit_index]));
    endtask

    function automatic string outcome(recovery_t result);
        if (result.lost < 0 && result.settled == 0) return "settled at once";
        if (result.lost < 0 && result.settled > 0) return "settled without a loss";
        if (result.lost < 0) return "not settled, no loss";
        if (result.relocked < 0) return "frame lost, no relock";
        if (result.settled < 0) return "frame lost and relocked, not settled";
        return "frame lost, relocked and settled";
    endfunction

    function automatic string span(string name, int low, int high);
        if (low < 0) return "";
        if (low == high) return $sformatf(", %s %0d", name, low);
        return $sformatf(", %s %0d to %0d", name, low, high);
    endfunction

    function automatic void widen(int value, ref int low, ref int high);
        if (value < 0) return;
        if (low < 0 || value < low) low = value;
        if (value > high) high = value;
    endfunction

    // Neighbouring bits with the same outcome are reported as one class,
    // with the range of their times in symbols from the upset. Each run is
    // watched until it settles, or for ten frames and one more.
    function automatic void summarize_frequency(int adapt, int branch);
        int    top = 23;
        int    lost_low, lost_high, relocked_low, relocked_high, settled_low, settled_high;
        string kind;
        string bits;

        for (int b = 23; b >= 0; b--) begin
            kind = outcome(three_copies[adapt][branch][b]);
            if (b > 0 && outcome(three_copies[adapt][branch][b - 1]) == kind) continue;

            lost_low = -1;
            lost_high = -1;
            relocked_low = -1;
            relocked_high = -1;
            settled_low = -1;
            settled_high = -1;
            for (int k = top; k >= b; k--) begin
                widen(three_copies[adapt][branch][k].lost, lost_low, lost_high);
                widen(three_copies[adapt][branch][k].relocked, relocked_low, relocked_high);
                widen(three_copies[adapt][branch][k].settled, settled_low, settled_high);
            end
            bits = (top == b) ? $sformatf("bit %0d", b) : $sformatf("bits %0d to %0d", top, b);
            $display("UPSET class %s three copies, adapt %0d, %s: %s%s%s%s", frequency_name(branch), adapt, bits,
                     kind, span("lost", lost_low, lost_high), span("relocked", relocked_low, relocked_high),
                     span("settled", settled_low, settled_high));
            top = b - 1;
        end
    endfunction

    // The latest of a set of times in symbols, or -1 once one is missing
    function automatic int latest(int worst, int value);
        if (worst < 0 || value < 0) return -1;
        return (value > worst) ? value : worst;
    endfunction

    function automatic string settle_text(int worst);
        if (worst < 0) return "not in every run";
        return $sformatf("within %0d symbols", worst);
    endfunction

    function automatic string segment_label(logic [1:0] segment);
        case (segment)
            SEGMENT_HEADER: return "header";
            SEGMENT_DATA:   return "data slot";
            default:        return "pilot block";
        endcase
    endfunction

    // A bit of the history's write count, flipped in the header or the
    // pilot block. The read count and parities are derived from it, so
    // reads and writes move together. The history feeds only the LMS, and
    // with CONTROL.decision = 0 the LMS takes known symbols only, so an
    // upset in a data slot has no effect.
    task automatic flip_write_word(int bit_index, logic [1:0] segment, output recovery_t result);
        int upset_symbol;

        data_lockstep = 1'b0;
        restart();
        model_check = 1'b1;
        if (segment == SEGMENT_HEADER) mid_frame(0, 30 + random_below(55), SEGMENT_HEADER);
        else mid_frame(0, random_below(30), SEGMENT_PILOT);
        run_label    = $sformatf("u_history.write_word_q bit %0d, %s", bit_index, segment_label(segment));
        upset_symbol = symbols;
        dut.u_history.write_word_q[bit_index] = ~dut.u_history.write_word_q[bit_index];
        watch(upset_symbol, settle_bound, result, 0, 1'b1);
        model_check = 1'b0;
        $display("UPSET %s: %s", run_label, describe(result));
        if (result.settled < 0)
            fail($sformatf("%s: not settled within %0d symbols", run_label, settle_bound));
    endtask

    // A slot strobe of dut lost, or added half a slot from the others, at a
    // tick in mid-frame. The timing of dut can move against golden's, so
    // its ports are not compared cycle by cycle.
    function automatic bit strobe_due(int tick, bit added);
        if (!added) return dut.u_sched.slot_tick[tick];
        if (tick + SLOT / 2 < 32) return dut.u_sched.slot_tick[tick + SLOT / 2];
        return dut.u_sched.slot_tick[tick - SLOT / 2];
    endfunction

    task automatic flip_strobe(int tick, bit added, output recovery_t result);
        int upset_symbol;
        int waited = 0;

        data_lockstep = 1'b0;
        restart();
        model_check = 1'b1;
        random_mid_frame();
        run_label = $sformatf("slot strobe %0d lost", tick);
        if (added) run_label = $sformatf("slot strobe %0d added", tick);
        while (!strobe_due(tick, added) && waited < 2 * SLOT) begin
            @(negedge core_clk);
            waited++;
        end
        if (waited == 2 * SLOT) fail($sformatf("%s: no slot to place the upset by", run_label));
        upset_symbol = symbols;
        dut.u_sched.slot_tick[tick] = added;
        watch(upset_symbol, settle_bound, result, 1, 1'b1);
        model_check = 1'b0;
        $display("UPSET %s: %s", run_label, describe(result));
        if (result.settled < 0)
            fail($sformatf("%s: not settled within %0d symbols", run_label, settle_bound));
    endtask

    // ------------------------------------------------------------------------
    // Reference words
    // ------------------------------------------------------------------------

    function automatic logic [31:0] stored_word(int address);
        if (address[8]) return dut.u_refs.u_sram_y.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
        return dut.u_refs.u_sram_x.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]];
    endfunction

    task automatic flip_reference(int address, int bit_index);
        if (address[8])
            dut.u_refs.u_sram_y.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]][bit_index] =
                ~dut.u_refs.u_sram_y.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]][bit_index];
        else
            dut.u_refs.u_sram_x.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]][bit_index] =
                ~dut.u_refs.u_sram_x.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[7:0]][bit_index];
    endtask

    task automatic load_references();
        for (int address = 0; address < 512; address++)
            write_register(10'(address), reference_copy[address]);
    endtask

    // Software's scrub: every word is read back and compared with its own
    // copy, and a word that differs is loaded again. The two memories are
    // read word by word side by side, so the words in use come first.
    task automatic scrub_references(output int found, output int repaired_symbol);
        logic [31:0] value;
        logic [31:0] golden_value;
        int          address;

        found = 0;
        repaired_symbol = -1;
        for (int step = 0; step < 512; step++) begin
            address = 256 * (step % 2) + step / 2;
            access(1'b0, 10'(address), '0, value, golden_value);
            if (golden_value !== reference_copy[address])
                fail($sformatf("reference scrub: golden word %h reads %h, loaded %h",
                               address, golden_value, reference_copy[address]));
            if (value !== reference_copy[address]) begin
                $display("UPSET reference scrub: word %h reads %h, loaded %h, written again",
                         address, value, reference_copy[address]);
                write_register(10'(address), reference_copy[address]);
                found++;
                repaired_symbol = symbols;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    credit_upset traffic_kinds[3]     = '{QUEUED_FULL, STROBE_LOST, STROBE_ADDED};
    credit_upset paced_kinds[4]       = '{QUEUED_FULL, QUEUED_EMPTY, STROBE_LOST, STROBE_ADDED};
    logic [2:0]  controller_states[4] = '{STATE_STROBE, STATE_REGISTER_WAIT, STATE_ACK, STATE_IDLE};

    string groups[$];
    int    runs[string];
    int    missed[string];
    string notes[string];

    task automatic add_group(string group);
        if (runs.exists(group)) return;
        runs[group]   = 0;
        missed[group] = 0;
        groups.push_back(group);
    endtask

    // A run fails on a failure or port mismatch since the last one
    task automatic record(string group, int earlier);
        add_group(group);
        runs[group]++;
        if (mismatches != 0)
            fail($sformatf("%s, %s: %0d port mismatches, first %s", group, run_label, mismatches, first_mismatch));
        if (model_misses != 0)
            fail($sformatf("%s: golden block differs from the model in %0d symbols, first %s", group,
                           model_misses, first_model_miss));
        if (failures != earlier) missed[group]++;
        mismatches   = 0;
        model_misses = 0;
    endtask

    // Every slot in flight must have lost its strobe in some run of the
    // group, or the group fails
    task automatic check_slots(string group, int dropped [IN_FLIGHT]);
        string text = ", runs by slot";

        add_group(group);
        for (int slot = 0; slot < IN_FLIGHT; slot++) begin
            text = {text, slot == 0 ? " " : ", ", $sformatf("%s %0d", slot_label(slot), dropped[slot])};
            if (dropped[slot] == 0) begin
                fail($sformatf("%s: no run lost the strobe of the %s slot", group, slot_label(slot)));
                missed[group]++;
            end
        end
        notes[group] = text;
    endtask

    initial begin
        string     name;
        string     summary;
        int        earlier;
        int        failed_runs;
        int        all_runs;
        int        seed;
        recovery_t result;
        int        found;
        int        repaired;
        int        upset_symbol;
        int        address;
        int        bit_index;
        int        worst_settled;
        int        worst_exact;
        string     group;
        int        slots;
        int        dropped [IN_FLIGHT];
        int        wait_number;

        if ($value$plusargs("seed=%d", seed)) random_state ^= seed;
        load_stream();

        #100.0;
        @(negedge ring_clk) ring_rst_n = 1'b1;
        #13.0;

        // References and geometry
        restart();
        fe_valid = 1'b0;
        load_references();
        read_geometry();

        // Control without upsets
        restart_traffic();
        earlier = failures;
        for (int phase = 0; phase < SLOT; phase++) begin
            name = $sformatf("control, stall at phase %0d", phase);
            run_label = name;
            at_phase(name, phase);
            stall(name);
        end
        fe_valid = 1'b0;
        repeat (200) @(negedge core_clk);
        if (symbols != samples / 2)
            fail($sformatf("control: %0d pairs taken, %0d symbols left", samples / 2, symbols));
        record("control", earlier);

        // Credit upsets in mid-traffic, then the same followed by a decoder
        // stall. Each slot in flight loses its strobe in turn, and a phase
        // with fewer slots in flight skips the middle ones, or the newest
        // if it holds one slot.
        for (int then_stall = 0; then_stall < 2; then_stall++) begin
            foreach (traffic_kinds[k]) begin
                group = then_stall ? {label(traffic_kinds[k]), " then stall"} : label(traffic_kinds[k]);
                slots = (traffic_kinds[k] == STROBE_LOST) ? IN_FLIGHT : 1;
                foreach (dropped[s]) dropped[s] = 0;
                for (int phase = 0; phase < SLOT; phase++) begin
                    for (int slot = 0; slot < slots; slot++) begin
                        name = $sformatf("%s, phase %0d", group, phase);
                        if (slots > 1) name = $sformatf("%s, %s slot, phase %0d", group, slot_label(slot), phase);
                        run_label = name;
                        restart_traffic();
                        earlier = failures;
                        at_phase(name, phase);
                        if (slots > 1 && lost_tick(slot) == 0) continue;
                        dropped[slot]++;
                        inject(name, traffic_kinds[k], slot);
                        if (then_stall) stall(name);
                        else check_recovery(name);
                        record(group, earlier);
                    end
                end
                if (slots > 1) check_slots(group, dropped);
            end
        end

        // Queue count cleared during a stall. The fourth slot after the
        // timing transfer fills the buffer and starts 4 * SLOT - WRITE - 2 -
        // phase cycles into the stall, so an upset 3 * SLOT cycles in finds
        // it at strobe WRITE + 2 - SLOT + phase. The phases thus reach every
        // strobe from WRITE + 2 - SLOT to WRITE, and the last finds the
        // queue full.
        for (int phase = 0; phase < SLOT; phase++) begin
            name = $sformatf("queued_q 0 in a stall, phase %0d", phase);
            run_label = name;
            restart_traffic();
            earlier = failures;
            at_phase(name, phase);
            stall(name, 3 * SLOT, QUEUED_EMPTY);
            record("queued_q 0 in a stall", earlier);
        end

        // Paced traffic without an upset
        earlier   = failures;
        run_label = "paced control";
        paced_control();
        record("paced control", earlier);

        // Credit upsets in paced traffic, each after another wait for a
        // credit, and every slot in flight losing its strobe
        wait_number = 5;
        foreach (paced_kinds[k]) begin
            group = {label(paced_kinds[k]), " in paced traffic"};
            slots = (paced_kinds[k] == STROBE_LOST) ? IN_FLIGHT : 1;
            foreach (dropped[s]) dropped[s] = 0;
            for (int slot = 0; slot < slots; slot++) begin
                for (int point = 0; point < PACED_POINTS; point++) begin
                    earlier = failures;
                    paced_upset(paced_kinds[k], slot, wait_number, name);
                    dropped[slot]++;
                    record(group, earlier);
                    wait_number += 7;
                end
            end
            if (slots > 1) check_slots(group, dropped);
        end

        // Protected state, one copy at a time
        list_registers();
        restart();
        repeat (1000) @(negedge core_clk);
        mismatches     = 0;
        lockstep       = 1'b1;
        decoder_stalls = 1'b1;
        foreach (state_names[r]) begin
            for (int copy = 0; copy < 3; copy++) begin
                for (int moment = AT_RANDOM; moment <= IN_RESET; moment++) begin
                    earlier = failures;
                    flip_state(state_names[r], state_widths[r], copy, moment_t'(moment));
                    record("state registers", earlier);
                    resync(earlier);
                end
            end
        end

        // Controller state and write flag around a read
        foreach (controller_states[k]) begin
            for (int copy = 0; copy < 3; copy++) begin
                for (int target = 0; target < 5; target++) begin
                    if (target == 4 && controller_states[k] != STATE_IDLE) continue;
                    earlier = failures;
                    flip_controller(copy, target, controller_states[k], name);
                    record("controller around a read", earlier);
                    resync(earlier);
                end
            end
        end

        // Settings, two copies one after the other
        foreach (setting_names[r]) begin
            for (int first = 0; first < 3; first++) begin
                for (int second = 0; second < 3; second++) begin
                    if (second == first) continue;
                    earlier = failures;
                    flip_setting(setting_names[r], setting_widths[r], setting_addresses[r], first, second);
                    record("settings across a scrub", earlier);
                    resync(earlier);
                end
            end
        end

        decoder_stalls = 1'b0;
        dec_ready      = 1'b1;

        // Frequency, one copy of each bit in mid-frame
        for (int branch = 0; branch < 2; branch++) begin
            for (int b = 23; b >= 0; b--) begin
                earlier = failures;
                flip_frequency_copy(branch, b, (b + branch) % 3);
                record("frequency, one copy", earlier);
            end
        end

        // Frequency, all three copies of each bit. The outcome is measured
        // and printed, and only port timing and the golden block's match
        // with the model can fail these runs.
        for (int adapt = 1; adapt >= 0; adapt--) begin
            for (int branch = 0; branch < 2; branch++) begin
                for (int b = 23; b >= 0; b--) begin
                    earlier = failures;
                    flip_frequency_bit(branch, b, adapt);
                    record("frequency, three copies", earlier);
                end
            end
        end
        for (int adapt = 1; adapt >= 0; adapt--) begin
            for (int branch = 0; branch < 2; branch++) summarize_frequency(adapt, branch);
        end

        // History write count, every bit in the header and in the pilot
        // block
        worst_settled = 0;
        worst_exact   = 0;
        for (int b = 0; b < 9; b++) begin
            for (int segment = SEGMENT_HEADER; segment <= SEGMENT_PILOT; segment += 2) begin
                earlier = failures;
                flip_write_word(b, 2'(segment), result);
                worst_settled = latest(worst_settled, result.settled);
                worst_exact   = latest(worst_exact, result.exact);
                record("history write count", earlier);
            end
        end
        $display("UPSET history write count: settled %s, exact %s, bound %0d symbols",
                 settle_text(worst_settled), settle_text(worst_exact), settle_bound);

        // Reference word upsets, found and loaded again by the scrub. The
        // first upset of each memory comes just after the pilot block, so
        // that the scrub mends it before the next header reads it, and the
        // output must not change. The second comes in the first data slot,
        // a frame passes with wrong reads, and the output must have settled
        // a frame after the word is loaded again.
        for (int memory = 0; memory < 2; memory++) begin
            for (int used = 0; used < 2; used++) begin
                earlier       = failures;
                data_lockstep = 1'b0;
                restart();
                model_check   = 1'b1;
                data_lockstep = !used;
                address       = 256 * memory + random_below(8);
                bit_index     = random_below(32);
                run_label     = $sformatf("reference word %h bit %0d, %s", address, bit_index,
                                          used ? "read for a frame" : "mended before use");
                if (used) mid_frame(1, 20);
                else mid_frame(2, 1);
                upset_symbol = symbols;
                flip_reference(address, bit_index);
                if (used) repeat (frame_length * SLOT) @(negedge core_clk);
                fork
                    if (used) watch(upset_symbol, recovery_bound, result);
                    scrub_references(found, repaired);
                join
                if (found != 1) fail($sformatf("reference scrub found %0d words", found));
                if (stored_word(address) !== reference_copy[address]) fail("reference word not mended");
                if (used) begin
                    $display("UPSET reference word %h bit %0d, read for a frame: loaded again at %0d, %s",
                             address, bit_index, repaired - upset_symbol, describe(result));
                    if (result.settled < 0 || result.settled > repaired - upset_symbol + frame_length)
                        fail($sformatf("reference word %h: settled at %0d, loaded again at %0d", address,
                                       result.settled, repaired - upset_symbol));
                end else begin
                    $display("UPSET reference word %h bit %0d, mended before use: loaded again at %0d",
                             address, bit_index, repaired - upset_symbol);
                end
                model_check = 1'b0;
                record("reference word", earlier);
            end
        end

        // Slot strobes, each tick that the block reads lost and added
        lockstep      = 1'b0;
        worst_settled = 0;
        for (int tick = 0; tick <= LAST_TICK; tick++) begin
            for (int added = 0; added < 2; added++) begin
                earlier = failures;
                flip_strobe(tick, added, result);
                worst_settled = latest(worst_settled, result.settled);
                record("slot strobe", earlier);
            end
        end
        $display("UPSET slot strobes: ticks 0 to %0d, settled %s, bound %0d symbols", LAST_TICK,
                 settle_text(worst_settled), settle_bound);

        // Summary
        if (unknown != 0) fail($sformatf("dec_valid unknown in %0d cycles", unknown));
        foreach (groups[g])
            $display("UPSET group %s: %0d runs, %0d failed%s", groups[g], runs[groups[g]], missed[groups[g]],
                     notes.exists(groups[g]) ? notes[groups[g]] : "");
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
