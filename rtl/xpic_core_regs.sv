// ============================================================================
// xpic_core_regs.sv   Core side of the ring crossing, register bus
// ============================================================================

module xpic_core_regs (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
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
    output logic        control_carrier
);

    localparam logic [9:0]  ADDR_ID      = 10'h200;
    localparam logic [9:0]  ADDR_CONTROL = 10'h201;
    localparam logic [15:0] BLOCK_ID     = 16'h5850;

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
        STATE_REFERENCE_WAIT,
        STATE_ACK
    } state_t;

    state_t      state_q;
    logic [9:0]  address_q;
    logic        write_q;
    logic [31:0] wdata_q;
    logic [31:0] own_rdata_q;
    logic        access_clk;

    // Held request, read data and CONTROL change only from a request's rise
    // until the sequence is back in idle
    xpic_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (core_reset | request_rise | (state_q != STATE_IDLE)),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (request_rise && state_q == STATE_IDLE) begin
            address_q <= held_address;
            write_q   <= held_write;
            wdata_q   <= held_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state_q     <= STATE_IDLE;
            reg_write   <= 1'b0;
            reg_read    <= 1'b0;
            ref_request <= 1'b0;
            core_ack    <= 1'b0;
        end else begin
            reg_write   <= 1'b0;
            reg_read    <= 1'b0;
            ref_request <= 1'b0;
            case (state_q)
                STATE_IDLE: begin
                    if (request_rise) begin
                        if (held_address[9]) begin
                            state_q   <= STATE_STROBE;
                            reg_write <= held_write;
                            reg_read  <= ~held_write;
                        end else begin
                            state_q     <= STATE_REFERENCE_WAIT;
                            ref_request <= 1'b1;
                        end
                    end
                end
                STATE_STROBE: begin
                    if (write_q) begin
                        state_q  <= STATE_ACK;
                        core_ack <= 1'b1;
                    end else begin
                        state_q <= STATE_REGISTER_WAIT;
                    end
                end
                STATE_REGISTER_WAIT: begin
                    state_q  <= STATE_ACK;
                    core_ack <= 1'b1;
                end
                STATE_REFERENCE_WAIT: begin
                    if (ref_ack) begin
                        state_q  <= STATE_ACK;
                        core_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        state_q  <= STATE_IDLE;
                        core_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data is loaded only while the acknowledge is low
    always_ff @(posedge access_clk) begin
        if (state_q == STATE_REGISTER_WAIT) begin
            core_rdata <= reg_rdata | own_rdata_q;
        end else if (state_q == STATE_REFERENCE_WAIT && ref_ack) begin
            core_rdata <= ref_rdata;
        end
    end

    assign reg_addr    = address_q;
    assign reg_wdata   = wdata_q;
    assign ref_write   = write_q;
    assign ref_address = address_q[8:0];
    assign ref_wdata   = wdata_q;

    // ------------------------------------------------------------------------
    // ID and CONTROL
    // ------------------------------------------------------------------------

    logic [3:0] control_q;

    always_ff @(posedge access_clk) begin
        if (core_reset) begin
            control_q <= 4'hD;
        end else if (reg_write && reg_addr == ADDR_CONTROL) begin
            control_q <= reg_wdata[3:0];
        end
    end

    always_ff @(posedge access_clk) begin
        own_rdata_q <= 32'd0;
        if (reg_read && reg_addr == ADDR_ID) begin
            own_rdata_q <= {16'd0, BLOCK_ID};
        end
        if (reg_read && reg_addr == ADDR_CONTROL) begin
            own_rdata_q <= {28'd0, control_q};
        end
    end

    assign control_adapt    = control_q[0];
    assign control_decision = control_q[1];
    assign control_pilots   = control_q[2];
    assign control_carrier  = control_q[3];

endmodule
