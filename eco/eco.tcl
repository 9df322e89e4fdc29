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

# The flow's tie on a register's reset pin takes the register's name and a
# suffix, so the same key. The register keeps it.
set base {}
set locations {}
foreach inst [$block getInsts] {
    set name [key [$inst getName]]
    dict set locations [$inst getName] [$inst getLocation]
    if {[dict exists $base $name] && [[[dict get $base $name] getMaster] isSequential]} continue
    dict set base $name $inst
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
# The copies of the threshold are seated first, apart from each other, on
# free sites near the coefficient write fence. Each other new cell starts
# at the mean place of the cells it connects to, held within reach of the
# changed registers that it reads or feeds, and is then legalized with
# every base cell and every seated copy locked.
foreach region [$block getRegions] {
    if {[$region getName] eq "coeff_write"} { set fence [lindex [$region getBoundaries] 0] }
}
if {![info exists fence]} { error "eco: no coeff_write fence" }
set anchor_x [expr {([$fence xMin] + [$fence xMax]) / 2}]
set anchor_y [expr {([$fence yMin] + [$fence yMax]) / 2}]
set reach    [expr {60 * $dbu}]

# Copies and their voters
# A copy's voter is the cells that drive its data pins alone, up to two
# logic levels back, as the base fences them. The majority gates serve all
# three copies and are placed with the rest.
set copy_flops {}
foreach inst $new_flops {
    if {[regexp {\.copy_([abc])\[} [key [$inst getName]] -> copy]} { dict lappend copy_flops $copy $inst }
}
if {[lsort [dict keys $copy_flops]] ne {a b c}} { error "eco: the change has no threshold copies a, b and c" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set copy_cells {}
dict for {copy flops} $copy_flops {
    set members {}
    foreach flop $flops { dict set members $flop 1 }
    set front [lmap flop $flops {list [[$flop findITerm D] getNet] 1}]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $members $driver] || $driver ni $added
            || [[$driver getMaster] isSequential]} continue
        set own 1
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { set own 0 }
            }
        }
        if {!$own} continue
        dict set members $driver 1
        set next [expr {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]] ? $level : $level + 1}]
        if {$next > 2} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [list [$iterm getNet] $next] }
        }
    }
    dict set copy_cells $copy [dict keys $members]
    puts "eco: copy $copy of the threshold with [expr {[dict size $members] - [llength $flops]}] voter cells"
}

