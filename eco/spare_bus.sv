// ============================================================================
// spare_bus.sv   Threshold register decode beside the register bus
// ============================================================================

module spare_bus (
    input  logic [9:0] reg_addr,
    input  logic       reg_write,
    input  logic       reg_read,
    output logic       write_select,
    output logic       read_select
);

    localparam logic [9:0] THRESHOLD_ADDR = 10'h231;

    logic selected;

    assign selected     = reg_addr == THRESHOLD_ADDR;
    assign write_select = reg_write && selected;
    assign read_select  = reg_read && selected;

endmodule
