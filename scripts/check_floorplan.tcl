# ============================================================================
# check_floorplan.tcl   Floorplan, pin, macro and scan targets of a layout
# ============================================================================
# Reads DEF (the layout), FIRST_DEF (the layout at the first placement),
# CHAINS (the flow's chain file) and CONFIG (flow/config.mk). Any miss ends
# the run with exit code 1.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set misses 0
set listed 0
proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}
proc pass {text} {
    puts "ok    $text"
}

foreach name {DEF FIRST_DEF CHAINS CONFIG PENDING} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "MISS  no readable file in $name"
        exit 1
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $sram/$memory.lef
}
read_def $::env(DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The specification gives the starting utilization as 52% to whole percent,
# so the first placement must lie within half a point of it.
set utilization_low  51.5
set utilization_high 52.5

# A level whose first placement missed the window stands in the open list
# under floorplan-utilization-LEVEL, with its best figure, which the check
# still holds: a figure above it fails, and one within the window passes.
set level $::env(LEVEL)
set lanes $::env(LANES)
set utilization_listed $utilization_high
set listed_reason ""
set pending [open $::env(PENDING)]
while {[gets $pending line] >= 0} {
    if {[lindex [split [string trim $line]] 0] ne "floorplan-utilization-$level"} continue
    if {![regexp {(\d+\.\d+)%} $line -> utilization_listed]} {
        miss "the open row floorplan-utilization-$level gives no figure"
        set utilization_listed $utilization_high
    }
    set listed_reason "listed in signoff/pending"
}
close $pending
set aspect_target    4.0
set pin_edge_keepout 40.0
set side_keepout     10.0
set min_row_width    80.0
set halo             40.0
set chain_count      9

set edge_rules {
    north {core_clk core_rst_n fe_*}
    south {dec_*}
    west  {ring_clk ring_rst_n ring_in_*}
    east  {ring_out_* scan_en test_mode scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# DEF has no core box, so the core is the extent of the rows.
set rows [$block getRows]
if {![llength $rows]} {
    miss "the layout has no rows"
    exit 1
}
lassign {1e18 1e18 -1e18 -1e18} core_x0 core_y0 core_x1 core_y1
foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set die [$block getDieArea]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts "Core ([um $core_x0], [um $core_y0]) to ([um $core_x1], [um $core_y1]) um, die [um [$die dx]] x [um [$die dy]] um"

# The core is 4:1 to a site and a row.
set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
set aspect_text [format "core aspect %.4f:1 (target %.0f:1)" $aspect $aspect_target]
if {abs(($core_x1 - $core_x0) - $aspect_target * ($core_y1 - $core_y0)) > 3.78 * $aspect_target * $dbu} {
    miss $aspect_text
} else {
    pass $aspect_text
}

# ----------------------------------------------------------------------------
# Utilization at the first placement
# ----------------------------------------------------------------------------
# Only the component list of the first placement is read. Every instance,
# macros included, counts at its master's size.
set file [open $::env(FIRST_DEF)]
set section ""
set declared -1
set counted 0
set placed_area 0.0
set first_die ""
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA (.*) ;} $line -> first_die]} continue
    if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
        set section components
        continue
    }
    if {$section ne "components"} continue
    if {$line eq "END COMPONENTS"} break
    if {[regexp {^\s+- (\S+) (\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            miss "first placement: $name has the unknown master $master_name"
            continue
        }
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
        incr counted
    } elseif {![regexp {^\s+\+} $line]} {
        miss "first placement: line not understood: $line"
    }
}
close $file
set die_text [format "( %d %d ) ( %d %d )" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$declared < 0 || $counted != $declared} {
    miss "first placement: $counted components read of $declared declared"
} elseif {$first_die ne $die_text} {
    miss "first placement: die $first_die differs from the layout's $die_text"
} else {
    set utilization [expr {100.0 * $placed_area / $core_area}]
    set text [format "utilization at the first placement %.2f%% (%.0f um2 in %.0f um2, target %.1f to %.1f%%)" \
                  $utilization [expr {$placed_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
                  $utilization_low $utilization_high]
    if {$utilization > $utilization_high && $utilization <= $utilization_listed} {
        puts "LISTED $text, at most $utilization_listed% held: $listed_reason"
        incr listed
    } elseif {$utilization < $utilization_low || $utilization > $utilization_high} {
        miss $text
    } else {
        pass $text
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    miss "[llength $macros] macros placed, 10 expected"
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The edge of the macro that all its signal pins touch, in placed
# coordinates, or "mixed".
proc pin_edge {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set slack [expr {$::dbu / 2}]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_of $iterm] px0 py0 px1 py1
        if {$py0 - $y0 <= $slack} {
            lappend edges south
        } elseif {$y1 - $py1 <= $slack} {
            lappend edges north
        } elseif {$px0 - $x0 <= $slack} {
            lappend edges west
        } elseif {$x1 - $px1 <= $slack} {
            lappend edges east
        } else {
            lappend edges inside
        }
    }
    set edges [lsort -unique $edges]
    expr {[llength $edges] == 1 ? [lindex $edges 0] : "mixed ($edges)"}
}

set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set north_row {}
set south_row {}
set references {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        miss "$name lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name && [overlap [box_of $inst] [box_of $other]]} {
            miss "$name overlaps [$other getName]"
        }
    }
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend references $inst
    } elseif {($y0 + $y1) / 2 > $centre_y} {
        lappend north_row $inst
    } else {
        lappend south_row $inst
    }
}

