// ============================================================================
// xpic.sv   Sargodha-XPIC cross-polar interference canceller, top
// ============================================================================

// The lane count of a level is set in that level's design file through the
// define XPIC_LANES, which the default of LANES reads, since the bench
// instantiates the top without parameters. Without the define the lane count
// is 2, that of xpic and its revisions; the speed grade xpic_lanes3 sets 3.
`ifndef XPIC_LANES
`define XPIC_LANES 2
`endif

module xpic #(
    parameter int LANES = `XPIC_LANES
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fe_valid,
    output logic        fe_ready,
    input  logic [23:0] fe_data_x,
    input  logic [23:0] fe_data_y,
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [19:0] dec_data_x,
    output logic [19:0] dec_data_y,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out
);

    localparam int G = 12 / LANES;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // fe_ready and dec_valid also clear at once from the synchronizer output
    /* verilator lint_off SYNCASYNCNET */
    logic core_sync_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic ring_sync_rst_n;
    logic core_reset;

    xpic_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_sync_rst_n)
    );

    xpic_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_sync_rst_n)
    );

    // Every core register resets synchronously from this flip-flop, so that
    // no register in the fan-in of an SRAM pin changes between clock edges
    always_ff @(posedge core_clk) begin
        core_reset <= ~core_sync_rst_n;
    end

    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Register ring and core register bus
    // ------------------------------------------------------------------------

    logic        ring_request;
    logic        ring_active;
    logic [9:0]  held_address;
    logic        held_write;
    logic [31:0] held_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_active;
    logic [9:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_write;
    logic        reg_read;
    logic [31:0] reg_rdata;
    logic        ref_request;
    logic        ref_write;
    logic [8:0]  ref_address;
    logic [31:0] ref_wdata;
    logic        ref_ack;
    logic [31:0] ref_rdata;
    logic        control_adapt;
    logic        control_decision;
    logic        control_pilots;
    logic        control_carrier;
    logic [2:0]  write_copy;
    logic        scrub;
    logic        unit_upset;

    xpic_ring_node u_ring (
        .clk            (ring_clk),
        .ring_rst_n     (ring_sync_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_request   (ring_request),
        .ring_active    (ring_active),
        .held_address   (held_address),
        .held_write     (held_write),
        .held_wdata     (held_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_active    (core_active)
    );

    xpic_core_regs u_regs (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .scrub            (scrub),
        .ring_request     (ring_request),
        .ring_active      (ring_active),
        .held_address     (held_address),
        .held_write       (held_write),
        .held_wdata       (held_wdata),
        .core_ack         (core_ack),
        .core_rdata       (core_rdata),
        .core_active      (core_active),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_rdata        (reg_rdata),
        .ref_request      (ref_request),
        .ref_write        (ref_write),
        .ref_address      (ref_address),
        .ref_wdata        (ref_wdata),
        .ref_ack          (ref_ack),
        .ref_rdata        (ref_rdata),
        .control_adapt    (control_adapt),
        .control_decision (control_decision),
        .control_pilots   (control_pilots),
        .control_carrier  (control_carrier),
        .write_copy       (write_copy),
        .unit_upset       (unit_upset)
    );

    logic [31:0] deskew_x_rdata;
    logic [31:0] deskew_y_rdata;
    logic [31:0] carrier_x_rdata;
    logic [31:0] carrier_y_rdata;
    logic [31:0] update_rdata;
    logic [31:0] frames_rdata;

    assign reg_rdata = deskew_x_rdata
                     | deskew_y_rdata
                     | carrier_x_rdata
                     | carrier_y_rdata
                     | update_rdata
                     | frames_rdata;

    // Upset flags, each registered in its unit
    logic intake_upset;
    logic deskew_x_upset;
    logic deskew_y_upset;
    logic carrier_x_upset;
    logic carrier_y_upset;
    logic update_upset;
    logic frames_upset;
    logic out_upset;

    assign unit_upset = intake_upset
                      | deskew_x_upset
                      | deskew_y_upset
                      | carrier_x_upset
                      | carrier_y_upset
                      | update_upset
                      | frames_upset
                      | out_upset;

    // ------------------------------------------------------------------------
    // Intake and slot schedule
    // ------------------------------------------------------------------------

    logic [31:0] slot_tick;
    logic [47:0] pair_x;
    logic [47:0] pair_y;
    logic        pair_available;
    logic        credit_available;

    xpic_intake u_intake (
        .clk            (core_clk),
        .core_reset     (core_reset),
        .sync_rst_n     (core_sync_rst_n),
        .scan_en        (scan_en),
        .slot_tick      (slot_tick),
        .fe_valid       (fe_valid),
        .fe_data_x      (fe_data_x),
        .fe_data_y      (fe_data_y),
        .fe_ready       (fe_ready),
        .pair_x         (pair_x),
        .pair_y         (pair_y),
        .pair_available (pair_available),
        .upset          (intake_upset)
    );

    xpic_scheduler #(.LANES(LANES)) u_sched (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .pair_available   (pair_available),
        .credit_available (credit_available),
        .slot_tick        (slot_tick),
        .scrub            (scrub)
    );

    // ------------------------------------------------------------------------
    // Deskew, tap lines and regressor history
    // ------------------------------------------------------------------------

    logic [47:0]  deskewed_x;
    logic [47:0]  deskewed_y;
    logic [143:0] tap_x;
    logic [143:0] tap_y;
    logic [287:0] window;

    xpic_deskew #(.REG_ADDR(10'h210)) u_deskew_x (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .scrub      (scrub),
        .write_copy (write_copy),
        .slot_tick  (slot_tick),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_write  (reg_write),
        .reg_read   (reg_read),
        .reg_rdata  (deskew_x_rdata),
        .pair       (pair_x),
        .deskewed   (deskewed_x),
        .upset      (deskew_x_upset)
    );

    xpic_deskew #(.REG_ADDR(10'h211)) u_deskew_y (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .scrub      (scrub),
        .write_copy (write_copy),
        .slot_tick  (slot_tick),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_write  (reg_write),
        .reg_read   (reg_read),
        .reg_rdata  (deskew_y_rdata),
        .pair       (pair_y),
        .deskewed   (deskewed_y),
        .upset      (deskew_y_upset)
    );

    xpic_tap_line u_taps (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .slot_tick  (slot_tick),
        .deskewed_x (deskewed_x),
        .deskewed_y (deskewed_y),
        .tap_x      (tap_x),
        .tap_y      (tap_y)
    );

    xpic_regressor_history #(.LANES(LANES)) u_history (
        .clk        (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .slot_tick  (slot_tick),
        .deskewed_x (deskewed_x),
        .deskewed_y (deskewed_y),
        .window     (window)
    );

    // ------------------------------------------------------------------------
    // Butterfly and coefficients
    // ------------------------------------------------------------------------

    logic [863:0]         coeffs;
    logic [55:0]          branch_sum;
    logic                 coeff_wr_valid;
    logic                 coeff_wr_restart;
    logic                 coeff_wr_row;
    logic [2:0]           coeff_wr_group;
    logic [LANES*36-1:0]  coeff_wr_data;

    xpic_butterfly #(.LANES(LANES)) u_butterfly (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .slot_tick  (slot_tick),
        .tap_x      (tap_x),
        .tap_y      (tap_y),
        .coeffs     (coeffs),
        .branch_sum (branch_sum)
    );

    xpic_coeff_bank #(.LANES(LANES)) u_coeffs (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .coeff_wr_valid   (coeff_wr_valid),
        .coeff_wr_restart (coeff_wr_restart),
        .coeff_wr_row     (coeff_wr_row),
        .coeff_wr_group   (coeff_wr_group),
        .coeff_wr_data    (coeff_wr_data),
        .coeffs           (coeffs)
    );

    // ------------------------------------------------------------------------
    // Carrier recovery
    // ------------------------------------------------------------------------

    logic        sym_known;
    logic        sym_update;
    logic        sym_search;
    logic        sym_acquire;
    logic        sym_lost;
    logic [1:0]  sym_code_x;
    logic [1:0]  sym_code_y;
    logic [31:0] z_x;
    logic [31:0] z_y;
    logic [23:0] error_x;
    logic [23:0] error_y;
    logic [23:0] phasor_x;
    logic [23:0] phasor_y;
    logic [19:0] soft_x;
    logic [19:0] soft_y;
    logic        frame_loss_strobe;

    xpic_carrier #(
        .LANES    (LANES),
        .OFFSET   (G),
        .REG_ADDR (10'h220)
    ) u_carrier_x (
        .clk               (core_clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .scrub             (scrub),
        .write_copy        (write_copy),
        .slot_tick         (slot_tick),
        .branch_sum        (branch_sum),
        .sym_known         (sym_known),
        .sym_search        (sym_search),
        .sym_acquire       (sym_acquire),
        .sym_code          (sym_code_x),
        .control_decision  (control_decision),
        .control_carrier   (control_carrier),
        .frame_loss_strobe (frame_loss_strobe),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_rdata         (carrier_x_rdata),
        .z                 (z_x),
        .error             (error_x),
        .phasor            (phasor_x),
        .soft_symbol       (soft_x),
        .upset             (carrier_x_upset)
    );

    xpic_carrier #(
        .LANES    (LANES),
        .OFFSET   (2 * G),
        .REG_ADDR (10'h221)
    ) u_carrier_y (
        .clk               (core_clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .scrub             (scrub),
        .write_copy        (write_copy),
        .slot_tick         (slot_tick),
        .branch_sum        (branch_sum),
        .sym_known         (sym_known),
        .sym_search        (sym_search),
        .sym_acquire       (sym_acquire),
        .sym_code          (sym_code_y),
        .control_decision  (control_decision),
        .control_carrier   (control_carrier),
        .frame_loss_strobe (frame_loss_strobe),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_rdata         (carrier_y_rdata),
        .z                 (z_y),
        .error             (error_y),
        .phasor            (phasor_y),
        .soft_symbol       (soft_y),
        .upset             (carrier_y_upset)
    );

    // ------------------------------------------------------------------------
    // Update engine
    // ------------------------------------------------------------------------

    xpic_lms_update #(.LANES(LANES)) u_update (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .scrub            (scrub),
        .write_copy       (write_copy),
        .slot_tick        (slot_tick),
        .error_x          (error_x),
        .error_y          (error_y),
        .phasor_x         (phasor_x),
        .phasor_y         (phasor_y),
        .sym_update       (sym_update),
        .sym_lost         (sym_lost),
        .control_adapt    (control_adapt),
        .window           (window),
        .coeffs           (coeffs),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_rdata        (update_rdata),
        .coeff_wr_valid   (coeff_wr_valid),
        .coeff_wr_restart (coeff_wr_restart),
        .coeff_wr_row     (coeff_wr_row),
        .coeff_wr_group   (coeff_wr_group),
        .coeff_wr_data    (coeff_wr_data),
        .upset            (update_upset)
    );

    // ------------------------------------------------------------------------
    // Frame tracker and references
    // ------------------------------------------------------------------------

    logic        ref_read;
    logic [7:0]  ref_word;
    logic [31:0] ref_data_x;
    logic [31:0] ref_data_y;

    xpic_frame_tracker #(.LANES(LANES)) u_frames (
        .clk               (core_clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .scrub             (scrub),
        .write_copy        (write_copy),
        .slot_tick         (slot_tick),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_rdata         (frames_rdata),
        .z_x               (z_x),
        .z_y               (z_y),
        .control_pilots    (control_pilots),
        .ref_read          (ref_read),
        .ref_word          (ref_word),
        .ref_data_x        (ref_data_x),
        .ref_data_y        (ref_data_y),
        .sym_known         (sym_known),
        .sym_update        (sym_update),
        .sym_search        (sym_search),
        .sym_acquire       (sym_acquire),
        .sym_lost          (sym_lost),
        .sym_code_x        (sym_code_x),
        .sym_code_y        (sym_code_y),
        .frame_loss_strobe (frame_loss_strobe),
        .upset             (frames_upset)
    );

    xpic_reference_memory u_refs (
        .clk          (core_clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .track_read   (ref_read),
        .track_word   (ref_word),
        .track_data_x (ref_data_x),
        .track_data_y (ref_data_y),
        .ref_request  (ref_request),
        .ref_write    (ref_write),
        .ref_address  (ref_address),
        .ref_wdata    (ref_wdata),
        .ref_ack      (ref_ack),
        .ref_rdata    (ref_rdata)
    );

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    xpic_output_buffer #(.LANES(LANES)) u_out (
        .clk              (core_clk),
        .core_reset       (core_reset),
        .sync_rst_n       (core_sync_rst_n),
        .scan_en          (scan_en),
        .slot_tick        (slot_tick),
        .soft_x           (soft_x),
        .soft_y           (soft_y),
        .dec_ready        (dec_ready),
        .dec_valid        (dec_valid),
        .dec_data_x       (dec_data_x),
        .dec_data_y       (dec_data_y),
        .credit_available (credit_available),
        .upset            (out_upset)
    );

endmodule
