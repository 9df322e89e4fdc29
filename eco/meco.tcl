# ============================================================================
# meco.tcl   Late change rewired onto the base's spare cells
# ============================================================================
# Reads the routed base and the mapped logic that spare_map.py wrote. Every
# mapped gate and the nine new flops take a spare of their own type, which
# keeps its name and place. Writes the patched DEF, with the wires of every
# net whose pins changed removed, and the list of those nets.

read_db $::env(BASE_ODB)
source $::env(MAP_DATA)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc key {name} {
    lindex [split [string map {\\ ""} $name] "$"] 0
}

set base {}
foreach inst [$block getInsts] {
    dict set base [key [$inst getName]] $inst
}

proc register {name} {
    if {![dict exists $::base $name]} {
        error "meco: the base has no register $name"
    }
    dict get $::base $name
}

proc output_net {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "meco: $name has no output net"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Only the local kit serves the change. A spare gate's inputs hang on its
# cluster's tie net, and a spare flop's data pin too. The base's wires can
# cover an open output pin, so a spare that the router found shut in on
# an earlier round (SHUT_SPARES) is passed over.
set shut {}
if {[info exists ::env(SHUT_SPARES)] && [file exists $::env(SHUT_SPARES)]} {
    set file [open $::env(SHUT_SPARES)]
    set shut [split [string trim [read $file]]]
    close $file
}
set free {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $shut} continue
    if {[regexp {^spare_local_\d+_\d+$} [$inst getName]]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# One copy of the floor takes the whole change, so that its wires stay
# short, and the other copies serve only where a spare is shut in.
set preferred spare_local_0_
proc take_spare {master x y} {
    if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
        error "meco: no local spare $master left"
    }
    set best ""
    set best_distance 1e30
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {![string match $::preferred* [$inst getName]]} {
            set distance [expr {$distance + 1e9}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    # Spare gates are held from repair in the base, which would also stop
    # their rewiring here.
    $best setDoNotTouch 0
    set remaining [dict get $::free $master]
    set at [lsearch -exact $remaining $best]
    dict set ::free $master [lreplace $remaining $at $at]
    return $best
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc rewire {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Signals of the base
# ----------------------------------------------------------------------------
# The judged and cleared slots of each branch, for LANES = 2 (G = 6):
# judged in T+G+10 and T+2G+10, cleared in T+G+11 and T+2G+11.
set signals {}
dict set signals core_reset   [output_net core_reset]
dict set signals judge_x_tick [output_net {u_sched.slot_tick[16]}]
dict set signals judge_y_tick [output_net {u_sched.slot_tick[22]}]
dict set signals clear_x_tick [output_net {u_sched.slot_tick[17]}]
dict set signals clear_y_tick [output_net {u_sched.slot_tick[23]}]
dict set signals reg_write    [output_net u_regs.reg_write]
dict set signals reg_read     [output_net u_regs.reg_read]
for {set bit 0} {$bit < 24} {incr bit} {
    dict set signals "held_error_x\[$bit\]" [output_net "u_update.u_coeff_write.held_error_x\[$bit\]"]
    dict set signals "held_error_y\[$bit\]" [output_net "u_update.u_coeff_write.held_error_y\[$bit\]"]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set signals "reg_addr\[$bit\]" [output_net "u_regs.address_q\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set signals "reg_wdata\[$bit\]" [output_net "u_regs.wdata_q\[$bit\]"]
}
foreach branch {x y} {
    set flop [register u_update.u_coeff_write.update_$branch]
    dict set signals update_$branch [output_net u_update.u_coeff_write.update_$branch]
    dict set signals update_${branch}_base [[$flop findITerm D] getNet]
}

# A signal's buffered copies carry the same value. A gate reads the copy
# whose driver is nearest, which keeps the register's own net and the
# strobes' trees as lightly loaded as the base left them. Hold delay cells
# are not followed.
proc same_nets {net} {
    set result [list $net]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current parity depth
        set queue [lrange $queue 1 end]
        if {$depth >= 8} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} continue
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output eq "NULL"} continue
            set next_parity [expr {$kind eq "inv" ? 1 - $parity : $parity}]
            if {!$next_parity} { lappend result $output }
            lappend queue [list $output $next_parity [expr {$depth + 1}]]
        }
    }
    return $result
}

proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        return [list 0 0]
    }
    error "meco: [$net getName] has no driver"
}

