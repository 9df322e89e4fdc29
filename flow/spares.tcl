# ============================================================================
# spares.tcl   Spare cells for a metal-only change
# ============================================================================
# Sourced by the scan stitching after the first global placement, so that
# the spare flops are stitched with the rest. Each cluster has its own tie
# cells: gate inputs and flop data pins are tied low, flop reset pins high
# as every base flop's is. Outputs stay open. Spares are placed FIRM on
# legal sites, so the placements and repairs that follow leave them where
# they stand.

set ::spare_block [ord::get_db_block]
set ::spare_db    [ord::get_db]
set ::spare_dbu   [$::spare_block getDbUnitsPerMicron]
set block $::spare_block
set dbu   $::spare_dbu

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# The floor is the late change as synthesis maps it onto the base's own
# signals, in four parts. The threshold's address decode (eco/spare_bus.sv,
# 25 gates) lies beside the register bus, with buffers that drive the
# copy loads, the read select and the write data across the die. Most of
# eco/spare_logic.sv lies beside the coefficient write: the skip flag, the
# read data, the threshold's vote and the flag of differing copies
# (spare_logic, 203 gates and the skip flop), and the threshold's three
# copies, each with its next-state gates (spare_copy, 10 gates and 8
# flops). The local kit holds this twice, and a third cluster holds drive-2
# variants, buffers for the slot strobes' fanout and for the long nets,
# and delay cells for hold. The gate that adds the flag of differing
# copies to the update engine's upset flag (spare_upset) lies beside that
# flag's register.
set local_floor {
    sg13g2_sdfrbpq_1  1
    sg13g2_a22oi_1   32   sg13g2_nor2_1    31   sg13g2_inv_1     23
    sg13g2_xnor2_1   22   sg13g2_o21ai_1   21   sg13g2_a21oi_1   16
    sg13g2_xor2_1    16   sg13g2_nand2_1   13   sg13g2_and2_1     6
    sg13g2_buf_1      4   sg13g2_nand4_1    4   sg13g2_buf_2      3
    sg13g2_nand2b_1   3   sg13g2_a221oi_1   2   sg13g2_nand3_1    2
    sg13g2_nor3_1     1   sg13g2_nor4_1     1   sg13g2_or2_1      1
    sg13g2_or3_1      1   sg13g2_or4_1      1
}
set local_copies 2
set local_extras {
    sg13g2_inv_2      4   sg13g2_nand2_2    2   sg13g2_nor2_2     2
    sg13g2_a21oi_2    2   sg13g2_buf_2      4   sg13g2_buf_4      4
    sg13g2_dlygate4sd3_1 8
}

# Copies A, B and C of each local copy
set copy_floor {
    sg13g2_sdfrbpq_1  8
    sg13g2_a22oi_1    8   sg13g2_nor2_1     1   sg13g2_nor2b_1    1
}
set copy_copies 6

