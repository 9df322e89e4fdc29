# ============================================================================
# copy_fences.tcl   Fences for the copies of protected registers
# ============================================================================
# Sourced by the scan stitching after the first placement, since each bank
# is fenced where that placement put it. A bank holds the triple registers
# of one unit. Copies A, B and C of a bank get one exclusive fence each,
# with the cells that drive the copy's data pins. The majority gates serve
# all three copies and stay unfenced. The intake's copies are the one
# exception: they stand in blocks inside the north fence.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# The copies of a bit must lie 20 um apart, outline to outline. Cells never
# leave their fence, so the gap between fences bounds that distance from
# below. The gap is the rule and a margin of 4 um, 50 sites in a row of
# fences and 7 rows (26.46 um) in a column. The gaps, and the clearance
# around each bank, are channels for the leaf buffers of clock nets that
# span two copies and for repair buffers, which join no fence.
set copy_density   0.50
set copy_gap       24.0
set bank_clearance 10.0
set voter_levels   2
set search_reach   400.0
set port_fences    {u_out decoder}
set pinned_banks   {u_intake front_end}

set rows      [$block getRows]
set site      [[lindex $rows 0] getSpacing]
set row_pitch [[[lindex $rows 0] getSite] getHeight]
set grid_x0   [[[lindex $rows 0] getBBox] xMin]
foreach row $rows {
    set box [$row getBBox]
    lappend ::copy_rows([$box yMin]) [list [$box xMin] [$box xMax]]
    set ::copy_row_orient([$box yMin]) [$row getOrient]
    set grid_x0 [expr {min($grid_x0, [$box xMin])}]
}
set row_bottoms [lsort -integer [array names ::copy_rows]]
set ::copy_row_pitch $row_pitch

# Earlier fences are kept at the clearance. Blockages, the SRAMs' halos
# among them, and the SRAMs are only avoided.
set clearance [expr {round($bank_clearance * $dbu)}]
set ::copy_taken {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend ::copy_taken [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                   [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::copy_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::copy_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc copy_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc copy_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc box_fits {x0 y0 x1 y1} {
    for {set y $y0} {$y < $y1} {incr y $::copy_row_pitch} {
        if {![info exists ::copy_rows($y)]} { return 0 }
        set covered 0
        foreach span $::copy_rows($y) {
            if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { set covered 1 }
        }
        if {!$covered} { return 0 }
    }
    foreach box $::copy_taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Copies by bank
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.+)\.copy_([abc])(\[\d+\])?(\$.*)?$} $name -> register copy]} continue
    if {![copy_flop $inst]} continue
    set bank [regsub {\.[^.]+$} $register ""]
    if {$bank ni $banks} { lappend banks $bank }
    lappend flops($bank,$copy) $inst
}
if {![llength $banks]} {
    error "copy fences: no flop named copy_a, copy_b or copy_c"
}

# ----------------------------------------------------------------------------
# Voters
# ----------------------------------------------------------------------------
# The cells that drive a copy's data pins, up to two logic levels back
# (buffers count none), taken only while every load of the cell lies in the
# same copy. Cells shared between copies stay out of every fence.
proc copy_voter {flops levels} {
    set members {}
    foreach flop $flops { dict set members $flop 1 }
    set front [lmap flop $flops { list [[$flop findITerm D] getNet] 1 }]
    set voter {}
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [dict exists $members $driver] || [copy_flop $driver]
            || [[$driver getMaster] isBlock]} continue
        set own 1
        foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[llength [[$output getNet] getBTerms]]} { set own 0 }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $members [$iterm getInst]]} { set own 0 }
            }
        }
        if {!$own} continue
        dict set members $driver 1
        lappend voter $driver
        set next [expr {[copy_buffer $driver] ? $level : $level + 1}]
        if {$next > $levels} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [list [$iterm getNet] $next] }
        }
    }
    return $voter
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}