proc check_macro {inst flush facing} {
    lassign [box_of $inst] x0 y0 x1 y1
    set name [$inst getName]
    set edge [pin_edge $inst]
    set gap [switch $flush {
        north { expr {$::core_y1 - $y1} }
        south { expr {$y0 - $::core_y0} }
        west  { expr {$x0 - $::core_x0} }
    }]
    set text [format "%-34s %-3s pins face %-5s, %.3f um from the %s core edge" \
                  $name [$inst getOrient] $edge [um $gap] $flush]
    if {$gap != 0 || $edge ne $facing} {
        miss "$text (pins must face $facing, flush with the edge)"
    } else {
        pass $text
    }
}

if {[llength $north_row] != 4 || [llength $south_row] != 4 || [llength $references] != 2} {
    miss "rows of [llength $north_row] north, [llength $south_row] south and [llength $references] reference SRAMs, 4, 4 and 2 expected"
}
foreach inst $north_row { check_macro $inst north south }
foreach inst $south_row { check_macro $inst south north }

# The reference SRAMs face each other across their channel.
if {[llength $references] == 2} {
    set references [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} $references]
    lassign $references lower upper
    check_macro $upper west south
    check_macro $lower west north
    set lower_top [[$lower getBBox] yMax]
    set upper_bottom [[$upper getBBox] yMin]
    if {$upper_bottom <= $lower_top} {
        miss "the reference SRAMs leave no channel between them"
    } else {
        pass "reference channel [um [expr {$upper_bottom - $lower_top}]] um"
    }
}

# The front-end and decoder pins lie over the centre gaps of their rows.
proc row_gap {row} {
    set boxes [lsort -integer -index 0 [lmap inst $row {box_of $inst}]]
    set widest {0 0}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set left  [lindex $boxes [expr {$index - 1}] 2]
        set right [lindex $boxes $index 0]
        if {$right - $left > [lindex $widest 1] - [lindex $widest 0]} {
            set widest [list $left $right]
        }
    }
    return $widest
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows keep the pin-edge distance above and below every SRAM and the side
# distance beside it. Every SRAM also has a placement halo.
set keep_x [expr {round($side_keepout * $dbu)}]
set keep_y [expr {round($pin_edge_keepout * $dbu)}]
set keepouts {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keepouts [list [$inst getName] [list [expr {$x0 - $keep_x}] [expr {$y0 - $keep_y}] \
                                              [expr {$x1 + $keep_x}] [expr {$y1 + $keep_y}]]]
}
set bad_rows 0
set narrow_rows 0
foreach row $rows {
    set box [box_of $row]
    foreach keepout $keepouts {
        if {[overlap $box [lindex $keepout 1]]} {
            incr bad_rows
            if {$bad_rows <= 5} {
                miss "row [$row getName] lies within the keep-out of [lindex $keepout 0]"
            }
        }
    }
    if {[lindex $box 2] - [lindex $box 0] < $min_row_width * $dbu} {
        incr narrow_rows
        miss "row [$row getName] is [um [expr {[lindex $box 2] - [lindex $box 0]}]] um long, under $min_row_width um"
    }
}
set bad_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_of $inst]
    foreach keepout $keepouts {
        if {[overlap $box [lindex $keepout 1]]} {
            incr bad_cells
            if {$bad_cells <= 5} {
                miss "cell [$inst getName] lies within the keep-out of [lindex $keepout 0]"
            }
        }
    }
}
if {!$bad_rows && !$narrow_rows && !$bad_cells} {
    pass "no row or cell within $pin_edge_keepout um of an SRAM's top or bottom edge or $side_keepout um of its sides, [llength $rows] rows"
}

