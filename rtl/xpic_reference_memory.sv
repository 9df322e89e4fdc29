// ============================================================================
// xpic_reference_memory.sv   Reference code memories of both polarizations
// ============================================================================

module xpic_reference_memory (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        track_read,
    input  logic [7:0]  track_word,
    output logic [31:0] track_data_x,
    output logic [31:0] track_data_y,
    input  logic        ref_request,
    input  logic        ref_write,
    input  logic [8:0]  ref_address,
    input  logic [31:0] ref_wdata,
    output logic        ref_ack,
    output logic [31:0] ref_rdata
);

    // ------------------------------------------------------------------------
    // Ring access slot
    // ------------------------------------------------------------------------

    // The tracker's read owns the pins in the cycle in which a slot starts,
    // and a ring access waits for the next cycle
    logic       pending_q;
    logic       issue;
    logic [2:0] issued_q;

    assign issue = (pending_q | ref_request) & ~track_read;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pending_q <= 1'b0;
            issued_q  <= 3'd0;
            ref_ack   <= 1'b0;
        end else begin
            pending_q <= (pending_q | ref_request) & track_read;
            issued_q  <= {issued_q[1:0], issue};
            ref_ack   <= issued_q[2];
        end
    end

    // ------------------------------------------------------------------------
    // SRAM pin registers
    // ------------------------------------------------------------------------

    logic       x_men_q;
    logic       x_wen_q;
    logic       x_ren_q;
    logic [7:0] x_addr_q;
    logic       y_men_q;
    logic       y_wen_q;
    logic       y_ren_q;
    logic [7:0] y_addr_q;
    logic       x_issue;
    logic       y_issue;

    assign x_issue = issue & ~ref_address[8];
    assign y_issue = issue & ref_address[8];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            x_men_q <= 1'b0;
            x_wen_q <= 1'b0;
            x_ren_q <= 1'b0;
            y_men_q <= 1'b0;
            y_wen_q <= 1'b0;
            y_ren_q <= 1'b0;
        end else begin
            x_men_q <= track_read | x_issue;
            x_wen_q <= x_issue & ref_write;
            x_ren_q <= track_read | (x_issue & ~ref_write);
            y_men_q <= track_read | y_issue;
            y_wen_q <= y_issue & ref_write;
            y_ren_q <= track_read | (y_issue & ~ref_write);
        end
    end

    always_ff @(posedge clk) begin
        if (track_read) begin
            x_addr_q <= track_word;
            y_addr_q <= track_word;
        end else if (issue) begin
            x_addr_q <= ref_address[7:0];
            y_addr_q <= ref_address[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Macros and read registers
    // ------------------------------------------------------------------------

    logic [31:0] x_dout;
    logic [31:0] y_dout;

    // The write data register of the core side holds for the whole access
    // and drives the data pins directly
    xpic_sram_256x32 u_sram_x (
        .clk  (clk),
        .men  (x_men_q),
        .wen  (x_wen_q),
        .ren  (x_ren_q),
        .addr (x_addr_q),
        .din  (ref_wdata),
        .dout (x_dout)
    );

    xpic_sram_256x32 u_sram_y (
        .clk  (clk),
        .men  (y_men_q),
        .wen  (y_wen_q),
        .ren  (y_ren_q),
        .addr (y_addr_q),
        .din  (ref_wdata),
        .dout (y_dout)
    );

    // A macro's output changes only after an edge that samples MEN and REN
    // high, so each read register loads in the cycle after such an edge
    logic x_read_done_q;
    logic y_read_done_q;
    logic x_read_clk;
    logic y_read_clk;
    logic ring_read_clk;

    always_ff @(posedge clk) begin
        x_read_done_q <= x_men_q & x_ren_q;
        y_read_done_q <= y_men_q & y_ren_q;
    end

    xpic_clock_gate u_gate_x_read (
        .clk         (clk),
        .enable      (x_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (x_read_clk)
    );

    xpic_clock_gate u_gate_y_read (
        .clk         (clk),
        .enable      (y_read_done_q),
        .test_enable (scan_en),
        .gated_clk   (y_read_clk)
    );

    always_ff @(posedge x_read_clk) begin
        track_data_x <= x_dout;
    end

    always_ff @(posedge y_read_clk) begin
        track_data_y <= y_dout;
    end

    xpic_clock_gate u_gate_ring_read (
        .clk         (clk),
        .enable      (issued_q[2]),
        .test_enable (scan_en),
        .gated_clk   (ring_read_clk)
    );

    // Ring read data leaves the read register in the third cycle after issue
    always_ff @(posedge ring_read_clk) begin
        if (issued_q[2]) begin
            ref_rdata <= ref_address[8] ? track_data_y : track_data_x;
        end
    end

endmodule
