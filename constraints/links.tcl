# ============================================================================
# links.tcl   Front-end, decoder and ring port delays
# ============================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Front-end link (core_clk)
# ----------------------------------------------------------------------------
set fe_inputs [get_ports {fe_valid fe_data_x[*] fe_data_y[*]}]
set_input_delay  {*}$core_outside -max 2.9 $fe_inputs
set_input_delay  {*}$core_outside -min 0.0 $fe_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports fe_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fe_ready]

# ----------------------------------------------------------------------------
# Decoder link (core_clk)
# ----------------------------------------------------------------------------
set dec_outputs [get_ports {dec_valid dec_data_x[*] dec_data_y[*]}]
set_input_delay  {*}$core_outside -max 3.2 [get_ports dec_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 3.2 $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 9.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 9.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
