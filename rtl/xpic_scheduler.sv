// ============================================================================
// xpic_scheduler.sv   Slot start, slot timing and scrub strobes
// ============================================================================

module xpic_scheduler #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        pair_available,
    input  logic        credit_available,
    output logic [31:0] slot_tick,
    output logic        scrub
);

    localparam int S = 24 / LANES;

    // ------------------------------------------------------------------------
    // Slot strobes
    // ------------------------------------------------------------------------

    // The start of cycle t is registered in cycle t-1 from the intake count
    // and the credits held at the start of t-1. Neither takes a port in the
    // same cycle, so the scheduler can sit between the north and south pins.
    logic slot_active_next;
    logic start_next;

    assign slot_active_next = |slot_tick[S-2:0];
    assign start_next       = pair_available & credit_available & ~slot_active_next;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_tick <= '0;
        end else begin
            slot_tick <= {slot_tick[30:0], start_next};
        end
    end

    // ------------------------------------------------------------------------
    // Scrub strobe
    // ------------------------------------------------------------------------

    // Opens every gated bank of triple registers once in 256 cycles, so that
    // a copy that no write or access reaches is still mended
    logic [7:0] scrub_count_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            scrub_count_q <= 8'd0;
            scrub         <= 1'b0;
        end else begin
            scrub_count_q <= scrub_count_q + 8'd1;
            scrub         <= (scrub_count_q == 8'hFF);
        end
    end

endmodule
