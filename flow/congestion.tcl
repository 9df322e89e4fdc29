# ============================================================================
# congestion.tcl   Trial global route of a placed layout
# ============================================================================
# The result is not kept: the route only measures overflow by layer and
# writes the congested regions.
read_db $::env(ODB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [info script]]/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(CONGESTION) -verbose