# Free spans of the rows within 150 um of the fence: row length that no
# placed cell, fence or placement blockage covers.
set window [expr {150 * $dbu}]
set window_x0 [expr {[$fence xMin] - $window}]
set window_x1 [expr {[$fence xMax] + $window}]
set window_y0 [expr {[$fence yMin] - $window}]
set window_y1 [expr {[$fence yMax] + $window}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set covers {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend covers [$box yMin] [list [$box xMin] [$box xMax]]
    # An SRAM covers every row it spans.
    for {set y [expr {[$box yMin] + $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend covers $y [list [$box xMin] [$box xMax]]
    }
}
set obstacles {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spans {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y < $window_y0 || [$box yMax] > $window_y1} continue
    set site [$row getSpacing]
    set row_x0 [$box xMin]
    dict set row_orient $y [$row getOrient]
    set taken [expr {[dict exists $covers $y] ? [dict get $covers $y] : {}}]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 <= $y && $oy1 >= [$box yMax]} { lappend taken [list $ox0 $ox1] }
    }
    set x [expr {max($row_x0, $window_x0)}]
    set row_end [expr {min([$box xMax], $window_x1)}]
    set x [expr {$row_x0 + int(ceil(($x - $row_x0) / double($site))) * $site}]
    foreach cover [lsort -integer -index 0 $taken] {
        lassign $cover cx0 cx1
        if {$cx1 <= $x} continue
        if {$cx0 >= $row_end} break
        if {$cx0 > $x} { dict lappend spans $y [list $x $cx0] }
        set x [expr {max($x, $row_x0 + int(ceil(($cx1 - $row_x0) / double($site))) * $site)}]
    }
    if {$row_end > $x} { dict lappend spans $y [list $x $row_end] }
}
set site_width [[lindex [$block getRows] 0] getSpacing]

# Each copy goes to the square around a point that holds its cells one and
# a half times over, with room for its flops, nearest the fence and at
# least 26 um from the squares of the copies seated before it. The margin
# over the rule of 20 um lets repair resize a voter and legalize it again.
proc room {x y half} {
    set length 0
    set slots 0
    dict for {row_y row_spans} $::spans {
        if {$row_y < $y - $half || $row_y + $::row_height > $y + $half} continue
        foreach span $row_spans {
            lassign $span sx0 sx1
            set overlap [expr {min($sx1, $x + $half) - max($sx0, $x - $half)}]
            if {$overlap <= 0} continue
            incr length $overlap
            incr slots [expr {$overlap / $::flop_width}]
        }
    }
    list $length $slots
}

set copy_gap [expr {26 * $dbu}]
set squares {}
dict for {copy cells} $copy_cells {
    set flop_width [[[lindex [dict get $copy_flops $copy] 0] getMaster] getWidth]
    set length 0
    foreach inst $cells { incr length [[$inst getMaster] getWidth] }
    set candidates {}
    for {set x $window_x0} {$x <= $window_x1} {incr x [expr {10 * $dbu}]} {
        for {set y $window_y0} {$y <= $window_y1} {incr y [expr {2 * $row_height}]} {
            lappend candidates [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $x $y]
        }
    }
    set best ""
    set best_cost 1e30
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {$distance + 20 * $dbu >= $best_cost} break
        for {set half [expr {10 * $dbu}]} {$half <= 40 * $dbu} {incr half [expr {5 * $dbu}]} {
            set cost [expr {$distance + 2 * $half}]
            if {$cost >= $best_cost} break
            set clear 1
            foreach square $squares {
                lassign $square other_x other_y other_half
                if {max(abs($x - $other_x), abs($y - $other_y)) - $other_half - $half < $copy_gap} { set clear 0 }
            }
            if {!$clear} break
            lassign [room $x $y $half] free slots
            if {$free >= 1.5 * $length && $slots >= 1.5 * [llength [dict get $copy_flops $copy]]} {
                set best [list $x $y $half]
                set best_cost $cost
                break
            }
        }
    }
    if {$best eq ""} { error "eco: no room for copy $copy of the threshold near the fence" }
    lappend squares $best
    dict set copy_squares $copy $best
}

