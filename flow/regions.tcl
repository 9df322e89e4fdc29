# ============================================================================
# regions.tcl   Fences for SRAM reads, port registers and coefficient write
# ============================================================================
# Runs before the first placement, so that the scan chains are stitched
# through the fenced registers where they finally lie. Each fence is
# exclusive, and repair buffers never join one. The clock tree's leaf
# buffers of fenced registers join their fence after the tree (cts.tcl).

set block  [ord::get_db_block]
set ::dbu  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set core_y1 [expr {[$core yMax] / double($::dbu)}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

set pin_keepout 40.0
set read_rows   4

proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc outputs_of {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }
}

# Flops whose data input a net reaches, through buffers alone or through
# at most the given number of logic levels. Buffers count no level, since
# the timing-driven placement removes those of synthesis.
proc flops_behind {net levels {buffers_only 0}} {
    set found {}
    set seen  {}
    set front [lmap net [list $net] {list $net 0}]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B}} {
                    lappend found $inst
                }
            } elseif {[is_buffer $inst]} {
                foreach output [outputs_of $inst] { lappend front [list $output $level] }
            } elseif {!$buffers_only && $level < $levels} {
                foreach output [outputs_of $inst] { lappend front [list $output [expr {$level + 1}]] }
            }
        }
    }
    lsort -unique $found
}

# The flop that drives a net through buffers
proc flop_driving {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[is_flop $driver]} { return $driver }
        if {![is_buffer $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc port_flops {pattern} {
    set flops {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend flops {*}[flops_behind [$bterm getNet] 8]
        } else {
            lappend flops {*}[flop_driving [$bterm getNet]]
        }
    }
    lsort -unique $flops
}

# A box widened to whole rows: the lowest row that starts at or above y0
# and the highest that ends at or below y1.
proc row_box {x0 y0 x1 y1} {
    set lowest 1e30
    set highest -1e30
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set bottom [expr {[$box yMin] / double($::dbu)}]
        set top    [expr {[$box yMax] / double($::dbu)}]
        if {$bottom >= $y0 - 1e-3 && $top <= $y1 + 1e-3} {
            set lowest  [expr {min($lowest, $bottom)}]
            set highest [expr {max($highest, $top)}]
        }
    }
    if {$lowest > $highest} {
        error [format "no whole row between y = %.2f and %.2f um" $y0 $y1]
    }
    list $x0 $lowest $x1 $highest
}

# Copies of protected registers stay out, since they are fenced by copy
# after the first placement (copy_fences.tcl). Their voters and the logic
# that reads them still join.
proc fence {name box insts} {
    set insts [lmap inst $insts { expr {[regexp {\.copy_[abc]} [$inst getName]] ? [continue] : $inst} }]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
    }
    set room [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "  %-18s %4d cells %8.1f um2 in %8.1f um2 (%4.1f%%)  %8.2f %7.2f %8.2f %7.2f" \
              $name [llength $insts] $area $room [expr {100 * $area / $room}] $x0 $y0 $x1 $y1]
}

# Logic that belongs with a fence's flops: every cell whose inputs all come
# from these flops, from cells already taken or from the fence's ports, and
# every cell that takes at least half its inputs straight from the flops (a
# register file's read multiplexer). Left outside the fence, that logic
# pulls every register output, and every enable loop, across its edge.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc local_logic {flops ports} {
    set members {}
    foreach flop $flops { dict set members $flop 1 }
    set found {}
    set work {}
    foreach inst $flops {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $ports {
            if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
                lappend work [$bterm getNet]
            }
        }
    }

    while {[llength $work]} {
        set work [lassign $work net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[dict exists $members $cell] || [is_flop $cell] || [[$cell getMaster] isBlock]} continue
            set inputs 0
            set local 0
            set from_flops 0
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                incr inputs
                set source [driver_of [$input getNet]]
                if {$source eq ""} {
                    set port 0
                    foreach bterm [[$input getNet] getBTerms] {
                        foreach pattern $ports {
                            if {[string match $pattern [$bterm getName]]} { set port 1 }
                        }
                    }
                    if {$port} { incr local }
                } elseif {[dict exists $members $source]} {
                    incr local
                    if {[is_flop $source]} { incr from_flops }
                }
            }
            if {$local == $inputs || ($from_flops >= 2 && 2 * $from_flops >= $inputs)} {
                dict set members $cell 1
                lappend found $cell
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

puts "Placement fences (cells, area, fill, box)"

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# Read data is captured at the pins. The registers of each row SRAM take
# the first rows in front of its pin edge. Those of the reference stack
# share the middle rows of its channel with the ring inputs' registers.
# The channel row nearest each SRAM stays outside the fence, for the
# buffers that repair puts ahead of the address and data pins.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}

proc read_registers {memory} {
    set flops {}
    foreach iterm [$memory getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend flops {*}[flops_behind [$iterm getNet] 4 1]
        }
    }
    lsort -unique $flops
}

