# ============================================================================
# clock_report.tcl   Clock latency and skew of one mode and corner
# ============================================================================
# Reads ODB, SDC, LIBS (Liberty files of one corner), SPEF, MODE and CORNER.
# The figures cover every clock sink, SRAM clock pins included, where the
# sign-off figures count only the block's own registers.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set clocks [lsort [lmap clock [all_clocks] {get_property $clock full_name}]]
if {[llength $clocks] == 0} {
    puts "MISS  $::env(MODE) $::env(CORNER): no clock defined"
    exit 1
}

puts "mode $::env(MODE) corner $::env(CORNER)"
foreach name $clocks {
    set sinks [llength [all_registers -clock $name -clock_pins]]
    if {$sinks == 0} {
        puts "MISS  clock $name reaches no register"
        exit 1
    }
    puts "clock $name: $sinks register clock pins"
    report_clock_latency -clocks [get_clocks $name] -include_internal_latency -digits 3
    report_clock_skew -clock [get_clocks $name] -digits 3
}
