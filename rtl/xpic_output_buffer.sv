// ============================================================================
// xpic_output_buffer.sv   Four-symbol output buffer and slot credits
// ============================================================================

module xpic_output_buffer #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        sync_rst_n,
    input  logic        scan_en,
    input  logic [31:0] slot_tick,
    input  logic [19:0] soft_x,
    input  logic [19:0] soft_y,
    input  logic        dec_ready,
    output logic        dec_valid,
    output logic [19:0] dec_data_x,
    output logic [19:0] dec_data_y,
    output logic        credit_available,
    output logic        upset
);

    localparam int G = 12 / LANES;

    // dec_ready is the load enable of the output register and selects, as
    // the last gate, between next states prepared from registers alone
    logic        write;
    logic        take;
    logic [39:0] incoming;

    assign write    = slot_tick[2*G+10];
    assign take     = dec_ready | ~dec_valid;
    assign incoming = {soft_x, soft_y};

    // ------------------------------------------------------------------------
    // Queue behind the output register
    // ------------------------------------------------------------------------

    logic [39:0] queue_q [3];
    logic [39:0] queue_head;
    logic [1:0]  head_q;
    logic [1:0]  tail_q;
    logic [1:0]  queued_q;
    logic        queue_filled;
    logic [1:0]  head_next;
    logic [1:0]  tail_next;
    logic [1:0]  head_taken;
    logic [1:0]  tail_taken;
    logic [1:0]  tail_held;
    logic [1:0]  queued_taken;
    logic [1:0]  queued_held;

    assign queue_filled = (queued_q != 2'd0);
    assign head_next    = (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
    assign tail_next    = (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;

    // A symbol goes to the output register directly when that is empty or
    // being emptied and nothing is queued; otherwise it joins the queue
    assign head_taken   = queue_filled ? head_next : head_q;
    assign tail_taken   = (write & queue_filled) ? tail_next : tail_q;
    assign queued_taken = queue_filled ? queued_q - 2'd1 + {1'b0, write} : 2'd0;
    assign tail_held    = write ? tail_next : tail_q;
    assign queued_held  = queued_q + {1'b0, write};

    // The write lands in the free entry at the tail in any case, and is
    // counted only when it joins the queue
    logic queue_clk;
    logic write_tick_q;

    // Copy of the write strobe beside the gate, whose clock pin leads the
    // queue's
    always_ff @(posedge clk) begin
        write_tick_q <= ~core_reset & slot_tick[2*G+9];
    end

    xpic_clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (write_tick_q),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (write) begin
            queue_q[tail_q] <= incoming;
        end
    end

    always_comb begin
        case (head_q)
            2'd1:    queue_head = queue_q[1];
            2'd2:    queue_head = queue_q[2];
            default: queue_head = queue_q[0];
        endcase
    end

    logic head_upset;
    logic tail_upset;
    logic queued_upset;

    xpic_triple #(
        .WIDTH  (2)
    ) u_head (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (take ? head_taken : head_q),
        .q      (head_q),
        .upset  (head_upset)
    );

    xpic_triple #(
        .WIDTH  (2)
    ) u_tail (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (take ? tail_taken : tail_held),
        .q      (tail_q),
        .upset  (tail_upset)
    );

    xpic_triple #(
        .WIDTH  (2)
    ) u_queued (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (take ? queued_taken : queued_held),
        .q      (queued_q),
        .upset  (queued_upset)
    );

    always_ff @(posedge clk) begin
        upset <= ~core_reset & (head_upset | tail_upset | queued_upset);
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (take) begin
            {dec_data_x, dec_data_y} <= queue_filled ? queue_head : incoming;
        end
    end

    // dec_valid also clears at once from the reset synchronizer
    always_ff @(posedge clk or negedge sync_rst_n) begin
        if (!sync_rst_n) begin
            dec_valid <= 1'b0;
        end else if (core_reset) begin
            dec_valid <= 1'b0;
        end else if (take) begin
            dec_valid <= queue_filled | write;
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // The credits are not held in a register of their own but counted
    // afresh in every cycle, four less the symbols held and the slots
    // between their start and their write, so no upset can leave them
    // wrong beyond the slots in flight.
    logic [2:0] in_flight;
    logic [2:0] credits_now;
    logic [2:0] credits_kept;

    always_comb begin
        in_flight = 3'd0;
        for (int tick = 1; tick <= 2*G+10; tick++) begin
            in_flight = in_flight + {2'd0, slot_tick[tick]};
        end
    end

    assign credits_now      = 3'd4 - {1'b0, queued_q} - {2'd0, dec_valid} - in_flight;
    assign credits_kept     = credits_now - {2'd0, slot_tick[0]};

    // A transfer returns its credit from the next cycle, so dec_ready reaches
    // only the output registers beside the south pins
    assign credit_available = core_reset | (credits_kept != 3'd0);

endmodule
