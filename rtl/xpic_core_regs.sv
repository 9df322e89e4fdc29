// ============================================================================
// xpic_core_regs.sv   Core side of the ring crossing, register bus
// ============================================================================

module xpic_core_regs (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        scrub,
    input  logic        ring_request,
    input  logic        ring_active,
    input  logic [9:0]  held_address,
    input  logic        held_write,
    input  logic [31:0] held_wdata,
    output logic        core_ack,
    output logic [31:0] core_rdata,
    output logic        core_active,
    output logic [9:0]  reg_addr,
    output logic [31:0] reg_wdata,
    output logic        reg_write,
    output logic        reg_read,
    input  logic [31:0] reg_rdata,
    output logic        ref_request,
    output logic        ref_write,
    output logic [8:0]  ref_address,
    output logic [31:0] ref_wdata,
    input  logic        ref_ack,
    input  logic [31:0] ref_rdata,
    output logic        control_adapt,
    output logic        control_decision,
    output logic        control_pilots,
    output logic        control_carrier,
    output logic [2:0]  write_copy,
    input  logic        unit_upset
);

    localparam logic [9:0]  ADDR_ID           = 10'h200;
    localparam logic [9:0]  ADDR_CONTROL      = 10'h201;
    localparam logic [9:0]  ADDR_UPSET_COUNT  = 10'h205;
    localparam logic [9:0]  ADDR_UPSET_INJECT = 10'h206;
    localparam logic [15:0] BLOCK_ID          = 16'h5850;

    // ------------------------------------------------------------------------
    // Crossing from the ring
    // ------------------------------------------------------------------------

    logic request_sync;
    logic ring_active_sync;
    logic request_seen;
    logic request_before_q;
    logic request_rise;

    xpic_sync #(.WIDTH(1)) u_sync_request (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (ring_request),
        .q       (request_sync)
    );

    xpic_sync #(.WIDTH(1)) u_sync_ring_state (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (ring_active),
        .q       (ring_active_sync)
    );

    assign request_seen = request_sync & ring_active_sync;

    // Reset to 1, so a request that is still high after a core reset is
    // ignored until it has been seen low
    always_ff @(posedge clk) begin
        if (core_reset) begin
            request_before_q <= 1'b1;
        end else begin
            request_before_q <= request_seen;
        end
    end

    assign request_rise = request_seen & ~request_before_q;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_STROBE,
        STATE_REGISTER_WAIT,
        STATE_REFERENCE_REQUEST,
        STATE_REFERENCE_WAIT,
        STATE_ACK
    } state_t;

    state_t      state_q;
    state_t      state_d;
    logic [2:0]  state_bits;
    logic        state_upset;
    logic        write_q;
    logic        write_d;
    logic        write_upset;
    logic [9:0]  address_q;
    logic [31:0] wdata_q;
    logic [31:0] own_rdata_q;
    logic        access_clk;
    logic        access_enable;

    // Held request, read data, CONTROL and UPSET_INJECT change only from a
    // request's rise until the sequence is back in idle, and at the scrub
    // strobe
    assign access_enable = core_reset | scrub | request_rise | (state_q != STATE_IDLE);

    xpic_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (request_rise && state_q == STATE_IDLE) begin
            address_q <= held_address;
            wdata_q   <= held_wdata;
        end
    end

    always_comb begin
        state_d = state_q;
        write_d = write_q;
        case (state_q)
            STATE_IDLE: begin
                if (request_rise) begin
                    state_d = held_address[9] ? STATE_STROBE : STATE_REFERENCE_REQUEST;
                    write_d = held_write;
                end
            end
            STATE_STROBE: begin
                state_d = write_q ? STATE_ACK : STATE_REGISTER_WAIT;
            end
            STATE_REGISTER_WAIT: begin
                state_d = STATE_ACK;
            end
            STATE_REFERENCE_REQUEST,
            STATE_REFERENCE_WAIT: begin
                state_d = ref_ack ? STATE_ACK : STATE_REFERENCE_WAIT;
            end
            default: begin
                if (!request_seen) begin
                    state_d = STATE_IDLE;
                end
            end
        endcase
    end

    xpic_triple #(
        .WIDTH  (3),
        .RESET  (STATE_IDLE)
    ) u_state (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (state_d),
        .q      (state_bits),
        .upset  (state_upset)
    );

    assign state_q = state_t'(state_bits);

    xpic_triple #(
        .WIDTH  (1)
    ) u_write (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (write_d),
        .q      (write_q),
        .upset  (write_upset)
    );

    // The strobes are decoded from the voted state, so that an upset of one
    // copy starts no access. The acknowledge crosses to the ring clock and
    // stays a register, loaded from the next state in every cycle.
    assign reg_write   = (state_q == STATE_STROBE) & write_q;
    assign reg_read    = (state_q == STATE_STROBE) & ~write_q;
    assign ref_request = (state_q == STATE_REFERENCE_REQUEST);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            core_ack <= 1'b0;
        end else begin
            core_ack <= (state_d == STATE_ACK);
        end
    end

    // Read data is loaded only while the acknowledge is low
    always_ff @(posedge access_clk) begin
        if (state_q == STATE_REGISTER_WAIT) begin
            core_rdata <= reg_rdata | own_rdata_q;
        end else if (ref_ack && (state_q == STATE_REFERENCE_REQUEST || state_q == STATE_REFERENCE_WAIT)) begin
            core_rdata <= ref_rdata;
        end
    end

    assign reg_addr    = address_q;
    assign reg_wdata   = wdata_q;
    assign ref_write   = write_q;
    assign ref_address = address_q[8:0];
    assign ref_wdata   = wdata_q;

    // ------------------------------------------------------------------------
    // CONTROL and UPSET_INJECT
    // ------------------------------------------------------------------------

    logic [3:0] control_q;
    logic       control_selected;
    logic       control_upset;
    logic [1:0] upset_inject;
    logic       inject_selected;
    logic       inject_upset;
    logic       setting_selected;

    assign control_selected = reg_addr == ADDR_CONTROL;
    assign inject_selected  = reg_addr == ADDR_UPSET_INJECT;

    // Settings held in triple registers. 0x231 is one in the base as well,
    // where a write to the reserved register only clears UPSET_INJECT.
    assign setting_selected = reg_addr inside {10'h201, 10'h210, 10'h211, 10'h220, 10'h221,
                                               10'h230, 10'h231, [10'h240:10'h243]};

    // While UPSET_INJECT is not zero, a write to a setting loads the named
    // copy alone and clears UPSET_INJECT at the same edge
    assign write_copy = {3{upset_inject == 2'd0}}
                      | {upset_inject == 2'd3, upset_inject == 2'd2, upset_inject == 2'd1};

    xpic_triple #(
        .WIDTH  (4),
        .RESET  (4'hD)
    ) u_control (
        .clk    (access_clk),
        .reset  (core_reset),
        .enable (access_enable),
        .load   ({3{reg_write & control_selected}} & write_copy),
        .d      (reg_wdata[3:0]),
        .q      (control_q),
        .upset  (control_upset)
    );

    xpic_triple #(
        .WIDTH  (2)
    ) u_upset_inject (
        .clk    (access_clk),
        .reset  (core_reset),
        .enable (access_enable),
        .load   ({3{reg_write & (inject_selected | setting_selected)}}),
        .d      (inject_selected ? reg_wdata[1:0] : 2'd0),
        .q      (upset_inject),
        .upset  (inject_upset)
    );

    assign control_adapt    = control_q[0];
    assign control_decision = control_q[1];
    assign control_pilots   = control_q[2];
    assign control_carrier  = control_q[3];

    // ------------------------------------------------------------------------
    // UPSET_COUNT
    // ------------------------------------------------------------------------

    // Every flag is registered once, here or in its unit, so an edge at
    // which copies differed is counted one cycle later. A read restarts the
    // count from the flag at its own edge, which is kept for the next read.
    logic       own_upset_q;
    logic       upset_seen;
    logic       count_read;
    logic [7:0] upset_count_q;

    always_ff @(posedge clk) begin
        own_upset_q <= ~core_reset & (state_upset | write_upset | control_upset | inject_upset);
    end

    assign upset_seen = own_upset_q | unit_upset;
    assign count_read = reg_read & (reg_addr == ADDR_UPSET_COUNT);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            upset_count_q <= 8'd0;
        end else if (count_read) begin
            upset_count_q <= {7'd0, upset_seen};
        end else if (upset_seen && upset_count_q != 8'hFF) begin
            upset_count_q <= upset_count_q + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Own read data
    // ------------------------------------------------------------------------

    always_ff @(posedge access_clk) begin
        own_rdata_q <= 32'd0;
        if (reg_read && reg_addr == ADDR_ID) begin
            own_rdata_q <= {16'd0, BLOCK_ID};
        end
        if (reg_read && control_selected) begin
            own_rdata_q <= {28'd0, control_q};
        end
        if (count_read) begin
            own_rdata_q <= {24'd0, upset_count_q};
        end
        if (reg_read && inject_selected) begin
            own_rdata_q <= {30'd0, upset_inject};
        end
    end

endmodule
