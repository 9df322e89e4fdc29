// ============================================================================
// xpic_triple.sv   Register held in three voted copies
// ============================================================================

module xpic_triple #(
    parameter int               WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             enable,
    input  logic [2:0]       load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q,
    output logic             upset
);

    // Kept apart, so that synthesis cannot merge the copies into one
    (* keep *) logic [WIDTH-1:0] copy_a;
    (* keep *) logic [WIDTH-1:0] copy_b;
    (* keep *) logic [WIDTH-1:0] copy_c;

    assign q = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

    // enable is the gate enable of the copies' clock, so a difference is
    // counted once, at the edge that mends it
    assign upset = enable & ((copy_a != copy_b) | (copy_b != copy_c));

    // A copy that is not loaded takes the vote
    always_ff @(posedge clk) begin
        if (reset) begin
            copy_a <= RESET;
            copy_b <= RESET;
            copy_c <= RESET;
        end else begin
            copy_a <= load[0] ? d : q;
            copy_b <= load[1] ? d : q;
            copy_c <= load[2] ? d : q;
        end
    end

endmodule
