// ============================================================================
// xpic_frame_tracker.sv   SOF correlation, frame position, reference codes
// ============================================================================

module xpic_frame_tracker #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        scrub,
    input  logic [2:0]  write_copy,
    input  logic [31:0] slot_tick,
    input  logic [9:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        reg_write,
    input  logic        reg_read,
    output logic [31:0] reg_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] z_x,
    input  logic [31:0] z_y,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        control_pilots,
    output logic        ref_read,
    output logic [7:0]  ref_word,
    input  logic [31:0] ref_data_x,
    input  logic [31:0] ref_data_y,
    output logic        sym_known,
    output logic        sym_update,
    output logic        sym_search,
    output logic        sym_acquire,
    output logic        sym_lost,
    output logic [1:0]  sym_code_x,
    output logic [1:0]  sym_code_y,
    output logic        frame_loss_strobe,
    output logic        upset
);

    localparam int G = 12 / LANES;

    // First symbol after a loss to use the restarted bank, the first whose
    // slot starts G + 10 cycles or more after the slot of the loss
    localparam int FIRST_CLEAN = (G + 10 + 2 * G - 1) / (2 * G);
    localparam logic [4:0] SETTLE = 5'(FIRST_CLEAN + 27);

    localparam logic [9:0] ADDR_STATUS        = 10'h202;
    localparam logic [9:0] ADDR_FRAME_COUNT   = 10'h203;
    localparam logic [9:0] ADDR_LOSS_COUNT    = 10'h204;
    localparam logic [9:0] ADDR_FRAME_SLOTS   = 10'h240;
    localparam logic [9:0] ADDR_PILOT_PERIOD  = 10'h241;
    localparam logic [9:0] ADDR_SOF_THRESHOLD = 10'h242;
    localparam logic [9:0] ADDR_LOSS_LIMIT    = 10'h243;

    localparam logic [25:0] SOF_BITS = 26'h18D2E82;

    localparam logic [1:0] SEGMENT_HEADER = 2'd0;
    localparam logic [1:0] SEGMENT_DATA   = 2'd1;
    localparam logic [1:0] SEGMENT_PILOT  = 2'd2;

    // Quadrant step from SOF symbol i-1 to i, with b_0 the MSB of SOF_BITS
    function automatic logic [1:0] sof_step(int i);
        logic [1:0] quadrant_now;
        logic [1:0] quadrant_before;
        quadrant_now    = 2'(2 * int'(SOF_BITS[25-i]) + i);
        quadrant_before = 2'(2 * int'(SOF_BITS[26-i]) + i - 1);
        return quadrant_now - quadrant_before;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [8:0]  frame_slots_q;
    logic [4:0]  pilot_period_q;
    logic [5:0]  sof_threshold_q;
    logic [2:0]  loss_limit_q;
    logic        locked_q;
    logic [15:0] frame_count_q;
    logic [15:0] loss_count_q;
    logic        register_clk;
    logic        register_enable;

    // The read data clears in the cycle after a read, so the gate also
    // opens while it is not zero
    assign register_enable = core_reset | scrub | reg_write | reg_read | (reg_rdata != 32'd0);

    xpic_clock_gate u_gate_register (
        .clk         (clk),
        .enable      (register_enable),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    logic [2:0] frame_slots_load;
    logic [2:0] pilot_period_load;
    logic [2:0] sof_threshold_load;
    logic [2:0] loss_limit_load;
    logic       frame_slots_upset;
    logic       pilot_period_upset;
    logic       sof_threshold_upset;
    logic       loss_limit_upset;

    assign frame_slots_load   = {3{reg_write && reg_addr == ADDR_FRAME_SLOTS}} & write_copy;
    assign pilot_period_load  = {3{reg_write && reg_addr == ADDR_PILOT_PERIOD}} & write_copy;
    assign sof_threshold_load = {3{reg_write && reg_addr == ADDR_SOF_THRESHOLD}} & write_copy;
    assign loss_limit_load    = {3{reg_write && reg_addr == ADDR_LOSS_LIMIT}} & write_copy;

    xpic_triple #(
        .WIDTH  (9),
        .RESET  (9'h168)
    ) u_frame_slots (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   (frame_slots_load),
        .d      (reg_wdata[8:0]),
        .q      (frame_slots_q),
        .upset  (frame_slots_upset)
    );

    xpic_triple #(
        .WIDTH  (5),
        .RESET  (5'h10)
    ) u_pilot_period (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   (pilot_period_load),
        .d      (reg_wdata[4:0]),
        .q      (pilot_period_q),
        .upset  (pilot_period_upset)
    );

    xpic_triple #(
        .WIDTH  (6),
        .RESET  (6'h28)
    ) u_sof_threshold (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   (sof_threshold_load),
        .d      (reg_wdata[5:0]),
        .q      (sof_threshold_q),
        .upset  (sof_threshold_upset)
    );

    xpic_triple #(
        .WIDTH  (3),
        .RESET  (3'h3)
    ) u_loss_limit (
        .clk    (register_clk),
        .reset  (core_reset),
        .enable (register_enable),
        .load   (loss_limit_load),
        .d      (reg_wdata[2:0]),
        .q      (loss_limit_q),
        .upset  (loss_limit_upset)
    );

    always_ff @(posedge register_clk) begin
        reg_rdata <= 32'd0;
        if (reg_read) begin
            case (reg_addr)
                ADDR_STATUS:        reg_rdata <= {31'd0, locked_q};
                ADDR_FRAME_COUNT:   reg_rdata <= {16'd0, frame_count_q};
                ADDR_LOSS_COUNT:    reg_rdata <= {16'd0, loss_count_q};
                ADDR_FRAME_SLOTS:   reg_rdata <= {23'd0, frame_slots_q};
                ADDR_PILOT_PERIOD:  reg_rdata <= {27'd0, pilot_period_q};
                ADDR_SOF_THRESHOLD: reg_rdata <= {26'd0, sof_threshold_q};
                ADDR_LOSS_LIMIT:    reg_rdata <= {29'd0, loss_limit_q};
                default:            ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // SOF correlators
    // ------------------------------------------------------------------------

    logic        x_quadrant_clk;
    logic        y_quadrant_clk;
    logic [51:0] x_quadrant_q;
    logic [51:0] y_quadrant_q;
    logic        x_symbol_tick_q;
    logic        y_symbol_tick_q;

    // Copies of the strobes beside the gates, whose clock pins lead the
    // correlators'
    always_ff @(posedge clk) begin
        x_symbol_tick_q <= ~core_reset & slot_tick[G+8];
        y_symbol_tick_q <= ~core_reset & slot_tick[2*G+8];
    end

    xpic_clock_gate u_gate_x (
        .clk         (clk),
        .enable      (x_symbol_tick_q | core_reset),
        .test_enable (scan_en),
        .gated_clk   (x_quadrant_clk)
    );

    xpic_clock_gate u_gate_y (
        .clk         (clk),
        .enable      (y_symbol_tick_q | core_reset),
        .test_enable (scan_en),
        .gated_clk   (y_quadrant_clk)
    );

    // Quadrant k symbols back at [2k+1:2k]; (+,+) 0, (-,+) 1, (-,-) 2, (+,-) 3
    always_ff @(posedge x_quadrant_clk) begin
        if (core_reset) begin
            x_quadrant_q <= '0;
        end else begin
            x_quadrant_q <= {x_quadrant_q[49:0], z_x[15], z_x[31] ^ z_x[15]};
        end
    end

    always_ff @(posedge y_quadrant_clk) begin
        if (core_reset) begin
            y_quadrant_q <= '0;
        end else begin
            y_quadrant_q <= {y_quadrant_q[49:0], z_y[15], z_y[31] ^ z_y[15]};
        end
    end

    logic [24:0] x_match;
    logic [24:0] y_match;
    logic [4:0]  x_count;
    logic [4:0]  y_count;

    always_comb begin
        x_count = 5'd0;
        y_count = 5'd0;
        for (int i = 1; i <= 25; i++) begin
            x_match[i-1] = (x_quadrant_q[2*(25-i) +: 2] - x_quadrant_q[2*(26-i) +: 2]) == sof_step(i);
            y_match[i-1] = (y_quadrant_q[2*(25-i) +: 2] - y_quadrant_q[2*(26-i) +: 2]) == sof_step(i);
            x_count      = x_count + {4'd0, x_match[i-1]};
            y_count      = y_count + {4'd0, y_match[i-1]};
        end
    end

    logic [4:0] x_count_q;
    logic [5:0] combined_q;
    logic       hit;

    always_ff @(posedge clk) begin
        if (slot_tick[G+10]) begin
            x_count_q <= x_count;
        end
        if (slot_tick[2*G+10]) begin
            combined_q <= {1'b0, x_count_q} + {1'b0, y_count};
        end
    end

    assign hit = (combined_q >= sof_threshold_q);

    // ------------------------------------------------------------------------
    // Hits in flight
    // ------------------------------------------------------------------------

    // A hit is pushed at T+2G+11 and taken at the start of the slot three
    // symbols later. Three empty entries after reset give symbols 0 to 2 no hit.
    // The count of entries is not a register. Each slot between its take at
    // T and its push holds one entry fewer, so an upset of a slot strobe
    // moves the count only while that slot is in flight.
    logic [2:0] hit_q;
    logic [1:0] hits_held;
    logic [2:0] hit_d;
    logic [1:0] hits_held_d;
    logic       hit_old;

    assign hit_old = hit_q[0];

    always_comb begin
        hits_held = 2'd3;
        for (int k = 1; k <= 2*G + 11; k++) begin
            hits_held = hits_held - 2'(slot_tick[k]);
        end
    end

    always_comb begin
        hit_d       = hit_q;
        hits_held_d = hits_held;
        if (slot_tick[0]) begin
            hit_d       = {1'b0, hit_d[2:1]};
            hits_held_d = hits_held_d - 2'd1;
        end
        if (slot_tick[2*G+11]) begin
            hit_d[hits_held_d] = hit;
            hits_held_d        = hits_held_d + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            hit_q <= 3'b000;
        end else begin
            hit_q <= hit_d;
        end
    end

    // ------------------------------------------------------------------------
    // Frame position at T
    // ------------------------------------------------------------------------

    logic [8:0]  frame_slots;
    logic [4:0]  pilot_period;
    logic [2:0]  loss_limit;
    logic [1:0]  segment_q;
    logic [6:0]  position_q;
    logic [8:0]  slot_q;
    logic [4:0]  period_q;
    logic [2:0]  miss_q;
    logic [4:0]  settle_q;
    logic        known_q;
    logic        acquire_q;
    logic        update_q;
    logic        lost_q;
    logic [11:0] index_q;
    logic        locked_d;
    logic [1:0]  segment_d;
    logic [6:0]  position_d;
    logic [8:0]  slot_d;
    logic [4:0]  period_d;
    logic [2:0]  miss_d;
    logic [4:0]  settle_d;
    logic        known_d;
    logic        acquire_d;
    logic        update_d;
    logic [11:0] index_d;
    logic        frame_hit;
    logic        frame_loss;

    assign frame_slots  = (frame_slots_q == 9'd0) ? 9'd1 : frame_slots_q;
    assign pilot_period = (pilot_period_q == 5'd0) ? 5'd1 : pilot_period_q;
    assign loss_limit   = (loss_limit_q == 3'd0) ? 3'd1 : loss_limit_q;

    always_comb begin
        locked_d   = locked_q;
        segment_d  = segment_q;
        position_d = position_q + 7'd1;
        slot_d     = slot_q;
        period_d   = period_q;
        miss_d     = miss_q;
        settle_d   = (settle_q == 5'd0) ? 5'd0 : settle_q - 5'd1;
        frame_hit  = 1'b0;
        frame_loss = 1'b0;

        // Advance through header, data slots and pilot blocks
        case (segment_q)
            SEGMENT_HEADER: begin
                if (position_q == 7'd89) begin
                    segment_d  = SEGMENT_DATA;
                    position_d = 7'd0;
                    slot_d     = 9'd1;
                    period_d   = 5'd1;
                end
            end
            SEGMENT_DATA: begin
                if (position_q == 7'd89) begin
                    position_d = 7'd0;
                    if (slot_q >= frame_slots) begin
                        segment_d = SEGMENT_HEADER;
                    end else if (period_q >= pilot_period && control_pilots) begin
                        segment_d = SEGMENT_PILOT;
                    end else begin
                        slot_d   = slot_q + 9'd1;
                        period_d = (period_q >= pilot_period) ? 5'd1 : period_q + 5'd1;
                    end
                end
            end
            default: begin
                if (position_q == 7'd35) begin
                    segment_d  = SEGMENT_DATA;
                    position_d = 7'd0;
                    slot_d     = slot_q + 9'd1;
                    period_d   = 5'd1;
                end
            end
        endcase

        // SOF check at position 28 of every later frame
        if (segment_d == SEGMENT_HEADER && position_d == 7'd28) begin
            if (hit_old) begin
                miss_d    = 3'd0;
                frame_hit = 1'b1;
            end else begin
                miss_d = miss_q + 3'd1;
                if (miss_d >= loss_limit) begin
                    locked_d   = 1'b0;
                    frame_loss = 1'b1;
                    settle_d   = SETTLE;
                end
            end
        end

        // Lock on a hit of symbol m-3, which ended its SOF at position 25.
        // After a loss the old bank can echo the SOF, so no hit is taken
        // until the 26 symbols of its window all follow the restart.
        if (!locked_q) begin
            locked_d   = hit_old & (settle_q == 5'd0);
            segment_d  = SEGMENT_HEADER;
            position_d = 7'd28;
            miss_d     = 3'd0;
            frame_hit  = locked_d;
            frame_loss = 1'b0;
        end

        known_d = locked_d & (segment_d != SEGMENT_DATA);

        // Known symbols of the header in which the tracker locked
        acquire_d = locked_d & (segment_d == SEGMENT_HEADER) & (~locked_q | acquire_q);

        // A frame whose SOF was missed may be noise, so its known symbols
        // update no coefficient until an SOF is found again.
        update_d = known_d & (miss_d == 3'd0);

        if (!locked_q) begin
            index_d = 12'd28;
        end else if (segment_d == SEGMENT_HEADER && position_d == 7'd0) begin
            index_d = 12'd0;
        end else if (known_q) begin
            index_d = index_q + 12'd1;
        end else begin
            index_d = index_q;
        end
    end

    logic position_clk;

    xpic_clock_gate u_gate_position (
        .clk         (clk),
        .enable      (core_reset | slot_tick[0]),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (core_reset) begin
            locked_q      <= 1'b0;
            segment_q     <= SEGMENT_HEADER;
            position_q    <= 7'd0;
            slot_q        <= 9'd0;
            period_q      <= 5'd0;
            miss_q        <= 3'd0;
            settle_q      <= 5'd0;
            known_q       <= 1'b0;
            acquire_q     <= 1'b0;
            update_q      <= 1'b0;
            lost_q        <= 1'b0;
            index_q       <= 12'd0;
        end else if (slot_tick[0]) begin
            locked_q      <= locked_d;
            segment_q     <= segment_d;
            position_q    <= position_d;
            slot_q        <= slot_d;
            period_q      <= period_d;
            miss_q        <= miss_d;
            settle_q      <= settle_d;
            known_q       <= known_d;
            acquire_q     <= acquire_d;
            update_q      <= update_d;
            lost_q        <= frame_loss;
            index_q       <= index_d;
        end
    end

    // The counters follow one cycle after the position step, off its path
    logic frame_hit_q;
    logic frame_loss_q;

    logic count_clk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            frame_hit_q  <= 1'b0;
            frame_loss_q <= 1'b0;
        end else begin
            frame_hit_q  <= slot_tick[0] & frame_hit;
            frame_loss_q <= slot_tick[0] & frame_loss;
        end
    end

    assign frame_loss_strobe = frame_loss_q;

    xpic_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (core_reset | frame_hit_q | frame_loss_q),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (core_reset) begin
            frame_count_q <= 16'd0;
            loss_count_q  <= 16'd0;
        end else begin
            frame_count_q <= frame_count_q + {15'd0, frame_hit_q};
            loss_count_q  <= loss_count_q + {15'd0, frame_loss_q};
        end
    end

    // ------------------------------------------------------------------------
    // Upset flag
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        upset <= ~core_reset & (frame_slots_upset | pilot_period_upset | sof_threshold_upset
                              | loss_limit_upset);
    end

    // ------------------------------------------------------------------------
    // Reference codes
    // ------------------------------------------------------------------------

    // The word is read in T+1 for every slot; the codes are staged at T+3
    // and handed on at T+9
    assign ref_read = slot_tick[0];
    assign ref_word = index_d[11:4];

    logic       stage_known_q;
    logic       stage_update_q;
    logic       stage_search_q;
    logic       stage_acquire_q;
    logic       stage_lost_q;
    logic [1:0] stage_code_x_q;
    logic [1:0] stage_code_y_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stage_known_q   <= 1'b0;
            stage_update_q  <= 1'b0;
            stage_search_q  <= 1'b1;
            stage_acquire_q <= 1'b0;
            stage_lost_q    <= 1'b0;
            sym_known       <= 1'b0;
            sym_update      <= 1'b0;
            sym_search      <= 1'b1;
            sym_acquire     <= 1'b0;
            sym_lost        <= 1'b0;
        end else begin
            if (slot_tick[3]) begin
                stage_known_q   <= known_q;
                stage_update_q  <= update_q;
                stage_search_q  <= ~locked_q;
                stage_acquire_q <= acquire_q;
                stage_lost_q    <= lost_q;
            end
            if (slot_tick[9]) begin
                sym_known   <= stage_known_q;
                sym_update  <= stage_update_q;
                sym_search  <= stage_search_q;
                sym_acquire <= stage_acquire_q;
                sym_lost    <= stage_lost_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_tick[3]) begin
            stage_code_x_q <= ref_data_x[{index_q[3:0], 1'b0} +: 2];
            stage_code_y_q <= ref_data_y[{index_q[3:0], 1'b0} +: 2];
        end
        if (slot_tick[9]) begin
            sym_code_x <= stage_code_x_q;
            sym_code_y <= stage_code_y_q;
        end
    end

endmodule
