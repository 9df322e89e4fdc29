// ============================================================================
// xpic_deskew.sv   Sample delay line of one polarization
// ============================================================================

module xpic_deskew #(
    parameter logic [9:0] REG_ADDR = 10'h210
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        scrub,
    input  logic [2:0]  write_copy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] slot_tick,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        reg_write,
    input  logic        reg_read,
    output logic [31:0] reg_rdata,
    input  logic [47:0] pair,
    output logic [47:0] deskewed,
    output logic        upset
);

    // ------------------------------------------------------------------------
    // Skew register
    // ------------------------------------------------------------------------

    logic [9:0] skew_q;
    logic       skew_upset;
    logic       register_clk;
    logic       register_enable;

    // The read data clears in the cycle after a read, so the gate also
    // opens while it is not zero
    assign register_enable = core_reset | scrub | reg_write | reg_read | (reg_rdata != 32'd0);

    xpic_clock_gate u_gate_register (
        .clk         (clk),
        .enable      (register_enable),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    xpic_triple #(
        .WIDTH  (10)
    ) u_skew (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   ({3{reg_write && reg_addr == REG_ADDR}} & write_copy),
        .d      (reg_wdata[9:0]),
        .q      (skew_q),
        .upset  (skew_upset)
    );

    always_ff @(posedge clk) begin
        upset <= ~core_reset & skew_upset;
    end

    always_ff @(posedge register_clk) begin
        if (reg_read && reg_addr == REG_ADDR) begin
            reg_rdata <= {22'd0, skew_q};
        end else begin
            reg_rdata <= 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Word counter and fill counter
    // ------------------------------------------------------------------------

    logic [8:0]  word_q;
    logic [10:0] fill_q;
    logic        slot_clk;

    // Counters, slot state and addresses load only at T and T+1
    xpic_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (core_reset | slot_tick[0] | slot_tick[1]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (core_reset) begin
            word_q <= 9'd0;
            fill_q <= 11'd0;
        end else if (slot_tick[0]) begin
            word_q <= word_q + 9'd1;
            if (!fill_q[10]) begin
                fill_q <= fill_q + 11'd2;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot state, taken at T
    // ------------------------------------------------------------------------

    logic [8:0]  later_index;
    logic        later_bypass;
    logic [47:0] pair_q;
    logic [8:0]  write_word_q;
    logic        bypass_q;
    logic        later_odd_q;
    logic        skew_odd_q;
    logic        upper_valid_q;
    logic        lower_valid_q;

    // Word holding the later needed sample; for an odd skew the earlier
    // sample is in the word before it, in the other macro
    assign later_index  = word_q - skew_q[9:1];
    assign later_bypass = (skew_q[9:1] == 9'd0);

    always_ff @(posedge slot_clk) begin
        if (slot_tick[0]) begin
            pair_q        <= pair;
            write_word_q  <= word_q;
            bypass_q      <= later_bypass;
            later_odd_q   <= later_index[0];
            skew_odd_q    <= skew_q[0];
            upper_valid_q <= ({1'b0, fill_q} >= {2'b00, skew_q});
            lower_valid_q <= ({1'b0, fill_q} + 12'd1 >= {2'b00, skew_q});
        end
    end

    // ------------------------------------------------------------------------
    // SRAM pin registers
    // ------------------------------------------------------------------------

    logic        even_men_q;
    logic        even_wen_q;
    logic        even_ren_q;
    logic [7:0]  even_addr_q;
    logic        odd_men_q;
    logic        odd_wen_q;
    logic        odd_ren_q;
    logic [7:0]  odd_addr_q;
    logic        even_read;
    logic        odd_read;

    // Read in T+1: the later word unless it is the pair itself, and the
    // earlier word when the skew is odd
    assign even_read    = later_index[0] ? skew_q[0] : ~later_bypass;
    assign odd_read     = later_index[0] ? ~later_bypass : skew_q[0];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            even_men_q <= 1'b0;
            even_wen_q <= 1'b0;
            even_ren_q <= 1'b0;
            odd_men_q  <= 1'b0;
            odd_wen_q  <= 1'b0;
            odd_ren_q  <= 1'b0;
        end else if (slot_tick[0]) begin
            even_men_q <= even_read;
            even_wen_q <= 1'b0;
            even_ren_q <= even_read;
            odd_men_q  <= odd_read;
            odd_wen_q  <= 1'b0;
            odd_ren_q  <= odd_read;
        end else if (slot_tick[1]) begin
            even_men_q <= ~write_word_q[0];
            even_wen_q <= ~write_word_q[0];
            even_ren_q <= 1'b0;
            odd_men_q  <= write_word_q[0];
            odd_wen_q  <= write_word_q[0];
            odd_ren_q  <= 1'b0;
        end else begin
            even_men_q <= 1'b0;
            even_wen_q <= 1'b0;
            even_ren_q <= 1'b0;
            odd_men_q  <= 1'b0;
            odd_wen_q  <= 1'b0;
            odd_ren_q  <= 1'b0;
        end
    end

    always_ff @(posedge slot_clk) begin
        if (slot_tick[0]) begin
            even_addr_q <= later_index[8:1];
            odd_addr_q  <= later_index[0] ? later_index[8:1] : later_index[8:1] - 8'd1;
        end else if (slot_tick[1]) begin
            even_addr_q <= write_word_q[8:1];
            odd_addr_q  <= write_word_q[8:1];
        end
    end

    // ------------------------------------------------------------------------
    // Macros and read registers
    // ------------------------------------------------------------------------

    logic [47:0] even_dout;
    logic [47:0] odd_dout;
    logic [47:0] even_read_q;
    logic [47:0] odd_read_q;

    // The pair register drives the data pins itself, since it holds from T+1
    // to T+S and the write is sampled at the end of T+2
    xpic_sram_256x48 u_sram_even (
        .clk  (clk),
        .men  (even_men_q),
        .wen  (even_wen_q),
        .ren  (even_ren_q),
        .addr (even_addr_q),
        .din  (pair_q),
        .dout (even_dout)
    );

    xpic_sram_256x48 u_sram_odd (
        .clk  (clk),
        .men  (odd_men_q),
        .wen  (odd_wen_q),
        .ren  (odd_ren_q),
        .addr (odd_addr_q),
        .din  (pair_q),
        .dout (odd_dout)
    );

    // A macro's output changes only after an edge that samples MEN and REN
    // high, so each read register loads in the cycle after such an edge
    logic even_read_done_q;
    logic odd_read_done_q;
    logic even_read_clk;
    logic odd_read_clk;

    always_ff @(posedge clk) begin
        even_read_done_q <= even_men_q & even_ren_q;
        odd_read_done_q  <= odd_men_q & odd_ren_q;
    end

    xpic_clock_gate u_gate_even_read (
        .clk         (clk),
        .enable      (even_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (even_read_clk)
    );

    xpic_clock_gate u_gate_odd_read (
        .clk         (clk),
        .enable      (odd_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (odd_read_clk)
    );

    always_ff @(posedge even_read_clk) begin
        even_read_q <= even_dout;
    end

    always_ff @(posedge odd_read_clk) begin
        odd_read_q <= odd_dout;
    end

    // ------------------------------------------------------------------------
    // Deskewed pair in T+3
    // ------------------------------------------------------------------------

    logic [47:0] later_word;
    logic [23:0] earlier_word;
    logic [23:0] upper_sample;
    logic [23:0] lower_sample;

    assign later_word   = bypass_q ? pair_q : (later_odd_q ? odd_read_q : even_read_q);
    assign earlier_word = later_odd_q ? even_read_q[23:0] : odd_read_q[23:0];
    assign upper_sample = skew_odd_q ? earlier_word : later_word[47:24];
    assign lower_sample = skew_odd_q ? later_word[47:24] : later_word[23:0];

    assign deskewed = {upper_valid_q ? upper_sample : 24'd0,
                       lower_valid_q ? lower_sample : 24'd0};

endmodule