# Flops first, then voters, each on the free site nearest the square's
# centre.
proc seat {inst x y half} {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 1e30
    dict for {row_y row_spans} $::spans {
        if {$row_y < $y - $half || $row_y + $::row_height > $y + $half} continue
        set index 0
        foreach span $row_spans {
            lassign $span sx0 sx1
            set low  [expr {max($sx0, $x - $half)}]
            set high [expr {min($sx1, $x + $half) - $width}]
            if {$high >= $low} {
                set site_x [expr {$sx0 + int(round((min(max($x - $width / 2, $low), $high) - $sx0) / double($::site_width))) * $::site_width}]
                if {$site_x < $low} { incr site_x $::site_width }
                if {$site_x > $high} { incr site_x -$::site_width }
                if {$site_x >= $low && $site_x <= $high} {
                    set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                    if {$cost < $best_cost} {
                        set best [list $row_y $index $site_x]
                        set best_cost $cost
                    }
                }
            }
            incr index
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best row_y index site_x
    set row_spans [dict get $::spans $row_y]
    lassign [lindex $row_spans $index] sx0 sx1
    set pieces {}
    if {$site_x > $sx0} { lappend pieces [list $sx0 $site_x] }
    if {$site_x + $width < $sx1} { lappend pieces [list [expr {$site_x + $width}] $sx1] }
    dict set ::spans $row_y [lreplace $row_spans $index $index {*}$pieces]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    return 1
}

set seated {}
dict for {copy cells} $copy_cells {
    lassign [dict get $copy_squares $copy] x y half
    set flops [dict get $copy_flops $copy]
    foreach inst [concat $flops [lmap cell $cells {expr {$cell in $flops ? [continue] : $cell}}]] {
        set size $half
        while {![seat $inst $x $y $size]} {
            incr size [expr {5 * $dbu}]
            if {$size > 80 * $dbu} { error "eco: no free site for [$inst getName]" }
        }
        lappend seated $inst
    }
    puts [format "eco: copy %s seated about %.1f %.1f um" $copy [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The rest
# A cell's reach is the box of the changed registers that it feeds and of
# the new flops that it reads, widened by 60 um.
set register_places {}
foreach register $eco_registers {
    set inst [dict get $base [key [lindex $register 0]]]
    dict set register_places $inst [expr {[$inst isPlaced] ? [$inst getLocation] : [list $anchor_x $anchor_y]}]
}
proc reached {inst direction} {
    set found {}
    set seen [dict create $inst 1]
    set work [list $inst]
    while {[llength $work]} {
        set work [lassign $work cell]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set others [expr {$direction eq "out" ? [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [$other getInst] : [continue]}}]
                                                   : [list [driver_of $net]]}]
            foreach other $others {
                if {$other eq "" || [dict exists $seen $other]} continue
                dict set seen $other 1
                if {[dict exists $::register_places $other]} {
                    if {$direction eq "out" || $other in $::new_flops} { lappend found [dict get $::register_places $other] }
                } elseif {$other in $::added} {
                    lappend work $other
                }
            }
        }
    }
    return $found
}
set boxes {}
foreach inst $added {
    if {$inst in $seated} continue
    set points [concat [reached $inst out] [reached $inst in]]
    if {![llength $points]} { set points [list [list $anchor_x $anchor_y]] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
    dict set boxes $inst $box
    lassign $box x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

for {set pass 0} {$pass < 20} {incr pass} {
    dict for {inst box} $boxes {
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
            lassign $box x0 y0 x1 y1
            $inst setLocation [expr {min(max(int($sum_x / $pins), $x0), $x1)}] [expr {min(max(int($sum_y / $pins), $y0), $y1)}]
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ([lsearch -exact $added $inst] < 0 || $inst in $seated)} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    if {$inst ni $seated} { $inst setPlacementStatus PLACED }
}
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
# drives, that clocks registers alone, that has fewer than eight sinks and
# whose buffer is larger than the smallest. A leaf that feeds a clock gate
# or an SRAM is taken at an earlier point of the tree, and a flop on it
# would be clocked early. The tree sized a leaf's buffer for the load it
# had; a sg13g2_buf_1 leaf has no drive to spare: two copy flops on one
# took its clock pins to 174 ps at the typical corner, against the limit
# of 150 ps, where sg13g2_buf_2 leaves with eight sinks, two of them new,
# stayed under 115 ps.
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
set weak_leaves {}
foreach leaf $leaves {
    set net [lindex $leaf 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_1"} { lappend weak_leaves $net }
    }
}
foreach flop $new_flops {
    lassign [$flop getLocation] flop_x flop_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net x y
        if {[llength [$net getITerms]] - 1 >= 8 || $net in $weak_leaves} continue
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
# The seated copies keep their size, so that no flop moves.
foreach flop [concat {*}[dict values $copy_flops]] { $flop setDoNotTouch 1 }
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
puts [format "eco: threshold copies at least %.2f um apart" $smallest]
if {$smallest < 20} { error "eco: threshold copies closer than 20 um" }

write_db $::env(OUT_ODB)

# Cells of the change, for the repair on extracted wires
set record [open $::env(OUT_CELLS) w]
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    puts $record [$inst getName]
}
close $record
