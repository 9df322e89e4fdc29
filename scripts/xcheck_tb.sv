// ============================================================================
// xcheck_tb.sv   Control outputs known after both resets
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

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

    xpic dut (.*);

    // The ring clock starts off the core clock's edges, as in the system.
    always #3.571 core_clk = ~core_clk;
    initial begin
        #3.317;
        forever #10.0 ring_clk = ~ring_clk;
    end

    int unknown = 0;

    task automatic check(string phase);
        if ($isunknown({fe_ready, dec_valid, ring_out_valid, scan_out})) begin
            unknown++;
            $error("%s at %0t: fe_ready %b dec_valid %b ring_out_valid %b scan_out %b",
                   phase, $time, fe_ready, dec_valid, ring_out_valid, scan_out);
        end
    endtask

    // Both resets are held for four ring cycles and released apart. The
    // outputs are read at every falling core_clk edge from then on.
    initial begin
        #100.0;
        @(negedge ring_clk) ring_rst_n = 1'b1;
        #13.0 core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
        repeat (400) begin
            @(negedge core_clk);
            check("after reset");
        end

        // A second core reset alone, with the ring running
        core_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
        repeat (200) begin
            @(negedge core_clk);
            check("after core reset");
        end

        if (unknown == 0) $display("XCHECK PASS");
        else $display("XCHECK FAIL: %0d samples with an unknown control output", unknown);
        $finish;
    end

endmodule