set channel_cells {}
set south_top $core_y0
foreach memory $memories {
    lassign [box_um $memory] x0 y0 x1 y1
    set flops [read_registers $memory]
    set name  [string map {. _} [regsub {\.u_macro$} [$memory getName] {}]]_read
    if {[[$memory getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend channel_cells {*}$flops
        set channel_x1 $x1
        if {[$memory getOrient] eq "MX"} { set channel_y0 [expr {$y1 + $pin_keepout + 3.78}] }
        if {[$memory getOrient] eq "R0"} { set channel_y1 [expr {$y0 - $pin_keepout - 3.78}] }
        continue
    }
    set depth [expr {$read_rows * 3.78 + 3.78}]
    if {[$memory getOrient] eq "MX"} {
        set box [row_box $x0 [expr {$y1 + $pin_keepout}] $x1 [expr {$y1 + $pin_keepout + $depth}]]
        set south_top [expr {max($south_top, [lindex $box 3])}]
    } else {
        set box [row_box $x0 [expr {$y0 - $pin_keepout - $depth}] $x1 [expr {$y0 - $pin_keepout}]]
    }
    fence $name $box $flops
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The ring input registers take the west end of the channel, beside their
# pins, and the reference read registers the rest of it.
set ring_out [port_flops ring_out_*]
set ring_in  [port_flops ring_in_*]
set ring_width 60.0
set channel_box [row_box $core_x0 $channel_y0 $channel_x1 $channel_y1]

# The macro step fills the channel between the reference halos with soft
# blockages, which would leave the fence no room. They are removed.
lassign [lmap value $channel_box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box yMax] - [$box yMin] < $y1 - $y0 + 80 * $::dbu} {
        odb::dbBlockage_destroy $blockage
    }
}
fence ring_in [lreplace $channel_box 2 2 [expr {$core_x0 + $ring_width}]] $ring_in
fence reference_channel [lreplace $channel_box 0 0 [expr {$core_x0 + $ring_width}]] $channel_cells

# West of the SRAM rows, a cell above or below the stack reaches the
# channel only around an SRAM, a detour that placement does not see.
# Extraction found such nets up to 0.4 ns over their slew limit, so these
# corners are blocked.
set row_x0 1e30
foreach memory $memories {
    if {[[$memory getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        set row_x0 [expr {min($row_x0, [lindex [box_um $memory] 0])}]
    }
}
foreach memory $memories {
    if {[[$memory getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    lassign [box_um $memory] x0 y0 x1 y1
    if {[$memory getOrient] eq "MX"} {
        set corner [list $core_x0 $core_y0 $row_x0 $y0]
    } else {
        set corner [list $core_x0 $y1 $row_x0 $core_y1]
    }
    odb::dbBlockage_create $block {*}[lmap value $corner {expr {round($value * $::dbu)}}]
    puts [format "  corner blockage %8.2f %7.2f %8.2f %7.2f" {*}$corner]
}
fence ring_out [row_box [expr {$core_x1 - 60}] [expr {$centre_y - 60}] $core_x1 [expr {$centre_y + 60}]] $ring_out

# The front-end and decoder registers fill the centre gaps of their rows,
# between the placement halos of the SRAMs on either side.
set halo 40.0
set gap_x0 -1e30
set gap_x1 1e30
set gap_centre [expr {($core_x0 + $core_x1) / 2}]
foreach memory $memories {
    lassign [box_um $memory] x0 y0 x1 y1
    if {$x1 <= $gap_centre} { set gap_x0 [expr {max($gap_x0, $x1 + $halo)}] }
    if {$x0 >= $gap_centre} { set gap_x1 [expr {min($gap_x1, $x0 - $halo)}] }
}
# The intake's whole register file and its enable and read logic go into
# the north fence, which therefore reaches 20 um closer to each SRAM.
set front_end [port_flops fe_*]
fence front_end [row_box [expr {$gap_x0 - 20}] [expr {$core_y1 - 160}] [expr {$gap_x1 + 20}] $core_y1] \
    [concat $front_end [local_logic $front_end fe_*]]
fence decoder   [row_box $gap_x0 $core_y0 $gap_x1 [expr {$core_y0 + 44}]] [port_flops dec_*]

# ----------------------------------------------------------------------------
# Coefficient write
# ----------------------------------------------------------------------------
# The late change adds logic and flops here, so the fence leaves a fifth of
# its sites free. It lies on the regressor Y read rows, next to the update
# lanes.
set coeff_write {}
foreach inst [$block getInsts] {
    if {[string match u_update.u_coeff_write.* [$inst getName]]} { lappend coeff_write $inst }
}
set coeff_area 0.0
foreach inst $coeff_write {
    set master [$inst getMaster]
    set coeff_area [expr {$coeff_area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
}
set coeff_rows  10
set coeff_width [expr {ceil($coeff_area / 0.8 / ($coeff_rows * 3.78) / 0.48) * 0.48}]
set coeff_x0    [expr {$gap_x1 + $halo + 150}]
fence coeff_write [row_box $coeff_x0 $south_top [expr {$coeff_x0 + $coeff_width}] \
                       [expr {$south_top + $coeff_rows * 3.78}]] $coeff_write