set bus_floor {
    sg13g2_o21ai_1    6   sg13g2_a21o_1     4   sg13g2_nor2_1     3
    sg13g2_a21oi_1    2   sg13g2_inv_1      2   sg13g2_nor2b_1    2
    sg13g2_nor4_1     2   sg13g2_and3_1     1   sg13g2_nand2b_1   1
    sg13g2_nand4_1    1   sg13g2_xor2_1     1
}
set bus_copies 2
set bus_extras {
    sg13g2_buf_4     14
}
set upset_floor {
    sg13g2_or2_1      1
}
set upset_copies 2
set background_cluster {
    sg13g2_sdfrbpq_1 1   sg13g2_inv_1 1   sg13g2_nand2_1 1   sg13g2_nor2_1 1
    sg13g2_a21oi_1   1   sg13g2_o21ai_1 1 sg13g2_xor2_1 1    sg13g2_mux2_1 1
    sg13g2_buf_2     1   sg13g2_dlygate4sd3_1 1
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# The local clusters lie north of the coefficient write fence, which holds
# the error registers and the read data registers: the copies over its
# east and west halves, where the slot strobes come in, and the extras
# between them. The fence's own free sites stay for the all-layer
# revision. The background clusters lie along the middle band.
set fence NULL
foreach region [$block getRegions] {
    if {[$region getName] eq "coeff_write"} { set fence [lindex [$region getBoundaries] 0] }
}
if {$fence eq "NULL"} {
    error "spares: no coeff_write fence"
}
set fence_x0 [expr {[$fence xMin] / double($dbu)}]
set fence_y0 [expr {[$fence yMin] / double($dbu)}]
set fence_x1 [expr {[$fence xMax] / double($dbu)}]
set fence_y1 [expr {[$fence yMax] / double($dbu)}]
set fence_xc [expr {($fence_x0 + $fence_x1) / 2}]
set fence_yc [expr {($fence_y0 + $fence_y1) / 2}]
set local_places [list \
    [list [expr {$fence_x1 - 45}] [expr {$fence_y1 + 14}]] \
    [list [expr {$fence_x0 + 45}] [expr {$fence_y1 + 14}]] \
    [list $fence_xc [expr {$fence_y1 + 8}]]]

# The threshold's copies lie north of these, copy A beyond the west end of
# the fence, B over its middle and C beyond its east end. Each zone holds
# that copy from both local copies, so a copy that takes a spare of the
# other local copy stays apart from the other two copies as well.
set copy_places [dict create \
    a [list [expr {$fence_x0 - 10}] [expr {$fence_y1 + 46}]] \
    b [list $fence_xc               [expr {$fence_y1 + 46}]] \
    c [list [expr {$fence_x1 + 10}] [expr {$fence_y1 + 46}]]]
set copy_gap 20.0

# The bus cluster lies at the centre of the register bus's registers.
set bus_x 0.0
set bus_y 0.0
set bus_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(address_q|wdata_q)} [$inst getName]]} {
        lassign [$inst getLocation] x y
        set bus_x [expr {$bus_x + $x / double($dbu)}]
        set bus_y [expr {$bus_y + $y / double($dbu)}]
        incr bus_count
    }
}
if {!$bus_count} {
    error "spares: no register bus registers"
}
set bus_place [list [expr {$bus_x / $bus_count + 30}] [expr {$bus_y / $bus_count}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set background_places {}
foreach share {0.08 0.24 0.40 0.56 0.76 0.92} band {0.35 0.62 0.35 0.62 0.62 0.35} {
    lappend background_places [list [expr {$core_x0 + $share * ($core_x1 - $core_x0)}] \
                                    [expr {$core_y0 + $band * ($core_y1 - $core_y0)}]]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# A site is free if no fixed cell, fence, blockage or earlier spare covers
# it. The cells of the first placement are still movable and are not
# counted.
set ::spare_taken {}
proc add_taken {x0 y0 x1 y1} {
    lappend ::spare_taken [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::spare_taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

# The free spot nearest to (x, y) in microns, on the rows within 12 rows.
proc place_near {inst x y} {
    set dbu    $::spare_dbu
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set best ""
    set best_cost 1e30
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $target_y) > 12 * $height} continue
        set site  [$row getSpacing]
        set first [$box xMin]
        set step  [expr {max(0, ($target_x - $first) / $site)}]
        for {set offset 0} {$offset < 400} {incr offset} {
            if {$offset * $site + 2 * abs($row_y - $target_y) >= $best_cost + $site} break
            foreach sign {1 -1} {
                set site_x [expr {$first + ($step + $sign * $offset) * $site}]
                if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} continue
                set cost [expr {abs($site_x - $target_x) + 2 * abs($row_y - $target_y)}]
                if {$cost >= $best_cost} continue
                if {[overlaps $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]} continue
                set best [list $site_x $row_y [$row getOrient]]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site near $x $y for [$inst getName]"
    }
    lassign $best site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    add_taken $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set ::spare_clock   [[$block findBTerm core_clk] getNet]
set ::spare_scan_en [[$block findBTerm scan_en] getNet]
set ::spare_area  0.0
set ::spare_count 0

proc new_spare {name master_name} {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::spare_block $master $name]
    set ::spare_area [expr {$::spare_area + [$master getWidth] * double([$master getHeight]) / $::spare_dbu / $::spare_dbu}]
    incr ::spare_count
    return $inst
}

# The base's router would run its wires over an open output pin and shut
# it in for a metal-only change. A short Metal2 obstruction over each
# output pin of a spare gate keeps a landing free, and the change removes
# it.
proc keep_output_open {inst} {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} return
    set layer [[$::spare_db getTech] findLayer Metal2]
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT"} continue
        set largest ""
        set largest_area 0
        foreach pin [$mterm getMPins] {
            foreach shape [$pin getGeometry] {
                set area [expr {[$shape getDX] * double([$shape getDY])}]
                if {$area > $largest_area} {
                    set largest [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    set largest_area $area
                }
            }
        }
        $transform apply $largest
        set middle [expr {([$largest yMin] + [$largest yMax]) / 2}]
        odb::dbObstruction_create $::spare_block $layer [$largest xMin] [expr {$middle - 300}] \
            [$largest xMax] [expr {$middle + 300}]
    }
}

proc build_cluster {prefix cells x y {diodes 2}} {
    set tie_low  [new_spare ${prefix}_tie_low sg13g2_tielo]
    set tie_high [new_spare ${prefix}_tie_high sg13g2_tiehi]
    set low  [odb::dbNet_create $::spare_block ${prefix}_low]
    set high [odb::dbNet_create $::spare_block ${prefix}_high]
    [$tie_low findITerm L_LO] connect $low
    [$tie_high findITerm L_HI] connect $high
    place_near $tie_low $x $y
    place_near $tie_high $x $y
    $tie_low setDoNotTouch 1
    $tie_high setDoNotTouch 1

    set index 0
    foreach master_name $cells {
        set inst [new_spare ${prefix}_[incr index] $master_name]
        if {[string match sg13g2_sdfrbpq_* $master_name]} {
            set output [odb::dbNet_create $::spare_block ${prefix}_${index}_q]
            [$inst findITerm Q] connect $output
            [$inst findITerm SCD] connect $output
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm CLK] connect $::spare_clock
            [$inst findITerm SCE] connect $::spare_scan_en
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            $inst setDoNotTouch 1
        }
        place_near $inst $x $y
        keep_output_open $inst
    }
    for {set diode 0} {$diode < $diodes} {incr diode} {
        set inst [new_spare ${prefix}_diode_$diode sg13g2_antennanp]
        place_near $inst $x $y
        $inst setDoNotTouch 1
    }
}

set extras {}
foreach {master_name count} $local_extras {
    lappend extras {*}[lrepeat $count $master_name]
}
set floor {}
foreach {master_name count} $local_floor {
    lappend floor {*}[lrepeat $count $master_name]
}
set local_cells [concat [lrepeat $local_copies $floor] [list $extras]]
set cluster 0
foreach place $local_places cells $local_cells {
    build_cluster spare_local_$cluster $cells {*}$place
    incr cluster
}

# The copy clusters hold no diodes, to keep the kit small. A net of the
# change that needs one takes a diode of a main cluster.
set copy_cells {}
foreach {master_name count} $copy_floor {
    lappend copy_cells {*}[lrepeat $count $master_name]
}
dict for {copy place} $copy_places {
    for {set cluster 0} {$cluster < $copy_copies / 3} {incr cluster} {
        build_cluster spare_copy_$copy$cluster $copy_cells {*}$place 0
    }
}

# Every spare flop of one copy must stand the rule's distance from every
# spare flop of another, outline to outline.
proc flop_boxes {pattern} {
    set boxes {}
    foreach inst [$::spare_block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
set smallest 1e30
foreach {first second} {a b a c b c} {
    foreach one [flop_boxes spare_copy_${first}*] {
        lassign $one ax0 ay0 ax1 ay1
        foreach other [flop_boxes spare_copy_${second}*] {
            lassign $other bx0 by0 bx1 by1
            set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1) / double($dbu)}]
            set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1) / double($dbu)}]
            set smallest [expr {min($smallest, hypot($dx, $dy))}]
        }
    }
}
puts [format "Spare copies: smallest gap between the flops of two copies %.2f um" $smallest]
if {$smallest < $copy_gap} {
    error [format "spares: copies of the threshold only %.2f um apart, under %.0f um" $smallest $copy_gap]
}