set sized {}
foreach bank $banks {
    if {[dict exists $pinned_banks $bank]} continue
    set largest 0.0
    foreach copy {a b c} {
        if {![info exists flops($bank,$copy)]} {
            error "copy fences: $bank has no copy_$copy flops"
        }
        set members($bank,$copy) [concat $flops($bank,$copy) [copy_voter $flops($bank,$copy) $voter_levels]]
        set largest [expr {max($largest, [cell_area $members($bank,$copy)])}]
    }
    lappend sized [list $bank $largest]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Each fence is near square and at least two flops wide, with the copy's
# cells at half its area, so that the clock leaf buffers that join it after
# the tree still fit. The three stand in a row or in a column, centred on
# the bank's first placement, and the arrangement nearest to that centre
# within reach is taken, larger banks first. A column fits the centre gaps
# between the SRAMs, which are narrower than a row of three.
set gap_x [expr {int(ceil($copy_gap * $dbu / $site)) * $site}]
set gap_y [expr {int(ceil($copy_gap * $dbu / $row_pitch)) * $row_pitch}]

# ----------------------------------------------------------------------------
# Copies inside a port fence
# ----------------------------------------------------------------------------
# The intake's pointers, which fe_valid loads, must lie within 250 um of
# the pin, and the north fence takes the whole 160 um band there between
# the SRAMs. Their copies therefore join that fence, each copy in a block
# of four rows placed FIRM at the top of it, with the copy gap between
# the blocks. The blocks stand for the copies' placement groups.
set pinned_rows 4
foreach bank [dict keys $pinned_banks] {
    set region [$block findRegion [dict get $pinned_banks $bank]]
    if {$region eq "NULL"} { error "copy fences: no fence [dict get $pinned_banks $bank] for $bank" }
    set fence_group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]

    # Each row of a block is filled at the widths of its own flops, since
    # synthesis can give a pointer of high fanout a flop of drive 2.
    set block_width 0
    foreach copy {a b c} {
        set widths [lrepeat $pinned_rows 0]
        foreach inst $flops($bank,$copy) slot [lsearch -all [lrepeat [llength $flops($bank,$copy)] x] x] {
            set row_slot [expr {$slot % $pinned_rows}]
            lset widths $row_slot [expr {[lindex $widths $row_slot] + [[$inst getMaster] getWidth]}]
        }
        set block_width [expr {max($block_width, [tcl::mathfunc::max {*}$widths])}]
    }
    set span [expr {3 * $block_width + 2 * $gap_x}]
    if {$span > [$box dx]} { error "copy fences: the copies of $bank do not fit across [$region getName]" }
    set x_start [expr {$grid_x0 + (([$box xMin] + [$box xMax] - $span) / 2 - $grid_x0) / $site * $site}]
    set top_rows [lrange [lsort -integer -decreasing [lmap y $row_bottoms {
        expr {$y >= [$box yMin] && $y + $row_pitch <= [$box yMax] ? $y : [continue]}}]] 1 $pinned_rows]
    foreach copy {a b c} index {0 1 2} {
        set x0 [expr {$x_start + $index * ($block_width + $gap_x)}]
        set cursors [lrepeat $pinned_rows $x0]
        foreach inst $flops($bank,$copy) slot [lsearch -all [lrepeat [llength $flops($bank,$copy)] x] x] {
            set row_slot [expr {$slot % $pinned_rows}]
            set row [lindex $top_rows $row_slot]
            set orient $::copy_row_orient($row)
            set group [$inst getGroup]
            if {$group ne "NULL"} { $group removeInst $inst }
            $fence_group addInst $inst
            $inst setOrient $orient
            $inst setLocation [lindex $cursors $row_slot] $row
            $inst setPlacementStatus FIRM
            lset cursors $row_slot [expr {[lindex $cursors $row_slot] + [[$inst getMaster] getWidth]}]
        }
        puts [format "  %-20s %4d flops FIRM in %s at %8.2f %7.2f" [string map {. _} $bank]_copy_$copy \
                  [llength $flops($bank,$copy)] [$region getName] [expr {$x0 / double($dbu)}] \
                  [expr {[lindex $top_rows end] / double($dbu)}]]
    }
}

set reach [expr {round($search_reach * $dbu)}]
set step  [expr {10 * $site}]
set taken_from {}