proc nearest_copy {signal x y} {
    set best NULL
    set best_distance 1e30
    foreach net [dict get $::families $signal] {
        lassign [net_place $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------
# Threshold and skip flag take spare scan flops beside the fence's centre.
# Their outputs already lead on along the scan chain, and their reset pins
# stay tied off: the threshold's reset to ones is built in D.
lassign [centre [register u_update.u_coeff_write.update_x]] centre_x centre_y
set flops {}
set renamed {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend flops "threshold\[$bit\]" "u_update.u_coeff_write.threshold\[$bit\]"
}
lappend flops skip u_update.u_coeff_write.skip
set new_flops {}
foreach {signal rtl_name} $flops {
    set flop [take_spare sg13g2_sdfrbpq_1 $centre_x $centre_y]
    dict set signals $signal [[$flop findITerm Q] getNet]
    dict set new_flops $signal $flop
    lappend renamed [$flop getName] $rtl_name
}

set families {}
dict for {signal net} $signals {
    dict set families $signal [same_nets $net]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Each gate takes the free spare of its type nearest to the pins that it
# reads, in an order where drivers come first where they can.
proc signal_place {signal} {
    net_place [nearest_copy $signal $::centre_x $::centre_y]
}

set outputs {}
foreach cell $map_cells {
    lassign $cell name master pins
    set mterms {}
    foreach {pin net} $pins {
        set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
        if {$mterm eq "NULL"} { error "meco: $master has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} { dict set outputs $net $name }
    }
}

set placed {}
set pending $map_cells
while {[llength $pending]} {
    set waiting {}
    set progress 0
    foreach cell $pending {
        lassign $cell name master pins
        set ready 1
        set sum_x 0
        set sum_y 0
        set count 0
        foreach {pin net} $pins {
            if {[dict exists $outputs $net] && [dict get $outputs $net] eq $name} continue
            if {[dict exists $outputs $net]} {
                set driver [dict get $outputs $net]
                if {![dict exists $placed $driver]} { set ready 0; break }
                lassign [centre [dict get $placed $driver]] x y
            } elseif {[dict exists $signals $net]} {
                lassign [signal_place $net] x y
            } else {
                error "meco: $name reads $net, which is neither mapped nor a base signal"
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$ready} {
            lappend waiting $cell
            continue
        }
        if {$count == 0} {
            set sum_x $centre_x
            set sum_y $centre_y
            set count 1
        }
        dict set placed $name [take_spare $master [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        incr progress
    }
    if {!$progress && [llength $waiting]} {
        # A loop of unplaced drivers: take the first as it stands
        set cell [lindex $waiting 0]
        lassign $cell name master pins
        dict set placed $name [take_spare $master $centre_x $centre_y]
        set waiting [lrange $waiting 1 end]
    }
    set pending $waiting
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set new_nets {}
proc mapped_net {net} {
    if {[dict exists $::signals $net]} {
        return [dict get $::signals $net]
    }
    if {![dict exists $::new_nets $net]} {
        set name "meco_[string map {[ _ ] _ . _} $net]"
        dict set ::new_nets $net [odb::dbNet_create $::block $name]
    }
    dict get $::new_nets $net
}

foreach cell $map_cells {
    lassign $cell name master pins
    set inst [dict get $placed $name]
    foreach {pin net} $pins {
        set target NULL
        switch -glob -- $net {
            threshold_next* {
                regexp {\[(\d+)\]} $net -> bit
                set target [[dict get $new_flops "threshold\[$bit\]"] findITerm D]
            }
            skip_next {
                set target [[dict get $new_flops skip] findITerm D]
            }
            update_x_next - update_y_next {
                set branch [string index $net 7]
                set target [[register u_update.u_coeff_write.update_$branch] findITerm D]
            }
            reg_rdata_next* {
                regexp {\[(\d+)\]} $net -> bit
                set target [[register "u_update.u_coeff_write.reg_rdata\[$bit\]"] findITerm D]
            }
        }
        if {$target ne "NULL"} {
            set output [mapped_net $net]
            rewire [$inst findITerm $pin] $output
            rewire $target $output
        } elseif {[dict exists $signals $net]} {
            lassign [centre $inst] x y
            rewire [$inst findITerm $pin] [nearest_copy $net $x $y]
        } else {
            rewire [$inst findITerm $pin] [mapped_net $net]
        }
    }
}

# Every output of the mapping must now drive a pin of the base.
foreach name {threshold_next skip_next update_x_next update_y_next reg_rdata_next} {
    set found 0
    dict for {net value} $new_nets {
        if {[string match $name* $net]} { incr found }
    }
    if {!$found} { error "meco: no net drives $name" }
}

# ----------------------------------------------------------------------------
# Wires and records
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}

set record [open $::env(OUT_NETS) w]
dict for {name net} $touched {
    puts $record $name
}
close $record

set record [open $::env(OUT_SPARES) w]
puts $record [format "%-26s %-22s %-40s %s" spare cell role place_um]
foreach {spare rtl_name} $renamed {
    set inst [$block findInst $spare]
    lassign [$inst getLocation] x y
    puts $record [format "%-26s %-22s %-40s %.1f %.1f" $spare [[$inst getMaster] getName] $rtl_name \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name inst} $placed {
    lassign [$inst getLocation] x y
    puts $record [format "%-26s %-22s %-40s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] "gate $name" \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $record

set record [open $::env(OUT_RENAMED) w]
foreach {spare rtl_name} $renamed {
    puts $record "$spare $rtl_name"
}
close $record

puts "meco: [dict size $placed] gates and [dict size $new_flops] flops on spares, [dict size $touched] nets touched, $rerouted of them had wires"
write_def $::env(OUT_DEF)
