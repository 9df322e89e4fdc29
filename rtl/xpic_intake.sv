// ============================================================================
// xpic_intake.sv   Four-sample intake FIFO on the front-end link
// ============================================================================

module xpic_intake (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        sync_rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] slot_tick,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        fe_valid,
    input  logic [23:0] fe_data_x,
    input  logic [23:0] fe_data_y,
    output logic        fe_ready,
    output logic [47:0] pair_x,
    output logic [47:0] pair_y,
    output logic        pair_available,
    output logic        upset
);

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    logic       start;
    logic       push;
    logic [2:0] count_q;
    logic [2:0] count_d;
    logic       count_upset;

    assign start = slot_tick[0];
    assign push  = fe_valid & fe_ready;

    always_comb begin
        count_d = count_q;
        if (push) begin
            count_d = count_d + 3'd1;
        end
        if (start) begin
            count_d = count_d - 3'd2;
        end
        if (core_reset) begin
            count_d = 3'd0;
        end
    end

    xpic_triple #(
        .WIDTH  (3)
    ) u_count (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (count_d),
        .q      (count_q),
        .upset  (count_upset)
    );

    // The scheduler sees the registered count, so fe_valid reaches only the
    // intake registers beside the north pins. A push counts toward a slot
    // start one cycle later.
    assign pair_available = (count_q >= 3'd2);

    // fe_ready also clears at once from the reset synchronizer, so the link
    // stops in the cycle in which the reset is asserted at the pin.
    always_ff @(posedge clk or negedge sync_rst_n) begin
        if (!sync_rst_n) begin
            fe_ready <= 1'b0;
        end else begin
            fe_ready <= (count_d <= 3'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Sample storage
    // ------------------------------------------------------------------------

    logic [3:0]       write_select_q;
    logic [3:0][47:0] entry_q;
    logic             read_upper_q;
    logic             write_select_upset;
    logic             read_upper_upset;

    xpic_triple #(
        .WIDTH  (4),
        .RESET  (4'b0001)
    ) u_write_select (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (push ? {write_select_q[2:0], write_select_q[3]} : write_select_q),
        .q      (write_select_q),
        .upset  (write_select_upset)
    );

    // The free entry at the write pointer loads in every cycle, so fe_valid
    // reaches only the pointer, the count and fe_ready. Its gate opens on
    // registers alone.
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic entry_clk;
        logic entry_enable;

        assign entry_enable = fe_ready & write_select_q[e];

        xpic_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (entry_enable) begin
                entry_q[e] <= {fe_data_x, fe_data_y};
            end
        end
    end

    xpic_triple #(
        .WIDTH  (1)
    ) u_read_upper (
        .clk    (clk),
        .reset  (core_reset),
        .enable (1'b1),
        .load   (3'b111),
        .d      (read_upper_q ^ start),
        .q      (read_upper_q),
        .upset  (read_upper_upset)
    );

    always_ff @(posedge clk) begin
        upset <= ~core_reset & (count_upset | write_select_upset | read_upper_upset);
    end

    // ------------------------------------------------------------------------
    // Head pair
    // ------------------------------------------------------------------------

    logic [47:0] first_sample;
    logic [47:0] second_sample;

    assign first_sample  = read_upper_q ? entry_q[2] : entry_q[0];
    assign second_sample = read_upper_q ? entry_q[3] : entry_q[1];

    assign pair_x = {first_sample[47:24], second_sample[47:24]};
    assign pair_y = {first_sample[23:0], second_sample[23:0]};

endmodule
