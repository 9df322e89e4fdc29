# ============================================================================
# scan_stitch.tcl   Nine scan chains stitched by placement
# ============================================================================
# Chains 0 to 7 take the core_clk flops and chain 8 the ring_clk flops.
# The core flops are cut into eight bands of equal count, from the south
# up. Each chain runs west along the upper half of its band and back east
# along the lower half, so both of its ends lie near the east edge.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The pins are fixed, so the flow skips its own placement here. A quick
# wire-length placement gives the flops their places for the chain order.
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density [place_density_with_lb_addon] -skip_io
}

proc report_utilization {label} {
    set block [ord::get_db_block]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    puts [format "Utilization at the first placement, %s: %.2f%% (%.0f um2 of cells and macros)" $label \
              [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}] \
              [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]]
}

report_utilization "without spares"
source [file dirname [info script]]/copy_fences.tcl
source [file dirname [info script]]/spares.tcl
report_utilization "with spares"

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through buffers, inverters and clock
# gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default  { error "[$inst getName]: clock pin reaches neither core_clk nor ring_clk" }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc snake {entries} {
    set by_y  [lsort -integer -index 2 $entries]
    set half  [expr {[llength $by_y] / 2}]
    set lower [lrange $by_y 0 [expr {$half - 1}]]
    set upper [lrange $by_y $half end]
    set order [concat [lsort -integer -decreasing -index 1 $upper] [lsort -integer -index 1 $lower]]
    set order [lmap entry $order {lindex $entry 0}]

    # A chain must not end on the first stage of a synchronizer, which the
    # crossing checks refuse. Such a flop moves further up the chain.
    set last [expr {[llength $order] - 1}]
    for {set at $last} {$at > 0 && [string match *stage1_q* [[lindex $order $at] getName]]} {incr at -1} {}
    if {$at != $last} {
        set flop  [lindex $order $at]
        set order [linsert [lreplace $order $at $at] end $flop]
    }
    return $order
}

set chains {}
set by_y  [lsort -integer -index 2 $core_flops]
set count [llength $by_y]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last  [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [snake [lrange $by_y $first $last]]
}
lappend chains [snake $ring_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL. Each gets a net of its own from
# the last flop, and a tie cell left without loads goes.
proc drive_output {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts "Scan chains"
set index 0
foreach order $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    drive_output "scan_out\[$index\]" $previous

    set first [lindex $order 0]
    set last  [lindex $order end]
    puts [format "  chain %d  %-8s %5d flops  %s ... %s" $index \
              [expr {$index < 8 ? "core_clk" : "ring_clk"}] [llength $order] [$first getName] [$last getName]]
    puts $record "chain $index [expr {$index < 8 ? "core_clk" : "ring_clk"}] [llength $order]"
    foreach inst $order {
        puts $record "  [$inst getName]"
    }
    incr index
}
close $record

# ----------------------------------------------------------------------------
# Chain positions of the coefficient write
# ----------------------------------------------------------------------------
# The late change adds flops to this module, so their neighbours in the
# chains are recorded.
set record [open $::env(RESULTS_DIR)/coeff_write_chain.txt w]
puts $record [format "%-6s %-9s %-8s %s" chain position of flop]
set index 0
foreach order $chains {
    set position 0
    foreach inst $order {
        if {[string match u_update.u_coeff_write.* [$inst getName]]} {
            puts $record [format "%-6d %-9d %-8d %s" $index $position [llength $order] [$inst getName]]
        }
        incr position
    }
    incr index
}
close $record
