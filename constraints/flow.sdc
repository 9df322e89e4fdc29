# ============================================================================
# flow.sdc   Place-and-route constraints, functional clocks, test free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 7.142
set ring_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/common.tcl

# The SRAMs' inputs lost 0.02 to 0.07 ns of hold at the fast corner between
# the repair at global route and sign-off's extraction of the routed block.
# Their clock pins therefore take 0.05 ns more hold uncertainty than the
# rest, for the layout's repair alone.
set sram_hold_uncertainty 0.10
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins -hierarchical */A_CLK]
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# Sourced once before the tree and again after it. The second time the port
# delays count from a register near the mean clock arrival.
source constraints/links.tcl

# ----------------------------------------------------------------------------
# Scan ports and test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode are left free, so that repair also sees the shift
# paths and the bypassed resets. They take the functional scan budgets,
# which are tighter than shift needs.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_inputs   [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_outside -max 2.9 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.9 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay  {*}$ring_outside -max 9.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 9.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# The test controls are timed on core_clk alone. A ring_clk copy of their
# 9 ns delay would fall under the one-period bound from ring_clk to core_clk
# and could never be met, and the ring registers are still reached, under
# the bound from core_clk to ring_clk.
set_input_delay {*}$core_outside -max 2.9 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
source constraints/async.tcl
