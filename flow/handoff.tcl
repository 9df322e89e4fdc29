# ============================================================================
# handoff.tcl   Hand-off views of the routed block
# ============================================================================
# Reads ODB, SPEF, LIBS (one corner), CORNER, MODE, VIEWS and PART. PART
# "layout" writes the LEF abstract, the netlist and the mode's SDC. PART
# "timing" writes the corner's Liberty view; each corner runs in a session
# of its own, so that no corner's delays enter another's view.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

if {$::env(PART) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/xpic.lef
    write_verilog $::env(VIEWS)/xpic.v
    write_sdc $::env(VIEWS)/xpic_$::env(MODE).sdc
    exit
}

# The model would count the driving cell into every arc, which a
# neighbour's own driver then counts again.
set_input_transition 0.0 [all_inputs]
write_timing_model -library_name xpic_$::env(CORNER) $::env(VIEWS)/xpic_$::env(CORNER).lib
