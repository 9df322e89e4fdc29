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

# The Liberty view would count the SDC's driving cell into every input arc,
# which a neighbour's own driver then counts again. Setting an input
# transition does not remove it, so the command is muted for that view.
if {$::env(PART) eq "timing"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

if {$::env(PART) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/xpic.lef
    write_verilog $::env(VIEWS)/xpic.v
    write_sdc $::env(VIEWS)/xpic_$::env(MODE).sdc
    exit
}

write_timing_model -library_name xpic_$::env(CORNER) $::env(VIEWS)/xpic_$::env(CORNER).lib