# The halos are placement blockages, which routing no longer carries.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
set halo_dbu [expr {round($halo * $dbu)}]
set bare 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        lassign [box_of $blockage] bx0 by0 bx1 by1
        if {$bx0 <= $x0 - $halo_dbu && $by0 <= $y0 - $halo_dbu && $bx1 >= $x1 + $halo_dbu && $by1 >= $y1 + $halo_dbu} {
            set covered 1
        }
    }
    if {!$covered} { incr bare }
    if {!$covered && !$routed} {
        miss "[$inst getName] has no placement halo of $halo um"
    }
}
if {$routed} {
    puts "note  placement halos are not judged on a routed layout, the row and cell keep-outs stand"
} elseif {!$bare} {
    pass "placement halos of $halo um around all [llength $macros] SRAMs"
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    lassign [box_of $bterm] x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

set max_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set by_edge {}
set edge_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {edge patterns} $edge_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    if {![llength [$bterm getBPins]]} {
        miss "port $name has no pin"
        incr edge_misses
        continue
    }
    set edge [port_edge $bterm]
    if {$wanted eq ""} {
        miss "port $name has no stated edge"
        incr edge_misses
    } elseif {$edge ne $wanted} {
        miss "port $name lies on the $edge edge, not the $wanted"
        incr edge_misses
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_signal_level} {
                miss "port $name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
    dict lappend by_edge $edge $bterm
}
if {!$edge_misses} {
    pass "pin edges: [join [lmap edge {north south west east} {format "%s %d" $edge [llength [dict get $by_edge $edge]]}] {, }]"
}

if {[llength $north_row] == 4 && [llength $south_row] == 4} {
    foreach {row patterns gap_name} [list $north_row {fe_*} north $south_row {dec_*} south] {
        lassign [row_gap $row] left right
        set outside 0
        foreach bterm [$block getBTerms] {
            if {![string match $patterns [$bterm getName]]} continue
            lassign [box_of $bterm] x0 y0 x1 y1
            if {$x0 < $left || $x1 > $right} { incr outside }
        }
        if {$outside} {
            miss "$outside $patterns pins lie outside the $gap_name gap ([um $left] to [um $right] um)"
        } else {
            pass "$patterns pins over the $gap_name gap ([um $left] to [um $right] um)"
        }
    }
}

# ----------------------------------------------------------------------------
# Strobe buffers of the spare kit
# ----------------------------------------------------------------------------
# The late change judges and clears on slot strobes G + 10, G + 11, 2G + 10
# and 2G + 11, so each of these registers has its two buffers beside it,
# and no other strobe register has any. The buffers are seated beside the
# register at the first global placement, and the timed placement then
# moves the register, so their distance is reported and not bounded. The
# metal-only revision's timing judges it.
set group [expr {12 / $lanes}]
set strobe_ticks [list [expr {$group + 10}] [expr {$group + 11}] [expr {2 * $group + 10}] [expr {2 * $group + 11}]]
set strobe_clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_strobe_(\d+)_\d+$} [$inst getName] -> tick]} {
        dict lappend strobe_clusters $tick $inst
    }
}
foreach tick [dict keys $strobe_clusters] {
    if {$tick ni $strobe_ticks} {
        miss "strobe buffers beside u_sched.slot_tick\[$tick\], which the change does not read (LANES = $lanes)"
    }
}
foreach tick $strobe_ticks {
    set register NULL
    foreach inst [$block getInsts] {
        if {[string match "u_sched.slot_tick\\\[$tick\\\]*" [string map {\\ ""} [$inst getName]]]} { set register $inst }
    }
    if {$register eq "NULL" || ![dict exists $strobe_clusters $tick]} {
        miss "no strobe buffers beside u_sched.slot_tick\[$tick\]"
        continue
    }
    lassign [box_of $register] rx0 ry0 rx1 ry1
    set far 0.0
    foreach inst [dict get $strobe_clusters $tick] {
        lassign [box_of $inst] x0 y0 x1 y1
        set far [expr {max($far, hypot(($x0 + $x1 - $rx0 - $rx1) / 2.0, ($y0 + $y1 - $ry0 - $ry1) / 2.0) / $dbu)}]
    }
    set text [format "strobe cluster spare_strobe_%d: %d buffers for u_sched.slot_tick\[%d\], at most %.1f um from it" \
                  $tick [llength [dict get $strobe_clusters $tick]] $tick $far]
    if {[llength [dict get $strobe_clusters $tick]] != 2} {
        miss $text
    } else {
        pass $text
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set config [open $::env(CONFIG)]
set settings [read $config]
close $config
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^\\s*export\\s+$variable\\s*=\\s*(\\S+)\\s*$" $settings -> value]} {
        miss "$variable is not set in $::env(CONFIG)"
        continue
    }
    set layer [$tech findLayer $value]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $max_signal_level} {
        miss "$variable = $value, signals must stay within Metal1 to Metal5"
    } else {
        pass "$variable = $value"
    }
}

