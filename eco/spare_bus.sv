// ============================================================================
// spare_bus.sv   Threshold register decode beside the register bus
// ============================================================================

module spare_bus (
    input  logic [9:0] reg_addr,
    input  logic [2:0] state_a,
    input  logic [2:0] state_b,
    input  logic [2:0] state_c,
    input  logic       write_a,
    input  logic       write_b,
    input  logic       write_c,
    input  logic [1:0] inject_a,
    input  logic [1:0] inject_b,
    input  logic [1:0] inject_c,
    output logic [2:0] load,
    output logic       read_select
);

    localparam logic [9:0] THRESHOLD_ADDR = 10'h231;
    localparam logic [2:0] STATE_STROBE   = 3'd1;

    logic [2:0] state;
    logic       write;
    logic [1:0] inject;
    logic       strobe;
    logic       selected;
    logic [2:0] write_copy;

    // The bus controller's strobes and UPSET_INJECT's copy select, decoded
    // from the votes of their copies as the register bus decodes them
    assign state  = (state_a & state_b) | (state_b & state_c) | (state_a & state_c);
    assign write  = (write_a & write_b) | (write_b & write_c) | (write_a & write_c);
    assign inject = (inject_a & inject_b) | (inject_b & inject_c) | (inject_a & inject_c);
    assign strobe = state == STATE_STROBE;

    assign write_copy = {3{inject == 2'd0}} | {inject == 2'd3, inject == 2'd2, inject == 2'd1};

    assign selected    = reg_addr == THRESHOLD_ADDR;
    assign load        = {3{strobe && write && selected}} & write_copy;
    assign read_select = strobe && !write && selected;

endmodule
