// ============================================================================
// xpic_coeff_write.sv   Row write enables and held branch errors
// ============================================================================

module xpic_coeff_write #(
    parameter int LANES = 3
) (
    input  logic                     clk,
    input  logic                     core_reset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]               write_copy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]              slot_tick,
    input  logic [23:0]              error_x,
    input  logic [23:0]              error_y,
    input  logic                     sym_update,
    input  logic                     sym_lost,
    input  logic                     control_adapt,
    input  logic [9:0]               reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]              reg_wdata,
    input  logic                     reg_write,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                     reg_read,
    output logic [31:0]              reg_rdata,
    output logic [23:0]              held_error_x,
    output logic [23:0]              held_error_y,
    output logic [2*(12/LANES)-1:0]  write_select,
    output logic                     coeff_wr_valid,
    output logic                     coeff_wr_restart,
    output logic                     coeff_wr_row,
    output logic [2:0]               coeff_wr_group,
    output logic                     upset
);

    localparam int G = 12 / LANES;

    localparam logic [9:0]  THRESHOLD_ADDR  = 10'h231;
    localparam logic [31:0] THRESHOLD_VALUE = 32'd0;

    // ------------------------------------------------------------------------
    // Error registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (slot_tick[G + 9]) begin
            held_error_x <= error_x;
        end
        if (slot_tick[2*G + 9]) begin
            held_error_y <= error_y;
        end
    end

    // ------------------------------------------------------------------------
    // Row update flags
    // ------------------------------------------------------------------------

    logic update_x;
    logic update_y;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            update_x <= 1'b0;
            update_y <= 1'b0;
        end else begin
            if (slot_tick[G + 9]) begin
                update_x <= sym_update & control_adapt;
            end
            if (slot_tick[2*G + 9]) begin
                update_y <= sym_update & control_adapt;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row restart flags
    // ------------------------------------------------------------------------

    // A lost symbol restarts the bank in the write sequence of its own
    // update.
    logic restart_x;
    logic restart_y;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            restart_x <= 1'b0;
            restart_y <= 1'b0;
        end else begin
            if (slot_tick[G + 9]) begin
                restart_x <= sym_lost & control_adapt;
            end
            if (slot_tick[2*G + 9]) begin
                restart_y <= sym_lost & control_adapt;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write group sequence
    // ------------------------------------------------------------------------

    // Position k = row * G + g is issued in cycle T+G+12+k and written in the
    // cycle after, so both rows form one run of ticks.
    logic [2*G-1:0] issue;
    logic [2*G-1:0] issue_enabled;

    logic [2*G-1:0] issue_restart;

    assign issue         = slot_tick[G + 12 +: 2*G];
    assign issue_enabled = issue & {{G{update_y}}, {G{update_x}}};
    assign issue_restart = issue & {{G{restart_y}}, {G{restart_x}}};

    logic [2:0] next_group;

    always_comb begin
        next_group = '0;
        for (int k = 0; k < 2*G; k++) begin
            if (issue[k]) begin
                next_group = 3'(k % G);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_select     <= '0;
            coeff_wr_valid   <= 1'b0;
            coeff_wr_restart <= 1'b0;
            coeff_wr_row     <= 1'b0;
            coeff_wr_group   <= '0;
        end else begin
            write_select     <= issue;
            coeff_wr_valid   <= |issue_enabled;
            coeff_wr_restart <= |issue_restart;
            coeff_wr_row     <= |issue[2*G-1:G];
            coeff_wr_group   <= next_group;
        end
    end

    // ------------------------------------------------------------------------
    // ERROR_THRESHOLD register
    // ------------------------------------------------------------------------

    // Reserved in the base revision, so it reads as zero, ignores writes and
    // reports no upset.
    assign upset = 1'b0;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            reg_rdata <= '0;
        end else if (reg_read && reg_addr == THRESHOLD_ADDR) begin
            reg_rdata <= THRESHOLD_VALUE;
        end else begin
            reg_rdata <= '0;
        end
    end

endmodule
