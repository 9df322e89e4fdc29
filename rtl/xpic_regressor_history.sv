// ============================================================================
// xpic_regressor_history.sv   Symbol history and regressor staging
// ============================================================================

module xpic_regressor_history #(
    parameter int LANES = 3
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic [31:0]  slot_tick,
    input  logic [47:0]  deskewed_x,
    input  logic [47:0]  deskewed_y,
    output logic [287:0] window
);

    localparam int G = 12 / LANES;

    // ------------------------------------------------------------------------
    // Word count and fill
    // ------------------------------------------------------------------------

    // Only the write count is a register. The reads at T+8 and T+9, the hold
    // at T+10 and the staging at T+G+11 take it less the slots between that
    // step and the write at T+3, so an upset moves reads and writes alike.
    logic [8:0] write_word_q;
    logic [8:0] read_word;
    logic       hold_odd;
    logic       stage_odd;
    logic [1:0] fill_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_word_q <= 9'd0;
            fill_q       <= 2'd0;
        end else begin
            if (slot_tick[3]) begin
                write_word_q <= write_word_q + 9'd1;
            end
            if (slot_tick[G+11] && fill_q != 2'd2) begin
                fill_q <= fill_q + 2'd1;
            end
        end
    end

    // Slots start at least six cycles apart, so ticks 4 to 8 hold one slot
    // at most
    assign read_word = write_word_q - {8'd0, |slot_tick[8:4]};
    assign hold_odd  = read_word[0] ^ (^slot_tick[10:9]);
    assign stage_odd = read_word[0] ^ (^slot_tick[G+11:9]);

    // ------------------------------------------------------------------------
    // SRAM pin registers
    // ------------------------------------------------------------------------

    // Write of word n in T+4, reads of words n-1 and n-2 in T+8 and of
    // word n in T+9
    logic       even_men_d;
    logic       even_wen_d;
    logic       even_ren_d;
    logic [7:0] even_addr_d;
    logic       odd_men_d;
    logic       odd_wen_d;
    logic       odd_ren_d;
    logic [7:0] odd_addr_d;
    logic [7:0] read_previous;

    assign read_previous = read_word[8:1] - 8'd1;

    always_comb begin
        even_men_d  = 1'b0;
        even_wen_d  = 1'b0;
        even_ren_d  = 1'b0;
        even_addr_d = read_word[8:1];
        odd_men_d   = 1'b0;
        odd_wen_d   = 1'b0;
        odd_ren_d   = 1'b0;
        odd_addr_d  = read_word[8:1];

        if (slot_tick[3]) begin
            even_men_d  = ~write_word_q[0];
            even_wen_d  = ~write_word_q[0];
            even_addr_d = write_word_q[8:1];
            odd_men_d   = write_word_q[0];
            odd_wen_d   = write_word_q[0];
            odd_addr_d  = write_word_q[8:1];
        end

        if (slot_tick[7]) begin
            even_men_d  = 1'b1;
            even_ren_d  = 1'b1;
            even_addr_d = read_word[0] ? read_word[8:1] : read_previous;
            odd_men_d   = 1'b1;
            odd_ren_d   = 1'b1;
            odd_addr_d  = read_previous;
        end

        if (slot_tick[8]) begin
            even_men_d  = ~read_word[0];
            even_ren_d  = ~read_word[0];
            even_addr_d = read_word[8:1];
            odd_men_d   = read_word[0];
            odd_ren_d   = read_word[0];
            odd_addr_d  = read_word[8:1];
        end
    end

    logic        x_even_men_q;
    logic        x_even_wen_q;
    logic        x_even_ren_q;
    logic [7:0]  x_even_addr_q;
    logic        x_odd_men_q;
    logic        x_odd_wen_q;
    logic        x_odd_ren_q;
    logic [7:0]  x_odd_addr_q;
    logic        y_even_men_q;
    logic        y_even_wen_q;
    logic        y_even_ren_q;
    logic [7:0]  y_even_addr_q;
    logic        y_odd_men_q;
    logic        y_odd_wen_q;
    logic        y_odd_ren_q;
    logic [7:0]  y_odd_addr_q;
    logic [47:0] x_write_data_q;
    logic [47:0] y_write_data_q;
    logic        pins_load;

    assign pins_load = slot_tick[3] | slot_tick[7] | slot_tick[8];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            x_even_men_q <= 1'b0;
            x_even_wen_q <= 1'b0;
            x_even_ren_q <= 1'b0;
            x_odd_men_q  <= 1'b0;
            x_odd_wen_q  <= 1'b0;
            x_odd_ren_q  <= 1'b0;
            y_even_men_q <= 1'b0;
            y_even_wen_q <= 1'b0;
            y_even_ren_q <= 1'b0;
            y_odd_men_q  <= 1'b0;
            y_odd_wen_q  <= 1'b0;
            y_odd_ren_q  <= 1'b0;
        end else begin
            x_even_men_q <= even_men_d;
            x_even_wen_q <= even_wen_d;
            x_even_ren_q <= even_ren_d;
            x_odd_men_q  <= odd_men_d;
            x_odd_wen_q  <= odd_wen_d;
            x_odd_ren_q  <= odd_ren_d;
            y_even_men_q <= even_men_d;
            y_even_wen_q <= even_wen_d;
            y_even_ren_q <= even_ren_d;
            y_odd_men_q  <= odd_men_d;
            y_odd_wen_q  <= odd_wen_d;
            y_odd_ren_q  <= odd_ren_d;
        end
    end

    // Addresses and write data, one gate beside each polarization's macros.
    // A gate's clock pin leads its registers', so each enable is a copy of
    // the strobes, registered beside its gate from the strobes a cycle
    // earlier as the scheduler shifts them.
    logic x_pins_clk;
    logic y_pins_clk;
    logic x_pins_enable_q;
    logic y_pins_enable_q;

    always_ff @(posedge clk) begin
        x_pins_enable_q <= ~core_reset & (slot_tick[2] | slot_tick[6] | slot_tick[7]);
        y_pins_enable_q <= ~core_reset & (slot_tick[2] | slot_tick[6] | slot_tick[7]);
    end

    xpic_clock_gate u_gate_x_pins (
        .clk         (clk),
        .enable      (x_pins_enable_q),
        .test_enable (scan_en),
        .gated_clk   (x_pins_clk)
    );

    xpic_clock_gate u_gate_y_pins (
        .clk         (clk),
        .enable      (y_pins_enable_q),
        .test_enable (scan_en),
        .gated_clk   (y_pins_clk)
    );

    always_ff @(posedge x_pins_clk) begin
        if (pins_load) begin
            x_even_addr_q <= even_addr_d;
            x_odd_addr_q  <= odd_addr_d;
        end
        if (slot_tick[3]) begin
            x_write_data_q <= deskewed_x;
        end
    end

    always_ff @(posedge y_pins_clk) begin
        if (pins_load) begin
            y_even_addr_q <= even_addr_d;
            y_odd_addr_q  <= odd_addr_d;
        end
        if (slot_tick[3]) begin
            y_write_data_q <= deskewed_y;
        end
    end

    // ------------------------------------------------------------------------
    // Macros and read registers
    // ------------------------------------------------------------------------

    logic [47:0] x_even_dout;
    logic [47:0] x_odd_dout;
    logic [47:0] y_even_dout;
    logic [47:0] y_odd_dout;
    logic [47:0] x_even_read_q;
    logic [47:0] x_odd_read_q;
    logic [47:0] y_even_read_q;
    logic [47:0] y_odd_read_q;

    xpic_sram_256x48 u_sram_x_even (
        .clk  (clk),
        .men  (x_even_men_q),
        .wen  (x_even_wen_q),
        .ren  (x_even_ren_q),
        .addr (x_even_addr_q),
        .din  (x_write_data_q),
        .dout (x_even_dout)
    );

    xpic_sram_256x48 u_sram_x_odd (
        .clk  (clk),
        .men  (x_odd_men_q),
        .wen  (x_odd_wen_q),
        .ren  (x_odd_ren_q),
        .addr (x_odd_addr_q),
        .din  (x_write_data_q),
        .dout (x_odd_dout)
    );

    xpic_sram_256x48 u_sram_y_even (
        .clk  (clk),
        .men  (y_even_men_q),
        .wen  (y_even_wen_q),
        .ren  (y_even_ren_q),
        .addr (y_even_addr_q),
        .din  (y_write_data_q),
        .dout (y_even_dout)
    );

    xpic_sram_256x48 u_sram_y_odd (
        .clk  (clk),
        .men  (y_odd_men_q),
        .wen  (y_odd_wen_q),
        .ren  (y_odd_ren_q),
        .addr (y_odd_addr_q),
        .din  (y_write_data_q),
        .dout (y_odd_dout)
    );

    // A macro's output changes only after an edge that samples MEN and REN
    // high, so each read register loads in the cycle after such an edge and
    // holds the same word as an ungated one would
    logic x_even_read_done_q;
    logic x_odd_read_done_q;
    logic y_even_read_done_q;
    logic y_odd_read_done_q;

    always_ff @(posedge clk) begin
        x_even_read_done_q <= x_even_men_q & x_even_ren_q;
        x_odd_read_done_q  <= x_odd_men_q & x_odd_ren_q;
        y_even_read_done_q <= y_even_men_q & y_even_ren_q;
        y_odd_read_done_q  <= y_odd_men_q & y_odd_ren_q;
    end

    logic x_even_read_clk;
    logic x_odd_read_clk;
    logic y_even_read_clk;
    logic y_odd_read_clk;

    xpic_clock_gate u_gate_x_even_read (
        .clk         (clk),
        .enable      (x_even_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (x_even_read_clk)
    );

    xpic_clock_gate u_gate_x_odd_read (
        .clk         (clk),
        .enable      (x_odd_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (x_odd_read_clk)
    );

    xpic_clock_gate u_gate_y_even_read (
        .clk         (clk),
        .enable      (y_even_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (y_even_read_clk)
    );

    xpic_clock_gate u_gate_y_odd_read (
        .clk         (clk),
        .enable      (y_odd_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (y_odd_read_clk)
    );

    always_ff @(posedge x_even_read_clk) begin
        x_even_read_q <= x_even_dout;
    end

    always_ff @(posedge x_odd_read_clk) begin
        x_odd_read_q <= x_odd_dout;
    end

    always_ff @(posedge y_even_read_clk) begin
        y_even_read_q <= y_even_dout;
    end

    always_ff @(posedge y_odd_read_clk) begin
        y_odd_read_q <= y_odd_dout;
    end

    // ------------------------------------------------------------------------
    // Hold of word n-2 at T+10
    // ------------------------------------------------------------------------

    // Word n is read from the same macro as word n-2 in T+9, so word n-2
    // leaves its read register at the end of T+10
    logic [47:0] x_hold_q;
    logic [47:0] y_hold_q;
    logic        x_hold_clk;
    logic        y_hold_clk;
    logic        x_hold_enable_q;
    logic        y_hold_enable_q;

    always_ff @(posedge clk) begin
        x_hold_enable_q <= ~core_reset & slot_tick[9];
        y_hold_enable_q <= ~core_reset & slot_tick[9];
    end

    xpic_clock_gate u_gate_x_hold (
        .clk         (clk),
        .enable      (x_hold_enable_q),
        .test_enable (scan_en),
        .gated_clk   (x_hold_clk)
    );

    xpic_clock_gate u_gate_y_hold (
        .clk         (clk),
        .enable      (y_hold_enable_q),
        .test_enable (scan_en),
        .gated_clk   (y_hold_clk)
    );

    always_ff @(posedge x_hold_clk) begin
        if (slot_tick[10]) begin
            x_hold_q <= hold_odd ? x_odd_read_q : x_even_read_q;
        end
    end

    always_ff @(posedge y_hold_clk) begin
        if (slot_tick[10]) begin
            y_hold_q <= hold_odd ? y_odd_read_q : y_even_read_q;
        end
    end

    // ------------------------------------------------------------------------
    // Staging at T+G+11
    // ------------------------------------------------------------------------

    logic        stage_clk;
    logic        stage_enable_q;
    logic [47:0] x_word_0;
    logic [47:0] x_word_1;
    logic [47:0] x_word_2;
    logic [47:0] y_word_0;
    logic [47:0] y_word_1;
    logic [47:0] y_word_2;

    always_ff @(posedge clk) begin
        stage_enable_q <= ~core_reset & slot_tick[G+10];
    end

    xpic_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable_q),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    assign x_word_0 = stage_odd ? x_odd_read_q : x_even_read_q;
    assign x_word_1 = (fill_q == 2'd0) ? 48'd0 : (stage_odd ? x_even_read_q : x_odd_read_q);
    assign x_word_2 = (fill_q != 2'd2) ? 48'd0 : x_hold_q;
    assign y_word_0 = stage_odd ? y_odd_read_q : y_even_read_q;
    assign y_word_1 = (fill_q == 2'd0) ? 48'd0 : (stage_odd ? y_even_read_q : y_odd_read_q);
    assign y_word_2 = (fill_q != 2'd2) ? 48'd0 : y_hold_q;

    // Taps 0 to 5 are the later and earlier samples of words n, n-1, n-2
    always_ff @(posedge stage_clk) begin
        window <= {y_word_2, y_word_1, y_word_0, x_word_2, x_word_1, x_word_0};
    end

endmodule