# Supply wires are Metal1 rails and Metal5 or TopMetal1 stripes. Vias may
# reach no higher than TopMetal1.
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
proc via_top_level {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    set top 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            set top [expr {max($top, [$layer getRoutingLevel])}]
        }
    }
    return $top
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                if {[via_top_level $sbox] > $top_level} {
                    miss "[$net getName] has a via above TopMetal1"
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            set shape [$sbox getWireShapeType]
            dict incr supply_layers "$layer $shape"
            if {!($layer eq "Metal1" && $shape eq "FOLLOWPIN") && $layer ni {Metal5 TopMetal1}} {
                miss "[$net getName] has a $shape wire on $layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni {Metal5 TopMetal1}} {
                    miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
pass "supply wires: [join [lmap {key count} $supply_layers {format "%s %d" $key $count}] {, }]"

foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
        miss "an obstruction lies on TopMetal2"
    }
}
if {$routed} {
    puts "note  $routed signal nets are routed, their layers are checked by route_layers.py"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# The signal input of a cell with one, or the named pin.
proc single_input {inst {prefer ""}} {
    if {$prefer ne ""} {
        set iterm [$inst findITerm $prefer]
        if {$iterm ne "NULL"} { return $iterm }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

# Where a pin's signal starts, through buffers and inverters: a port, a
# flop's output or another cell. With clock set, also through clock gates.
proc source_of {iterm {clock 0}} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {open {} 0} }
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} { return [list $kind $what $inverted] }
        set inst [$what getInst]
        if {[is_flop $inst]} { return [list flop $inst $inverted] }
        set input [single_input $inst [expr {$clock ? "CLK" : ""}]]
        if {$input eq "NULL"} { return [list cell $inst $inverted] }
        if {[string match *inv* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set iterm $input
    }
    return {loop {} 0}
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} { lappend flops $inst }
}

# Chains as the flow recorded them
set file [open $::env(CHAINS)]
set recorded {}
set recorded_length {}
set current -1
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> current clock length]} {
        dict set recorded $current {}
        dict set recorded_length $current $length
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current >= 0} {
        dict lappend recorded $current $name
    } elseif {$line ne ""} {
        miss "chain file: line not understood: $line"
    }
}
close $file
if {[dict size $recorded] != $chain_count} {
    miss "the chain file holds [dict size $recorded] chains, $chain_count expected"
}

