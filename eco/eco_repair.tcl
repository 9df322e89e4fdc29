# ============================================================================
# eco_repair.tcl   Late change repaired on extracted wires
# ============================================================================
# Reads the routed ECO database, the sign-off's extracted parasitics of it
# and the list of the change's cells. Those cells may be resized or
# buffered, and so may the logic cells of base paths that the change's
# routing left within 0.05 ns of failing. No other base cell moves.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

read_db $::env(ECO_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(XPIC_ROOT)/flow/fastroute.tcl

set own {}
set list [open $::env(ECO_CELLS)]
foreach name [split [read $list] "\n"] {
    if {$name ne ""} { dict set own $name 1 }
}
close $list
if {[dict size $own] == 0} { error "eco repair: no cell of the change listed" }

puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Base paths near failing
# ----------------------------------------------------------------------------
# The change's wires and the reroute of its neighbours move the coupling of
# base nets. A base path within the margin on these parasitics is repaired
# with the change: its logic cells may be resized or buffered. Flip-flops,
# clock cells and the change's own cells stay as they are here.
set base_margin 0.05
set base_path_cells {}
foreach path [find_timing_paths -path_delay max -slack_max $base_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    puts "eco repair: path to [get_full_name [get_property $path endpoint]],\
          slack [format %.4f [get_property $path slack]]"
    foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $own $name]} continue
        set master [[[$block findInst $name] getMaster] getName]
        if {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $master] || [string match clkbuf_* $name]} continue
        dict set base_path_cells $name 1
    }
}
puts "eco repair: [dict size $base_path_cells] base cells on paths within $base_margin ns"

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
# The first round timed the change on a placement estimate, which read the
# skip flag's path 1.3 ns faster than sign-off. These parasitics are the
# sign-off's own, so a small margin serves. The base cells are locked
# already, since the repair may shift a neighbour of a cell that it sizes
# up.
set free [dict merge $own $base_path_cells]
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
    if {![dict exists $free [$inst getName]] || [string match *u_threshold.copy_* [$inst getName]]} {
        $inst setDoNotTouch 1
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 0 }
    }
}
repair_timing -setup -setup_margin 0.15 -repair_tns 100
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

set moved 0
set path_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] &&
        ![dict exists $own $name]} {
        puts "eco repair: $name moved from [dict get $locations $name] to [$inst getLocation]"
        if {[dict exists $base_path_cells $name]} {
            incr path_moved
        } else {
            incr moved
        }
    }
}
puts "eco repair: [llength $changed] cells added or resized, $path_moved base path cells moved,\
      $moved other base cells moved"
if {$moved > 0} { error "eco repair: a base cell off the repaired paths moved" }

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
puts "eco repair: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A net of the change that runs the length of the register bus broke the
# antenna rule on the base with spares, and a rerouted base net of the
# history on the base of release 1.3. Diodes or layer hops go on such nets,
# with every other cell locked, and the nets are routed again, for three
# rounds at most. A violation left after them stops the run, unless a
# diode of the spare kit mends it.
set violations [check_antennas]
puts "eco repair: $violations antenna violations after routing"
set antenna_rounds 3
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    set before {}
    set held {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # Layer hops first; a net that they leave takes diodes
    if {$round == 1} {
        repair_antennas -ratio_margin 10
    } else {
        repair_antennas -ratio_margin 10 -diode_only
    }
    foreach inst $held { $inst setPlacementStatus PLACED }
    set diodes 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { incr diodes }
    }
    detailed_route -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    puts "eco repair: antenna round $round, $diodes diodes added, $violations antenna violations left"
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] &&
            ![dict exists $free $name]} {
            incr moved
        }
    }
    if {$moved > 0} { error "eco repair: the antenna repair moved $moved base cells" }
}

# A net that neither bridges nor diodes mend, for want of a free site beside
# its gate, takes the nearest free diode of the spare kit, whose clusters
# stand over the coefficient write, and is routed again.
set diode_reach 60.0
if {$violations > 0} {
    set spare_diodes {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_diode_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
            lappend spare_diodes $inst
        }
    }
    # The nets of the change's cells and of every cell that the repair and
    # the rounds added or resized
    set suspects $touched
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set suspects [$net getName] $net }
        }
    }
    global_route -start_incremental
    foreach net [dict values $suspects] {
        if {[check_antennas -net [$net getName]] == 0} continue
        set best ""
        set best_distance 1e30
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] gate_x gate_y
            foreach diode $spare_diodes {
                lassign [$diode getLocation] diode_x diode_y
                set distance [expr {(abs($diode_x - $gate_x) + abs($diode_y - $gate_y)) / double($dbu)}]
                if {$distance < $best_distance} {
                    set best $diode
                    set best_distance $distance
                }
            }
        }
        if {$best eq "" || $best_distance > $diode_reach} {
            puts "eco repair: no spare diode within $diode_reach um of [$net getName]"
            continue
        }
        [$best findITerm A] connect $net
        set spare_diodes [lsearch -all -inline -not -exact $spare_diodes $best]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts [format "eco repair: spare diode %s joined to %s, %.1f um from its gate" \
                  [$best getName] [$net getName] $best_distance]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    puts "eco repair: $violations antenna violations left after the spare diodes"
}
if {$violations > 0} {
    error "eco repair: $violations antenna violations left after $antenna_rounds rounds and the spare diodes"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

# ----------------------------------------------------------------------------
# Copy spacing
# ----------------------------------------------------------------------------
set copy_boxes {}
foreach inst [$block getInsts] {
    if {[regexp {u_threshold\.copy_([abc])\[} [string map {\\ ""} [$inst getName]] -> copy]} {
        dict lappend copy_boxes $copy [$inst getBBox]
    }
}
set smallest 1e30
foreach {first second} {a b a c b c} {
    foreach one [dict get $copy_boxes $first] {
        foreach other [dict get $copy_boxes $second] {
            set dx [expr {max(0, [$other xMin] - [$one xMax], [$one xMin] - [$other xMax])}]
            set dy [expr {max(0, [$other yMin] - [$one yMax], [$one yMin] - [$other yMax])}]
            set smallest [expr {min($smallest, hypot($dx, $dy) / double($dbu))}]
        }
    }
}
puts [format "eco repair: threshold copies at least %.2f um apart" $smallest]
if {$smallest < 20} { error "eco repair: threshold copies closer than 20 um" }

write_db $::env(OUT_ODB)
