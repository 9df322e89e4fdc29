# ============================================================================
# async.tcl   Asynchronous resets and clock-domain crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously at its pin and released through its
# own two-stage synchronizer, so its path from the pin is bounded to one
# period of its clock and has no removal check. Recovery and removal after
# the synchronizer are timed on the clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends at a request,
# acknowledge or reset-state synchronizer, or at a copy of the held address,
# write data or read data, which stays stable for the whole handshake. Each
# direction is bounded to one period of the capturing clock, so the held
# values settle before the synchronized request or acknowledge that loads
# them, and the hold check, which means nothing here, is removed.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $ring_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
