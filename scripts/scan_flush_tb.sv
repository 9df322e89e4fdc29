// ============================================================================
// scan_flush_tb.sv   Flush pattern through all nine scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int    CHAINS = 9;
    localparam real   HALF_PERIOD = 20.0;
    localparam int    WINDOW = 64;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [8:0]  scan_in = '0;

    logic        fe_ready;
    logic        dec_valid;
    logic [19:0] dec_data_x;
    logic [19:0] dec_data_y;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [8:0]  scan_out;

    xpic dut (
        .core_clk, .core_rst_n, .fe_valid(1'b0), .fe_ready,
        .fe_data_x(24'd0), .fe_data_y(24'd0),
        .dec_valid, .dec_ready(1'b0), .dec_data_x, .dec_data_y,
        .ring_clk, .ring_rst_n, .ring_in_valid(1'b0), .ring_in_data(16'd0),
        .ring_out_valid, .ring_out_data,
        .scan_en, .test_mode, .scan_in, .scan_out
    );

    // Both clocks at 25 MHz, on the same edges
    always #HALF_PERIOD core_clk = ~core_clk;
    always #HALF_PERIOD ring_clk = ~ring_clk;

    int length [CHAINS];
    int longest = 0;

    // Chain lengths from the flow's chain file
    initial begin
        string path;
        string line;
        string clock_name;
        int file;
        int index;
        int count;
        int found;
        found = 0;
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot read %s", path);
        while ($fgets(line, file)) begin
            if ($sscanf(line, "chain %d %s %d", index, clock_name, count) == 3) begin
                if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d in %s", index, path);
                length[index] = count;
                if (count > longest) longest = count;
                found++;
            end
        end
        $fclose(file);
        if (found != CHAINS) $fatal(1, "%s holds %0d chains, %0d expected", path, found, CHAINS);
    end

    // Flush pattern: 0011 repeated, with every fifth bit inverted by a
    // phase of its own for each chain. The inversions keep a shift by a
    // multiple of four from passing.
    function automatic logic pattern(int chain, int cycle);
        logic bit_value = (cycle % 4) >= 2;
        return bit_value ^ ((cycle + chain) % 5 == 0);
    endfunction

    int errors = 0;
    int early = 0;

    // Inputs change and outputs are read at the falling edge. After the
    // rising edge of cycle j, a chain of n flops shows the bit shifted in
    // at cycle j - n + 1.
    initial begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
        for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int shifted = cycle - length[chain] + 1;
                if (shifted >= 0 && shifted < WINDOW) begin
                    if (scan_out[chain] !== pattern(chain, shifted)) begin
                        errors++;
                        if (errors <= 20)
                            $error("chain %0d, bit %0d after %0d shifts: scan_out %b, %b expected",
                                   chain, shifted, cycle + 1, scan_out[chain], pattern(chain, shifted));
                    end
                end else if (shifted == -1 && scan_out[chain] !== 1'bx) begin
                    early++;
                    $error("chain %0d shows %b after %0d shifts, one less than its %0d flops",
                           chain, scan_out[chain], cycle + 1, length[chain]);
                end
                scan_in[chain] = pattern(chain, cycle + 1);
            end
        end
        if (errors == 0 && early == 0) begin
            string lengths = "";
            foreach (length[chain]) lengths = {lengths, $sformatf(" %0d", length[chain])};
            $display("SCAN FLUSH PASS: %0d bits out of each chain after its length (%s )", WINDOW, lengths);
        end else $display("SCAN FLUSH FAIL: %0d wrong bits, %0d chains short", errors, early);
        $finish;
    end

endmodule
