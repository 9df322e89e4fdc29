# ============================================================================
# global_route.tcl   Layers, wire RC and repair margin before global routing
# ============================================================================

source $::env(XPIC_ROOT)/flow/fastroute.tcl

# The repair after global routing reads these estimates.
source $::env(XPIC_ROOT)/flow/corner_rc.tcl

# Hold repair only
# The global-route estimate puts the multiplier and rotator ends of the
# update lanes and carriers 0.4 to 0.9 ns below sign-off's extraction, and
# setup repair on it added 22,000 um2 for no setup slack at sign-off. The
# setup margin is set far below any slack, so that no end counts as failing.
set ::env(SETUP_SLACK_MARGIN) -10
