# ============================================================================
# func.sdc   Functional mode, core at 140 MHz, ring at 50 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 7.142
set ring_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source constraints/common.tcl

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan and the reset bypass are off in functional operation. Mode shift
# times scan_en and the bypassed resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
source constraints/links.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max 2.9 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.9 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay  {*}$ring_outside -max 9.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 9.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
source constraints/async.tcl
