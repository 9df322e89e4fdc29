// ============================================================================
// xpic_reset_sync.sv   Reset synchronizer, asynchronous assert
// ============================================================================

module xpic_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Scan test drives the reset straight from its pin. The bypass is one
    // kit multiplexer, so that synthesis builds no gates on the reset path.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2_q),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
