# ============================================================================
# common.tcl   Uncertainty, derates and port electrical settings
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# The neighbours' port cells are not known yet. A mid-size buffer on every
# input, clocks included, and one buffer input plus about 50 um of wire on
# every output stand in for them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