puts "Copy fences (cells, area, fill, box)"
foreach entry [lsort -real -decreasing -index 1 $sized] {
    lassign $entry bank largest
    set room   [expr {$largest / $copy_density}]
    set row_count [expr {max(2, round(sqrt($room) / $row_pitch))}]
    set width  [expr {max(2 * [[[lindex $members($bank,a) 0] getMaster] getWidth],
                          int(ceil($room / ($row_count * $row_pitch) / $site)) * $site)}]
    set height [expr {$row_count * $row_pitch}]

    # Centre and extent of the bank at the first placement
    lassign {0.0 0.0 0 1e18 1e18 -1e18 -1e18} sum_x sum_y count low_x low_y high_x high_y
    foreach copy {a b c} {
        foreach inst $members($bank,$copy) {
            lassign [$inst getLocation] inst_x inst_y
            set sum_x  [expr {$sum_x + $inst_x}]
            set sum_y  [expr {$sum_y + $inst_y}]
            set low_x  [expr {min($low_x, $inst_x)}]
            set low_y  [expr {min($low_y, $inst_y)}]
            set high_x [expr {max($high_x, $inst_x)}]
            set high_y [expr {max($high_y, $inst_y)}]
            incr count
        }
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    # Port banks
    # The first placement runs without pins. The output buffer's pointers,
    # which dec_ready loads, landed 220 um from the south edge, so their
    # copies are fenced beside the decoder fence instead.
    if {[dict exists $port_fences $bank]} {
        set region [$block findRegion [dict get $port_fences $bank]]
        if {$region eq "NULL"} { error "copy fences: no fence [dict get $port_fences $bank] for $bank" }
        set box [lindex [$region getBoundaries] 0]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }

    # Arrangements: step between fences, and extent
    set arrangements [list \
        row    [list [expr {$width + $gap_x}] 0 [expr {3 * $width + 2 * $gap_x}] $height] \
        column [list 0 [expr {$height + $gap_y}] $width [expr {3 * $height + 2 * $gap_y}]]]
    set candidates {}
    dict for {shape geometry} $arrangements {
        lassign $geometry step_x step_y span_x span_y
        set ideal_x [expr {$centre_x - $span_x / 2.0}]
        set ideal_y [expr {$centre_y - $span_y / 2.0}]
        set base_x  [expr {$grid_x0 + round(($ideal_x - $grid_x0) / $site) * $site}]
        foreach y $row_bottoms {
            if {abs($y - $ideal_y) > $reach / 2} continue
            for {set offset -$reach} {$offset <= $reach} {incr offset $step} {
                set x [expr {$base_x + $offset}]
                lappend candidates [list [expr {abs($x - $ideal_x) + abs($y - $ideal_y)}] $shape $x $y]
            }
        }
    }
    set found ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost shape x y
        lassign [dict get $arrangements $shape] step_x step_y span_x span_y
        set boxes [lmap index {0 1 2} {
            set x0 [expr {$x + $index * $step_x}]
            set y0 [expr {$y + $index * $step_y}]
            list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
        }]
        set fits 1
        foreach box $boxes {
            if {![box_fits {*}$box]} { set fits 0; break }
        }
        if {$fits} {
            set found $boxes
            break
        }
    }
    if {$found eq ""} {
        error "copy fences: no room for $bank within $search_reach um of its first placement"
    }
    lappend ::copy_taken [list [expr {$x - $clearance}] [expr {$y - $clearance}] \
                               [expr {$x + $span_x + $clearance}] [expr {$y + $span_y + $clearance}]]

    foreach copy {a b c} box $found {
        set insts $members($bank,$copy)
        foreach inst $insts {
            set group [$inst getGroup]
            if {$group ne "NULL"} {
                $group removeInst $inst
                dict incr taken_from [$group getName]
            }
        }
        lassign $box x0 y0 x1 y1
        set name   [string map {. _} $bank]_copy_$copy
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst $insts {
            $group addInst $inst
        }
        set area [cell_area $insts]
        set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        puts [format "  %-20s %4d cells %7.1f um2 in %7.1f um2 (%4.1f%%)  %8.2f %7.2f %8.2f %7.2f" $name \
                  [llength $insts] [expr {$area / $dbu / $dbu}] [expr {$box_area / $dbu / $dbu}] [expr {100 * $area / $box_area}] \
                  {*}[lmap value $box {expr {$value / double($dbu)}}]]

        # Members keep their order inside the fence, which the chain order
        # reads.
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            set share_x [expr {$high_x > $low_x ? ($inst_x - $low_x) / double($high_x - $low_x) : 0.5}]
            set share_y [expr {$high_y > $low_y ? ($inst_y - $low_y) / double($high_y - $low_y) : 0.5}]
            set master  [$inst getMaster]
            $inst setLocation [expr {round($x0 + $share_x * ($x1 - $x0 - [$master getWidth]))}] \
                              [expr {round($y0 + $share_y * ($y1 - $y0 - [$master getHeight]))}]
        }
    }
    puts [format "  %-18s %2d flops and %2d voters a copy, %-6s centred %6.1f um from %7.1f %6.1f" $bank \
              [llength $flops($bank,a)] [expr {[llength $members($bank,a)] - [llength $flops($bank,a)]}] $shape \
              [expr {$cost / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
}
puts "Copy fences: [llength $banks] banks, gaps [expr {$gap_x / double($dbu)}] um in a row and [expr {$gap_y / double($dbu)}] um in a column"
dict for {name count} $taken_from {
    puts "  $count cells taken from fence $name"
}
