// ============================================================================
// xpic_carrier.sv   Carrier recovery for one branch
// ============================================================================

module xpic_carrier #(
    // LANES only sets OFFSET where the unit is instantiated
    /* verilator lint_off UNUSEDPARAM */
    parameter int         LANES    = 3,
    /* verilator lint_on UNUSEDPARAM */
    parameter int         OFFSET   = 4,
    parameter logic [9:0] REG_ADDR = 10'h220
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         scrub,
    input  logic [2:0]   write_copy,
    input  logic [31:0]  slot_tick,
    input  logic [55:0]  branch_sum,
    input  logic         sym_known,
    input  logic         sym_search,
    input  logic         sym_acquire,
    input  logic [1:0]   sym_code,
    input  logic         control_decision,
    input  logic         control_carrier,
    input  logic         frame_loss_strobe,
    input  logic [9:0]   reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         reg_write,
    input  logic         reg_read,
    output logic [31:0]  reg_rdata,
    output logic [31:0]  z,
    output logic [23:0]  error,
    output logic [23:0]  phasor,
    output logic [19:0]  soft_symbol,
    output logic         upset
);

    localparam int DEROTATE = OFFSET + 7;
    localparam int ROTATED  = OFFSET + 8;
    localparam int DETECT   = OFFSET + 9;
    localparam int FILTER   = OFFSET + 10;
    localparam int ADVANCE  = OFFSET + 11;
    localparam int LOOKUP   = OFFSET + 12;

    // ------------------------------------------------------------------------
    // LOOP_GAIN register
    // ------------------------------------------------------------------------

    logic [2:0] kp;
    logic [3:0] ki;
    logic       kp_upset;
    logic       ki_upset;
    logic [2:0] gain_load;
    logic       gain_selected;
    logic       register_clk;
    logic       register_enable;

    assign gain_selected = reg_addr == REG_ADDR;
    assign gain_load     = {3{reg_write & gain_selected}} & write_copy;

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
        .WIDTH  (3),
        .RESET  (3'd4)
    ) u_kp (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   (gain_load),
        .d      (reg_wdata[2:0]),
        .q      (kp),
        .upset  (kp_upset)
    );

    xpic_triple #(
        .WIDTH  (4),
        .RESET  (4'd10)
    ) u_ki (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   (gain_load),
        .d      (reg_wdata[7:4]),
        .q      (ki),
        .upset  (ki_upset)
    );


    always_ff @(posedge register_clk) begin
        if (core_reset) begin
            reg_rdata <= '0;
        end else if (reg_read && gain_selected) begin
            reg_rdata <= {24'd0, ki, 1'b0, kp};
        end else begin
            reg_rdata <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Derotation, stage 1
    // ------------------------------------------------------------------------

    function automatic logic signed [15:0] to_input(input logic signed [27:0] value);
        logic signed [20:0] rounded;
        rounded = 21'((29'(value) + 29'sd128) >>> 8);
        if (rounded > 21'sd32767) begin
            return 16'sh7fff;
        end
        if (rounded < -21'sd32768) begin
            return 16'sh8000;
        end
        return rounded[15:0];
    endfunction

    logic signed [15:0] u_i;
    logic signed [15:0] u_q;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    assign u_i    = to_input(branch_sum[55:28]);
    assign u_q    = to_input(branch_sum[27:0]);
    assign cosine = phasor[23:12];
    assign sine   = phasor[11:0];

    logic signed [28:0] rotated_i;
    logic signed [28:0] rotated_q;
    logic               derotate_clk;
    logic               derotate_enable_q;

    // Derotation, symbol and soft symbol registers load in three ticks.
    // The gate's clock pin leads its registers' by the depth of its subtree,
    // so its enable is a copy of the strobes, registered beside the gate
    // from the strobes a cycle earlier as the scheduler shifts them.
    always_ff @(posedge clk) begin
        derotate_enable_q <= ~core_reset & (slot_tick[DEROTATE-1] | slot_tick[ROTATED-1] | slot_tick[DETECT-1]);
    end

    xpic_clock_gate u_gate_derotate (
        .clk         (clk),
        .enable      (derotate_enable_q),
        .test_enable (scan_en),
        .gated_clk   (derotate_clk)
    );

    always_ff @(posedge derotate_clk) begin
        if (slot_tick[DEROTATE]) begin
            rotated_i <= 29'(u_i * cosine) + 29'(u_q * sine);
            rotated_q <= 29'(u_q * cosine) - 29'(u_i * sine);
        end
    end

    // ------------------------------------------------------------------------
    // Derotation, stage 2
    // ------------------------------------------------------------------------

    function automatic logic signed [15:0] to_symbol(input logic signed [28:0] value);
        logic signed [17:0] rounded;
        rounded = 18'((value + 29'sd1024) >>> 11);
        if (rounded > 18'sd32767) begin
            return 16'sh7fff;
        end
        if (rounded < -18'sd32768) begin
            return 16'sh8000;
        end
        return rounded[15:0];
    endfunction

    always_ff @(posedge derotate_clk) begin
        if (slot_tick[ROTATED]) begin
            z <= {to_symbol(rotated_i), to_symbol(rotated_q)};
        end
    end

    // ------------------------------------------------------------------------
    // Decision, phase detector, error and soft symbol
    // ------------------------------------------------------------------------

    logic signed [15:0] z_i;
    logic signed [15:0] z_q;
    logic               negative_i;
    logic               negative_q;

    assign z_i = z[31:16];
    assign z_q = z[15:0];

    // The hard decision also feeds the error of an unknown symbol, whose
    // error no row update uses.
    assign negative_i = sym_known ? sym_code[1] : z_i[15];
    assign negative_q = sym_known ? sym_code[0] : z_q[15];

    function automatic logic signed [11:0] to_error(input logic              negative,
                                                    input logic signed [15:0] value);
        logic signed [16:0] difference;
        logic signed [14:0] rounded;
        difference = (negative ? -17'sd2048 : 17'sd2048) - 17'(value);
        rounded    = 15'((difference + 17'sd2) >>> 2);
        if (rounded > 15'sd2047) begin
            return 12'sh7ff;
        end
        if (rounded < -15'sd2048) begin
            return 12'sh800;
        end
        return rounded[11:0];
    endfunction

    assign error = {to_error(negative_i, z_i), to_error(negative_q, z_q)};

    function automatic logic signed [9:0] to_soft(input logic signed [15:0] value);
        logic signed [11:0] rounded;
        rounded = 12'((17'(value) + 17'sd16) >>> 5);
        if (rounded > 12'sd511) begin
            return 10'sh1ff;
        end
        if (rounded < -12'sd512) begin
            return 10'sh200;
        end
        return rounded[9:0];
    endfunction

    always_ff @(posedge derotate_clk) begin
        if (slot_tick[DETECT]) begin
            soft_symbol <= {to_soft(z_i), to_soft(z_q)};
        end
    end

    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic signed [17:0] difference;
    logic signed [17:0] pull;
    logic               opposite;
    logic               outside;
    logic               pulled;
    logic signed [17:0] detected;
    logic               detect_enable;

    assign term_i     = negative_i ? -18'(z_q) : 18'(z_q);
    assign term_q     = negative_q ? -18'(z_i) : 18'(z_i);
    assign difference = term_i - term_q;

    // The detector has little slope far from the reference phase, and none
    // at 180 degrees. A known symbol opposite its point pulls with 16,384.
    // In the header in which the tracker locked a symbol in a neighbouring
    // quadrant pulls too, so that a loop locked half a turn out reaches the
    // reference phase within the header. Later, an impulse on a pilot would
    // turn the loop as far. A decided symbol lies in its own quadrant.
    assign opposite = (negative_i != z_i[15]) & (negative_q != z_q[15]);
    assign outside  = (negative_i != z_i[15]) | (negative_q != z_q[15]);
    assign pulled   = opposite | (sym_acquire & outside);
    assign pull     = {{3{difference[17]}}, 1'b1, 14'd0};

    // While the tracker searches, every symbol is taken by its decision, so
    // that the loop turns a carrier phase near 45 degrees towards a quadrant
    // centre, where the SOF can be found.
    assign detect_enable = control_carrier & (sym_known | control_decision | sym_search);
    assign detected      = !detect_enable ? 18'sd0
                         : pulled         ? pull
                         :                  difference;

    // ------------------------------------------------------------------------
    // Frame loss
    // ------------------------------------------------------------------------

    // A frame loss at the start of symbol m resets the loop in place of that
    // symbol's update. The tracker's strobe comes in T+1 and is staged at T+3
    // and T+9, as sym_known is, because the next slot can start before this
    // one reaches its loop update.
    logic loss_slot_q;
    logic loss_staged_q;
    logic loss_symbol_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            loss_slot_q   <= 1'b0;
            loss_staged_q <= 1'b0;
            loss_symbol_q <= 1'b0;
        end else begin
            if (slot_tick[1]) begin
                loss_slot_q <= frame_loss_strobe;
            end
            if (slot_tick[3]) begin
                loss_staged_q <= loss_slot_q;
            end
            if (slot_tick[9]) begin
                loss_symbol_q <= loss_staged_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop registers
    // ------------------------------------------------------------------------

    logic loop_clk;
    logic loop_enable;
    logic loop_ticks_q;

    // Copy of the strobes beside the gate. The scrub strobe is taken a
    // cycle late in the same register, which mends the frequency copies.
    always_ff @(posedge clk) begin
        loop_ticks_q <= ~core_reset & (slot_tick[DETECT-1]
                                     | slot_tick[FILTER-1]
                                     | slot_tick[ADVANCE-1]
                                     | slot_tick[LOOKUP-1]
                                     | scrub);
    end

    assign loop_enable = core_reset | loop_ticks_q;

    xpic_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (loop_enable),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    logic signed [17:0] phase_error;
    logic signed [23:0] phase_wide;
    logic        [23:0] freq;
    logic        [23:0] freq_next;
    logic               freq_upset;
    logic        [23:0] prop;
    logic        [23:0] theta;
    logic               loop_reset_q;
    logic               pulled_q;

    assign phase_wide = 24'(phase_error);

    always_ff @(posedge loop_clk) begin
        if (core_reset) begin
            phase_error  <= '0;
            loop_reset_q <= 1'b0;
            pulled_q     <= 1'b0;
        end else if (slot_tick[DETECT]) begin
            phase_error  <= detected;
            loop_reset_q <= loss_symbol_q;
            pulled_q     <= pulled;
        end
    end

    // The integral term is rounded, because a truncating shift adds half an
    // LSB against the frequency at every known symbol and the coefficient
    // update cancels the phase error that would pull it back. The round bit
    // goes in as the adder's carry.
    logic round_bit;

    assign round_bit = (ki != 4'd0) & phase_wide[ki - 4'd1];

    // Loop filter. Traffic does not pull in an upset of the upper frequency
    // bits, so the frequency is held in three copies. A pulled symbol turns
    // the phase alone, because the fixed pull would charge the integrator
    // and leave a frequency error behind the header.
    always_comb begin
        freq_next = freq;
        if (slot_tick[FILTER] && loop_reset_q) begin
            freq_next = '0;
        end else if (slot_tick[FILTER] && !pulled_q) begin
            freq_next = freq + 24'(phase_wide >>> ki) + {23'd0, round_bit};
        end
    end

    xpic_triple #(
        .WIDTH  (24)
    ) u_freq (
        .clk    (loop_clk),
        .reset  (core_reset),
        .enable (loop_enable),
        .load   (3'b111),
        .d      (freq_next),
        .q      (freq),
        .upset  (freq_upset)
    );

    always_ff @(posedge loop_clk) begin
        if (core_reset) begin
            prop <= '0;
        end else if (slot_tick[FILTER]) begin
            prop <= loop_reset_q ? '0 : 24'(phase_wide <<< kp);
        end
    end

    always_ff @(posedge loop_clk) begin
        if (core_reset) begin
            theta <= '0;
        end else if (slot_tick[ADVANCE]) begin
            theta <= loop_reset_q ? '0 : theta + freq + prop;
        end
    end

    // ------------------------------------------------------------------------
    // Upset flag
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        upset <= ~core_reset & (kp_upset | ki_upset | freq_upset);
    end

    // ------------------------------------------------------------------------
    // Sine and cosine lookup
    // ------------------------------------------------------------------------

    logic [1:0]  quadrant;
    logic [7:0]  angle;
    logic [10:0] sine_magnitude;
    logic [10:0] cosine_magnitude;
    logic [11:0] sine_value;
    logic [11:0] cosine_value;
    logic        sine_negative;
    logic        cosine_negative;

    assign quadrant = theta[23:22];
    assign angle    = theta[21:14];

    // The cosine reads the same table a quarter turn on: quadrant + 1.
    xpic_sine_table u_sine_table (
        .index (quadrant[0] ? ~angle : angle),
        .value (sine_magnitude)
    );

    xpic_sine_table u_cosine_table (
        .index (quadrant[0] ? angle : ~angle),
        .value (cosine_magnitude)
    );

    assign sine_negative   = quadrant[1];
    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign sine_value      = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    assign cosine_value    = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

    always_ff @(posedge loop_clk) begin
        if (core_reset) begin
            phasor <= {12'sd2047, 12'sd6};
        end else if (slot_tick[LOOKUP]) begin
            phasor <= {cosine_value, sine_value};
        end
    end

endmodule
