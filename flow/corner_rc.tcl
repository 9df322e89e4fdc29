# ============================================================================
# corner_rc.tcl   Wire RC of each corner as sign-off extracts it
# ============================================================================
# The platform gives one RC for every corner. Sign-off extracts the slow
# corner at 1.12 and the fast one at 0.88 times the nominal capacitance, so
# the flow's fast estimate overstated hold by up to 0.09 ns at the SRAM
# inputs, and repair stopped short. The platform's layer values are read
# here and scaled for each corner.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set rc_scales {slow 1.12 fast 0.88}
set rc_count 0
foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        foreach {corner scale} $rc_scales {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        incr rc_count
    } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        foreach {corner scale} $rc_scales {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        incr rc_count
    }
}
if {$rc_count < 7} {
    error "corner_rc: only $rc_count layer and wire values read from the platform"
}