# Chains as the layout stitches them, traced back from each scan input
set next {}
set scan_in_of {}
foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        miss "[$inst getName] is no scan flop"
        continue
    }
    lassign [source_of $scd] kind what inverted
    if {$inverted} {
        miss "the scan path into [$inst getName] is inverted"
    }
    switch $kind {
        flop {
            if {[dict exists $next $what]} {
                miss "[$what getName] feeds two scan inputs"
            }
            dict set next $what $inst
        }
        port {
            if {![regexp {^scan_in\[(\d+)\]$} $what -> index]} {
                miss "the scan input of [$inst getName] comes from port $what"
            } elseif {[dict exists $scan_in_of $index]} {
                miss "$what feeds two scan inputs"
            } else {
                dict set scan_in_of $index $inst
            }
        }
        default {
            miss "the scan input of [$inst getName] comes from $kind [expr {$what eq "" ? "" : [$what getName]}]"
        }
    }
}

set chained {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $scan_in_of $index]} {
        miss "scan_in\[$index\] starts no chain"
        continue
    }
    set order {}
    set inst [dict get $scan_in_of $index]
    while {1} {
        if {[dict exists $chained $inst]} {
            miss "chain $index runs into [$inst getName] a second time"
            break
        }
        dict set chained $inst $index
        lappend order $inst
        if {![dict exists $next $inst]} break
        set inst [dict get $next $inst]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set out_net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$out_net eq "NULL"} {
        miss "scan_out\[$index\] is not connected"
    } else {
        lassign [driver_of $out_net] kind what
        set ends ""
        if {$kind eq "pin"} {
            set driver [$what getInst]
            if {[is_flop $driver]} {
                set ends $driver
            } else {
                lassign [source_of [single_input $driver]] kind ends
            }
        }
        if {$ends ne [lindex $order end]} {
            miss "scan_out\[$index\] is not driven by the last flop of chain $index"
        }
    }

    set clocks [lsort -unique [lmap inst $order {lindex [source_of [$inst findITerm CLK] 1] 1}]]
    set wanted [expr {$index < 8 ? "core_clk" : "ring_clk"}]
    set last_name [[lindex $order end] getName]
    set text [format "chain %d  %-8s %5d flops, ends on %s" $index [join $clocks ,] [llength $order] $last_name]
    if {$clocks ne $wanted} {
        miss "$text (only $wanted flops wanted)"
    } elseif {[string match *stage1_q* $last_name]} {
        miss "$text (a synchronizer's first stage)"
    } else {
        pass $text
    }
    dict set stitched $index $order

    if {[dict exists $recorded $index]} {
        set names [lmap inst $order {$inst getName}]
        if {$names ne [dict get $recorded $index]} {
            miss "chain $index differs from the chain file"
        }
        if {[dict get $recorded_length $index] != [llength $order]} {
            miss "chain $index has [llength $order] flops, the chain file says [dict get $recorded_length $index]"
        }
    }
}

set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained} {
    miss "$unchained of [llength $flops] flops are in no chain"
} else {
    pass "all [llength $flops] flops in exactly one chain"
}
if {[info exists stitched]} {
    set lengths [lmap index {0 1 2 3 4 5 6 7} {
        expr {[dict exists $stitched $index] ? [llength [dict get $stitched $index]] : 0}
    }]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        miss "core chains differ by $spread flops ($lengths)"
    } else {
        pass "core chains within one flop ($lengths)"
    }
}

# Every scan enable reaches scan_en through buffers alone.
set stray 0
foreach inst $flops {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} continue
    lassign [source_of $sce] kind what inverted
    if {$kind ne "port" || $what ne "scan_en" || $inverted} {
        incr stray
        if {$stray <= 5} {
            miss "the scan enable of [$inst getName] does not come from scan_en through buffers"
        }
    }
}
if {!$stray} {
    pass "scan enables of all flops driven from scan_en"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$misses} {
    puts "Floorplan check: $misses misses"
    exit 1
}
if {$listed} {
    puts "Floorplan check: all targets met but $listed listed miss"
    exit 0
}
puts "Floorplan check: all targets met"
