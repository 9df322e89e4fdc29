# ============================================================================
# read_registers.tcl   SRAM read and port registers set before their pins
# ============================================================================
# The fences keep each read register in the rows before its SRAM, and the
# placer may still put it some 150 um along the edge from its own pin.
# After global placement each one is moved to the fence row nearest the
# pins, straight in front of its A_DOUT pin, and legalization spreads them
# from there.

set block [ord::get_db_block]
set moved 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach pin [$memory getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $memory || [$flop getGroup] eq "NULL"} continue
            set fence [lindex [[[$flop getGroup] getRegion] getBoundaries] 0]
            set width [[$flop getMaster] getWidth]
            set row   [[$flop getMaster] getHeight]
            lassign [$pin getAvgXY] found pin_x pin_y
            set x [expr {max([$fence xMin], min([$fence xMax] - $width, $pin_x - $width / 2))}]
            if {$pin_y < [$fence yMin]} {
                set y [$fence yMin]
            } else {
                set y [expr {[$fence yMax] - $row}]
            }
            $flop setLocation $x $y
            incr moved
        }
    }
}
puts "SRAM read registers set in front of their pins: $moved"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The front-end fence is 160 um deep and about as wide, and the timed
# placement once left an intake entry at its far corner, 257.6 um from its
# pin against the limit of 250 um. A fenced register of a port, behind
# buffers alone, that lies more than 200 um from its pin is moved to the
# point of its fence nearest the pin, and legalization spreads such
# registers from there.
set port_reach 200.0
set port_patterns {fe_* dec_* ring_in_* ring_out_*}

proc single_input_cell {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    expr {$inputs == 1}
}

proc is_register {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# An input's registers are the first flops behind it, through up to eight
# levels of logic, and an output's the flop that drives it through buffers,
# as the port-register check counts them.
proc port_registers {bterm} {
    set found {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set seen {}
        set front [list $net]
        for {set level 0} {$level < 8 && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
                    dict set seen $inst 1
                    if {[is_register $inst]} {
                        if {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B}} { lappend found $inst }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set front $next
        }
    } else {
        for {set level 0} {$level < 16} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[is_register $driver]} {
                lappend found $driver
                break
            }
            if {![single_input_cell $driver]} break
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
    }
    lsort -unique $found
}

set reach [expr {round($port_reach * [$block getDbUnitsPerMicron])}]
set pulled 0
foreach bterm [$block getBTerms] {
    set wanted 0
    foreach pattern $port_patterns {
        if {[string match $pattern [$bterm getName]]} { set wanted 1 }
    }
    if {!$wanted || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach flop [port_registers $bterm] {
        if {[$flop getGroup] eq "NULL" || [$flop getPlacementStatus] ne "PLACED"} continue
        set width  [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        lassign [$flop getLocation] x y
        if {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y) <= $reach} continue
        set fence [lindex [[[$flop getGroup] getRegion] getBoundaries] 0]
        set x [expr {max([$fence xMin], min([$fence xMax] - $width, $pin_x - $width / 2))}]
        set y [expr {max([$fence yMin], min([$fence yMax] - $height, $pin_y - $height / 2))}]
        $flop setLocation $x $y
        incr pulled
    }
}
puts "Port registers set before their pins: $pulled"
