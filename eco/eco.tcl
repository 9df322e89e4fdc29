# ============================================================================
# eco.tcl   Late change applied to the routed base
# ============================================================================
# Reads the routed base and the cones that cone.py wrote, and writes the
# routed ECO database and its scan chains. No base cell is moved.

read_db $::env(BASE_ODB)
source $::env(ECO_DATA)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(XPIC_ROOT)/flow/fastroute.tcl

# The database escapes the brackets of a name and keeps the register's
# type after a dollar sign.
proc key {name} {
    lindex [split [string map {\\ ""} $name] "$"] 0
}

set base {}
set locations {}
foreach inst [$block getInsts] {
    dict set base [key [$inst getName]] $inst
    dict set locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] eco_tie]
set added [list $tie]
set nets {}
set touched {}

proc eco_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ \\ _} $name]"]
        dict set nets $name $net
    }
    dict get $nets $name
}

foreach {name leaf} $eco_boundary {
    switch [lindex $leaf 0] {
        tie {
            if {[lindex $leaf 1] != 1} { error "eco: tie low at $name" }
            set net [eco_net $name]
            [$tie findITerm L_HI] connect $net
        }
        port {
            set net [$block findNet [lindex $leaf 1]]
            if {$net eq "NULL"} { error "eco: no port net [lindex $leaf 1]" }
            dict set nets $name $net
        }
        cell {
            lassign $leaf kind cell pin
            if {![dict exists $base $cell]} continue
            set iterm [[dict get $base $cell] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $cell/$pin has no net" }
            dict set nets $name [$iterm getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# A register that the base has keeps its place and output net and takes
# the new data input. A new one is its scan twin, named as synthesis named
# it, and joins a clock leaf and a chain below.
set old_inputs {}
set new_flops {}
foreach register $eco_registers {
    lassign $register name master pins
    if {[dict exists $base [key $name]]} {
        set inst [dict get $base [key $name]]
        set iterm [$inst findITerm D]
        lappend old_inputs [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [eco_net [dict get $pins D]]
        lappend touched [eco_net [dict get $pins D]]
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster [string map {sg13g2_ sg13g2_s} $master]] \
                  [string map {[ \\[ ] \\]} $name]]
    dict set base [key $name] $inst
    lappend new_flops $inst
    lappend added $inst
    foreach {pin net} $pins {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [eco_net $net]
    }
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------
set count 0
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[incr count]"]
    lappend added $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
}
puts "eco: [llength $added] cells added, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# The old data inputs of the changed registers are swept back to the first
# cell that still has another load.
set removed 0
set work $old_inputs
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    if {[$net getBTerms] ne ""} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} { lappend work [$input getName] }
    }
    puts "eco: removed [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "eco: $removed dead cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells it connects to, held
# within reach of the changed registers, and is then legalized with every
# base cell locked.
set anchor_x 0
set anchor_y 0
set anchors 0
foreach register $eco_registers {
    set inst [dict get $base [key [lindex $register 0]]]
    if {![dict exists $locations [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
    incr anchors
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
puts [format "eco: cells placed about %.1f %.1f um" [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
foreach inst $added { $inst setLocation $anchor_x $anchor_y }


set reach [expr {60 * $dbu}]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr pins
            }
        }
        if {$pins} {
            set x [expr {min(max(int($sum_x / $pins), $anchor_x - $reach), $anchor_x + $reach)}]
            set y [expr {min(max(int($sum_y / $pins), $anchor_y - $reach), $anchor_y + $reach)}]
            $inst setLocation $x $y
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} { incr moved }
}
puts "eco: $moved base cells moved"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each new flop joins the nearest leaf of core_clk that no clock gate
# drives, that clocks registers alone and that has fewer than eight sinks.
# A leaf that feeds a clock gate or an SRAM is taken at an earlier point of
# the tree, and a flop on it would be clocked early.
proc gated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 1 }
        set net [$input getNet]
    }
    return 1
}

proc registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*core_clk [$net getName]] || [gated $net] || ![registers_only $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list $net {*}[[$iterm getInst] getLocation]] }
    }
}
foreach flop $new_flops {
    lassign [$flop getLocation] flop_x flop_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net x y
        if {[llength [$net getITerms]] - 1 >= 8} continue
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no ungated leaf with room for [$flop getName]" }
    [$flop findITerm CLK] connect $best
    lappend touched $best
    puts [format "eco: clock %s on %s (%d sinks)" [$flop getName] [$best getName] \
              [expr {[llength [$best getITerms]] - 1}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each new flop goes into the shortest core chain, ahead of that chain's
# flop nearest to it, so the chains stay within one flop of each other.
set chains {}
set chain -1
set domains {}
foreach line [split [read [open $::env(CHAINS)]] "\n"] {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain domain]} {
        dict set chains $chain {}
        dict set domains $chain $domain
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}

foreach flop $new_flops {
    set shortest 1e9
    dict for {chain flops} $chains {
        if {[dict get $domains $chain] eq "core_clk"} { set shortest [expr {min($shortest, [llength $flops])}] }
    }
    lassign [$flop getLocation] flop_x flop_y
    set best_distance 1e12
    dict for {chain flops} $chains {
        if {[dict get $domains $chain] ne "core_clk" || [llength $flops] != $shortest} continue
        for {set position 1} {$position < [llength $flops]} {incr position} {
            lassign [[$block findInst [lindex $flops $position]] getLocation] x y
            set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $chain $position]
            }
        }
    }
    lassign $best chain position
    set next [$block findInst [lindex [dict get $chains $chain] $position]]
    set scan_input [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_input
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    lappend touched $scan_input [[$flop findITerm Q] getNet] [[$next findITerm SCE] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] $position [$flop getName]]
    puts [format "eco: scan %s into chain %d at %d, %.1f um from its successor" \
              [$flop getName] $chain $position [expr {$best_distance / double($dbu)}]]
}

