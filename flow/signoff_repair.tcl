# ============================================================================
# signoff_repair.tcl   Near-failing paths repaired on extracted wires
# ============================================================================
# Reads the routed database and the sign-off's extracted parasitics of it.
# The logic cells of paths within the margin may be resized or buffered,
# and no other cell moves. With no such path nothing is written.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(XPIC_ROOT)/flow/fastroute.tcl

puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Paths within the margin
# ----------------------------------------------------------------------------
# The flow times long wires on its own estimate, which read the carrier's
# sine lookup 0.4 ns faster than sign-off. A late change routed beside such
# a path can take tens of picoseconds from it, and a metal-only change
# cannot resize a cell, so the base keeps this margin on the sign-off's
# extraction. Flip-flops, clock cells and spares stay as they are.
set margin 0.15
set free {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    puts "repair: path to [get_full_name [get_property $path endpoint]],\
          slack [format %.4f [get_property $path slack]]"
    foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name   [get_full_name $inst]
        set master [[[$block findInst $name] getMaster] getName]
        if {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $master]} continue
        if {[string match clkbuf_* $name] || [string match spare_* $name]} continue
        dict set free $name 1
    }
}
if {[dict size $free] == 0} {
    puts "repair: no path within $margin ns, the layout stands"
    exit 0
}
puts "repair: [dict size $free] cells on paths within $margin ns"

set locations {}
set masters {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] { $net setDoNotTouch 1 }
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
        $inst setDoNotTouch 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 0 }
    }
}
repair_timing -setup -setup_margin $margin -repair_tns 100
repair_timing -hold -hold_margin 0.05
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

proc moved_cells {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::locations $name] && [dict get $::locations $name] ne [$inst getLocation] &&
            ![dict exists $::free $name]} {
            puts "repair: $name moved from [dict get $::locations $name] to [$inst getLocation]"
            incr moved
        }
    }
    return $moved
}
puts "repair: [llength $changed] cells added or resized"
if {[moved_cells] > 0} { error "repair: a cell off the repaired paths moved" }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "repair: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Layer hops first, diodes on what they leave, with every other cell locked,
# for three rounds at most. A violation left after them stops the run.
set violations [check_antennas]
puts "repair: $violations antenna violations after routing"
set antenna_rounds 3
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {$round == 1} {
        repair_antennas -ratio_margin 10
    } else {
        repair_antennas -ratio_margin 10 -diode_only
    }
    foreach inst $held { $inst setPlacementStatus PLACED }
    detailed_route -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    puts "repair: antenna round $round, $violations antenna violations left"
    if {[moved_cells] > 0} { error "repair: the antenna repair moved a cell" }
}
if {$violations > 0} {
    error "repair: $violations antenna violations left after $antenna_rounds rounds"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

write_db $::env(OUT_ODB)
