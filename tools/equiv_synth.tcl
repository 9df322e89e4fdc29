# ============================================================================
# equiv_synth.tcl   Synthesis that also writes stages for eqcheck
# ============================================================================
# The stages guide the proof and leave the netlist unchanged, so the
# netlist of this run must equal the flow's byte for byte. The thread count
# only changes the run time.
rename synthesize synthesize_plain
proc synthesize {args} {
    set like {}
    if {[info exists ::env(XPIC_LIKE)]} {
        set like [list -like $::env(XPIC_LIKE)]
    }
    synthesize_plain -stages $::env(XPIC_STAGES) {*}$like {*}$args
    if {[info exists ::env(XPIC_CHOICES)]} {
        report_choices > $::env(XPIC_CHOICES)
    }
}

rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain [expr {min($count, $::env(XPIC_THREADS))}]
}

source $::env(XPIC_ROOT)/tools/synth.tcl