set record [open $::env(OUT_CHAINS) w]
dict for {chain flops} $chains {
    puts $record "chain $chain [dict get $domains $chain] [llength $flops]"
    foreach name $flops { puts $record "  $name" }
}
close $record

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The cones hang on base nets that were buffered for their old loads, and
# their gates keep the sizes of a netlist that knew no wires. Repair runs
# on the whole block as in the flow, and only the cells that it adds or
# resizes are legalized again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Every base cell and net is held, but the nets of the change and the base
# nets that its cones load, so that repair touches nothing else.
set touched [lsort -unique [lmap net $touched {$net getName}]]
set open_nets {}
foreach name $touched { dict set open_nets $name 1 }
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set open_nets [[$iterm getNet] getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]]} { $net setDoNotTouch 1 }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[lsearch -exact $added $inst] < 0} { $inst setDoNotTouch 1 }
}
repair_design -cap_margin 20 -slew_margin 20
# The margin stands for the derating and the routed wires that sign-off
# sees and this placement estimate does not: with 0.1 ns the skip flag
# still missed setup by 0.42 ns at sign-off.
repair_timing -setup -setup_margin 0.6 -repair_tns 100
repair_timing -hold -hold_margin 0.05
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

set locked {}
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
        incr repaired
        $inst setPlacementStatus PLACED
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr repaired
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} { incr moved }
}
puts "eco: repair added or resized $repaired cells, $moved base cells moved"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
        }
    }
}
set touched [lmap name [lsort -unique $touched] {expr {[$block findNet $name] eq "NULL" ? [continue] : [$block findNet $name]}}]
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength [lsort -unique $touched]] nets touched, $rerouted of them unrouted again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
write_db $::env(OUT_ODB)

# Cells of the change, for the repair on extracted wires
set record [open $::env(OUT_CELLS) w]
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    puts $record [$inst getName]
}
close $record
