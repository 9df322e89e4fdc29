# ============================================================================
# clock_report.tcl   Clock latency, skew and gate enables of one mode and corner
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

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
# Each gate's enable is checked against the clock at the gate's own pin. An
# unconstrained enable or a missing gate check fails the report.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} {
    puts "MISS  no clock gate found"
    exit 1
}

set failures 0
set worst_setup 1e30
set worst_hold 1e30
puts [format "%-48s  %9s  %9s" "clock gate" "setup ns" "hold ns"]
foreach gate [lsort [lmap cell $gates {get_full_name $cell}]] {
    set pin [get_pins $gate/GATE]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] ||
        abs($setup) > 1e6 || abs($hold) > 1e6} {
        puts "MISS  $gate: enable not timed (setup $setup, hold $hold)"
        incr failures
        continue
    }
    puts [format "%-48s  %9.3f  %9.3f" $gate $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < 0 || $hold < 0} {
        puts "MISS  $gate: enable misses its gate check"
        incr failures
    }
}
puts [format "clock gate enables: %d gates, worst setup %.3f ns, worst hold %.3f ns" \
    [llength $gates] $worst_setup $worst_hold]
if {$failures > 0} {
    exit 1
}
