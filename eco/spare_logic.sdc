# ============================================================================
# spare_logic.sdc   Timing of the late change logic for its mapping
# ============================================================================
# The inputs come from registers of the base and the outputs go to flop
# data pins. The input delay allows for clock to output and the wire from
# the fence's registers.

create_clock -name core_clk -period 7.142
set_input_delay 1.2 -clock core_clk [all_inputs]
set_output_delay 0.6 -clock core_clk [all_outputs]
