# ============================================================================
# global_route.tcl   Layers and wire RC before global routing
# ============================================================================

source $::env(XPIC_ROOT)/flow/fastroute.tcl

# The repair after global routing reads these estimates.
source $::env(XPIC_ROOT)/flow/corner_rc.tcl