set bus_cells {}
foreach {master_name count} $bus_floor {
    lappend bus_cells {*}[lrepeat [expr {$count * $bus_copies}] $master_name]
}
foreach {master_name count} $bus_extras {
    lappend bus_cells {*}[lrepeat $count $master_name]
}
build_cluster spare_bus_0 $bus_cells {*}$bus_place

# The update engine's upset flag register lies some 1 mm west of the fence.
set register NULL
foreach inst [$block getInsts] {
    if {[string match {u_update.upset$*} [$inst getName]]} { set register $inst }
}
if {$register eq "NULL"} {
    error "spares: no register u_update.upset"
}
lassign [$register getLocation] x y
set upset_cells {}
foreach {master_name count} $upset_floor {
    lappend upset_cells {*}[lrepeat [expr {$count * $upset_copies}] $master_name]
}
build_cluster spare_upset_0 $upset_cells [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 0

# The slot strobes that the change reads leave registers some 200 to
# 700 um from the fence, whose trees in the base serve timed paths of the
# update lanes. Two buffers beside each such register let the change take
# the strobe from the register's own output. The change judges and clears
# on strobes G + 10, G + 11, 2G + 10 and 2G + 11 (G = 12 / LANES).
set group [expr {12 / $::env(XPIC_LANES)}]
foreach tick [list [expr {$group + 10}] [expr {$group + 11}] [expr {2 * $group + 10}] [expr {2 * $group + 11}]] {
    set register NULL
    foreach inst [$block getInsts] {
        if {[string match "u_sched.slot_tick\\\[$tick\\\]*" [string map {\\ ""} [$inst getName]]]} { set register $inst }
    }
    if {$register eq "NULL"} {
        error "spares: no register u_sched.slot_tick\[$tick\]"
    }
    lassign [$register getLocation] x y
    build_cluster spare_strobe_$tick {sg13g2_buf_4 sg13g2_buf_4} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set background_cells {}
foreach {master_name count} $background_cluster {
    lappend background_cells {*}[lrepeat $count $master_name]
}
set cluster 0
foreach place $background_places {
    build_cluster spare_field_$cluster $background_cells {*}$place
    incr cluster
}

set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
puts [format "Spare cells: %d in %d local, %d copy, 1 bus, 1 upset, 4 strobe and %d background clusters, %.0f um2 (%.3f%% of the core)" \
          $::spare_count [llength $local_places] $copy_copies [llength $background_places] $::spare_area \
          [expr {100.0 * $::spare_area / $core_area}]]

# The grid's connection rules were applied before the spares existed.
global_connect
