# ============================================================================
# meco.tcl   Late change rewired onto the base's spare cells
# ============================================================================
# Reads the routed base and the mapped logic that spare_map.py wrote. Every
# mapped gate and the 25 new flops take a spare of their own type, which
# keeps its name and place. Writes the patched DEF, with the wires of every
# net whose pins changed removed, and the list of those nets.

read_db $::env(BASE_ODB)
source $::env(MAP_DATA)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc key {name} {
    lindex [split [string map {\\ ""} $name] "$"] 0
}

# The flow's tie on a register's reset pin takes the register's name and a
# suffix, so the same key. The register keeps it.
set base {}
foreach inst [$block getInsts] {
    set name [key [$inst getName]]
    if {[dict exists $base $name] && [[[dict get $base $name] getMaster] isSequential]} continue
    dict set base $name $inst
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
    if {[regexp {^spare_((local|bus|upset|strobe|field)_\d+|copy_[abc]\d+)_\d+$} [$inst getName]]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# One copy of the floor takes the whole change, so that its wires stay
# short, and the other copies serve only where a spare is shut in. The
# address decode takes the bus cluster, each copy of the threshold its own
# copy cluster, the upset flag's gate the cluster beside its register and
# the rest the local clusters.
proc take_spare {master x y {group spare_local_}} {
    set best ""
    set best_distance 1e30
    if {[dict exists $::free $master]} {
        foreach inst [dict get $::free $master] {
            if {![string match $group* [$inst getName]]} continue
            lassign [centre $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {![string match ${group}0_* [$inst getName]]} {
                set distance [expr {$distance + 1e9}]
            }
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "meco: no spare $master left in $group*"
    }
    # Spare gates are held from repair in the base, which would also stop
    # their rewiring here.
    $best setDoNotTouch 0
    set remaining [dict get $::free $master]
    set at [lsearch -exact $remaining $best]
    dict set ::free $master [lreplace $remaining $at $at]
    return $best
}

proc group_of {name} {
    if {[string match bus* $name]} { return spare_bus_ }
    if {[string match upset* $name]} { return spare_upset_ }
    if {[regexp {^copy_([abc])} $name -> copy]} { return spare_copy_$copy }
    return spare_local_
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
# The judged and cleared slots of each branch: judged in T+G+10 and
# T+2G+10, cleared in T+G+11 and T+2G+11, with G = 12 / LANES.
set group [expr {12 / $::env(XPIC_LANES)}]
set signals {}
dict set signals core_reset   [output_net core_reset]
dict set signals judge_x_tick [output_net "u_sched.slot_tick\[[expr {$group + 10}]\]"]
dict set signals judge_y_tick [output_net "u_sched.slot_tick\[[expr {2 * $group + 10}]\]"]
dict set signals clear_x_tick [output_net "u_sched.slot_tick\[[expr {$group + 11}]\]"]
dict set signals clear_y_tick [output_net "u_sched.slot_tick\[[expr {2 * $group + 11}]\]"]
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
dict set signals upset_base [[[register u_update.upset] findITerm D] getNet]

# The bus controller's strobes and UPSET_INJECT's copy select are decoded
# from their registers' copies, since the base has them as gates alone.
foreach copy {a b c} {
    for {set bit 0} {$bit < 3} {incr bit} {
        dict set signals "state_$copy\[$bit\]" [output_net "u_regs.u_state.copy_$copy\[$bit\]"]
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        dict set signals "inject_$copy\[$bit\]" [output_net "u_regs.u_upset_inject.copy_$copy\[$bit\]"]
    }
    dict set signals write_$copy [output_net u_regs.u_write.copy_$copy]
}

# A signal's buffered copies carry the same value. A gate reads the copy
# whose driver is nearest, which keeps the register's own net and the
# strobes' trees as lightly loaded as the base left them. Hold delay cells
# are not followed, and a copy that already drives 8 loads, the library's
# fanout limit, is taken only when every copy does.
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
            dict set ::stages $output [expr {$depth + 1}]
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
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        lassign [net_place $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$loads >= 8} {
            set distance [expr {$distance + 1e9}]
        }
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
# Each copy of the threshold takes the spare scan flops of its own copy
# cluster, and the skip flag a flop of the local cluster. Their outputs
# already lead on along the scan chain, and their reset pins stay tied
# off: the threshold's reset to ones is built in D.
lassign [centre [register u_update.u_coeff_write.update_x]] centre_x centre_y
set flops {}
set renamed {}
foreach copy {a b c} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend flops "copy_$copy\[$bit\]" "u_update.u_coeff_write.u_threshold.copy_$copy\[$bit\]" spare_copy_$copy
    }
}
lappend flops skip u_update.u_coeff_write.skip spare_local_
set new_flops {}
foreach {signal rtl_name group} $flops {
    set flop [take_spare sg13g2_sdfrbpq_1 $centre_x $centre_y $group]
    dict set signals $signal [[$flop findITerm Q] getNet]
    dict set new_flops $signal $flop
    lappend renamed [$flop getName] $rtl_name
}

set families {}
set stages {}
dict for {signal net} $signals {
    dict set families $signal [same_nets $net]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# The write data, the copy loads and the read select cross some 1.3 mm
# from the register bus to the coefficient write. Each is driven across by a buf_4
# of the bus cluster, so that no base net takes the long wire.
lassign [centre [register "u_regs.wdata_q\[0\]"]] bus_x bus_y
set repeaters {}
proc repeater {source name {group spare_bus_} {master sg13g2_buf_4}} {
    lassign [centre [[lindex [$source getITerms] 0] getInst]] x y
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { lassign [centre [$iterm getInst]] x y }
    }
    set buffer [take_spare $master $x $y $group]
    set far [odb::dbNet_create $::block meco_${name}_far]
    rewire [$buffer findITerm A] $source
    rewire [$buffer findITerm X] $far
    dict set ::repeaters $name $buffer
    return $far
}
for {set bit 0} {$bit < 8} {incr bit} {
    set signal "reg_wdata\[$bit\]"
    set far [repeater [nearest_copy $signal $bus_x $bus_y] wdata_$bit]
    dict set signals $signal $far
    dict set families $signal [list $far]
}

# The slot strobes leave registers 50 to 800 um from the fence, and the
# trees that copy them in the base serve timed paths of the update lanes.
# Each strobe is taken through a buffer of the strobe or background
# clusters, from the register's own output or from a copy in its tree
# whose driver has a drive of 4 or more and fewer than 8 loads. The pair
# with the shortest way from the copy through the buffer to the fence is
# taken, so that no base net takes a long wire, where each stage of the
# tree ahead of the copy counts as 50 um. The weak buffers of the tree are
# left out, since they carry long wires of their own. The strobe clusters stand where the first placement
# put the registers, which the timed placement may move far from there.
# A micron of wire on the base's side counts four times, since the strobe
# registers also drive the update lanes' critical paths: a register that
# drove 330 um to another strobe's cluster lost 0.25 ns of setup there.
#
# With MECO_STROBE_TAP set to wire, which the speed grade's build sets, a
# copy whose net already runs to the cluster is taken whatever its
# driver's strength, and its distance counts from the nearest pin on its
# net, since the wire there already exists. At LANES = 3 the timed
# placement left slot_tick[19] 271 to 286 um from its strobe buffers with
# no other spare nearer than 230 um, while the register's own tree already
# carries the strobe to within 10 um of them. Taking the strobe there
# keeps the register's own net at its base load.
#
# A stage of a tapped copy's tree then counts 150 um, about the wire that
# its delay of some 0.13 ns would buy, so that a short wire deep in a tree
# of weak buffers is not taken over the register's own output.
set base_weight 4
set tap_wire [expr {[info exists ::env(MECO_STROBE_TAP)] && $::env(MECO_STROBE_TAP) eq "wire"}]
set stage_weight [expr {$tap_wire ? 150 : 50}]
set strobe_buffers {}
foreach master {sg13g2_buf_2 sg13g2_buf_4} {
    if {![dict exists $free $master]} continue
    foreach spare [dict get $free $master] {
        if {[regexp {^spare_(strobe|field)_} [$spare getName]]} { lappend strobe_buffers $spare }
    }
}
foreach signal {judge_x_tick judge_y_tick clear_x_tick clear_y_tick} {
    set buffer ""
    set best_distance 1e30
    foreach copy [dict get $families $signal] {
        set loads 0
        set strong 0
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} {
                set strong [regexp {(sdfrbpq_\d|_(4|8|16))$} [[[$iterm getInst] getMaster] getName]]
            }
        }
        if {$loads >= 8 || (!$strong && !$tap_wire)} continue
        set points [list [net_place $copy]]
        if {$tap_wire} {
            set points [lmap iterm [$copy getITerms] {centre [$iterm getInst]}]
        }
        foreach spare $strobe_buffers {
            if {$spare ni [dict get $free [[$spare getMaster] getName]]} continue
            lassign [centre $spare] spare_x spare_y
            foreach point $points {
                lassign $point x y
                set distance [expr {$base_weight * (abs($spare_x - $x) + abs($spare_y - $y))
                                    + abs($spare_x - $centre_x) + abs($spare_y - $centre_y)
                                    + ([dict exists $stages $copy] ? [dict get $stages $copy] : 0) * $stage_weight * $dbu}]
                if {$distance < $best_distance} {
                    set buffer $spare
                    set source $copy
                    set best_distance $distance
                    set best_wire [expr {abs($spare_x - $x) + abs($spare_y - $y) + abs($spare_x - $centre_x) + abs($spare_y - $centre_y)}]
                }
            }
        }
    }
    if {$buffer eq ""} { error "meco: no buffer for $signal" }
    set buffer [take_spare [[$buffer getMaster] getName] {*}[centre $buffer] [regsub {\d+$} [$buffer getName] ""]]
    puts [format "meco: %s from %s through %s, %.0f um of wire to the fence" $signal [$source getName] [$buffer getName] \
              [expr {$best_wire / double($dbu)}]]
    set far [odb::dbNet_create $block meco_${signal}_far]
    rewire [$buffer findITerm A] $source
    rewire [$buffer findITerm X] $far
    dict set repeaters $signal $buffer
    dict set signals $signal $far
    dict set families $signal [list $far]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Each gate takes the free spare of its type nearest to the pins that it
# reads, in an order where drivers come first where they can.
proc signal_place {signal} {
    net_place [nearest_copy $signal $::centre_x $::centre_y]
}

# The copy part is built once for each copy of the threshold, with its own
# load, and its next state goes to that copy's flops. Its other nets are
# its own, but the vote and the write data, which the local part drives.
set copy_load {a {load[0]} b {load[1]} c {load[2]}}
foreach copy {a b c} {
    foreach cell $copy_cells {
        lassign $cell name master pins
        set copy_pins {}
        foreach {pin net} $pins {
            if {$net eq "load"} {
                set net [dict get $copy_load $copy]
            } elseif {[string match copy_next* $net]} {
                set net copy_${copy}_next[string range $net 9 end]
            } elseif {[string match _* $net]} {
                set net copy_$copy$net
            }
            lappend copy_pins $pin $net
        }
        lappend map_cells [list copy_$copy$name $master $copy_pins]
    }
}
set map_cells [concat $map_cells $upset_cells $bus_cells]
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

# Gates that drive many loads take the stronger spares of the extras
# cluster while they last: mapping assumed no wires, and the strobe and
# sign fanouts spread over a cluster some 100 um across.
set fanout {}
foreach cell $map_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        if {![dict exists $outputs $net] || [dict get $outputs $net] ne $name} { dict incr fanout $net }
    }
}
set stronger {
    sg13g2_inv_1 sg13g2_inv_2  sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4
    sg13g2_nand2_1 sg13g2_nand2_2  sg13g2_nor2_1 sg13g2_nor2_2  sg13g2_a21oi_1 sg13g2_a21oi_2
}
set by_load {}
foreach cell $map_cells {
    lassign $cell name master pins
    set load 0
    foreach {pin net} $pins {
        if {[dict exists $outputs $net] && [dict get $outputs $net] eq $name && [dict exists $fanout $net]} {
            set load [dict get $fanout $net]
        }
    }
    lappend by_load [list $load $name]
}
set upsized {}
set left {}
dict for {master spares} $free {
    dict set left $master [llength [lsearch -all -inline -glob [lmap spare $spares {$spare getName}] spare_local_*]]
}
foreach entry [lsort -integer -decreasing -index 0 $by_load] {
    lassign $entry load name
    if {$load < 4} break
    set at [lsearch -index 0 $map_cells $name]
    lassign [lindex $map_cells $at] name master pins
    if {![dict exists $stronger $master] || [group_of $name] ne "spare_local_"} continue
    set strong [dict get $stronger $master]
    if {![dict exists $left $strong] || [dict get $left $strong] == 0} continue
    dict incr left $strong -1
    lset map_cells $at [list $name $strong $pins]
    dict set upsized $name $strong
}
puts "meco: [dict size $upsized] gates of high fanout on stronger spares"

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
        dict set placed $name [take_spare $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] [group_of $name]]
        incr progress
    }
    if {!$progress && [llength $waiting]} {
        # A loop of unplaced drivers: take the first as it stands
        set cell [lindex $waiting 0]
        lassign $cell name master pins
        dict set placed $name [take_spare $master $centre_x $centre_y [group_of $name]]
        set waiting [lrange $waiting 1 end]
    }
    set pending $waiting
}

# ----------------------------------------------------------------------------
# Wire length
# ----------------------------------------------------------------------------
# Gates of one type then trade places, with each other and with free
# spares of the same copy, while the half-perimeter wire length of their
# nets falls. The base's signals and the flops' data pins stand fixed.
set net_cells {}
set cell_nets {}
set cell_master {}
foreach cell $map_cells {
    lassign $cell name master pins
    dict set cell_master $name $master
    foreach {pin net} $pins {
        dict lappend net_cells $net $name
        dict lappend cell_nets $name $net
    }
}
set fixed_points {}
foreach net [dict keys $net_cells] {
    if {[dict exists $signals $net]} {
        dict set fixed_points $net [list [signal_place $net]]
    } elseif {[regexp {^copy_([abc])_next\[(\d+)\]$} $net -> copy bit]} {
        dict set fixed_points $net [list [centre [dict get $new_flops "copy_$copy\[$bit\]"]]]
    } elseif {[regexp {^reg_rdata_next\[(\d+)\]$} $net -> bit]} {
        dict set fixed_points $net [list [centre [register "u_update.u_coeff_write.reg_rdata\[$bit\]"]]]
    } elseif {$net eq "skip_next"} {
        dict set fixed_points $net [list [centre [dict get $new_flops skip]]]
    } elseif {[regexp {^update_(x|y)_next$} $net -> branch]} {
        dict set fixed_points $net [list [centre [register u_update.u_coeff_write.update_$branch]]]
    } elseif {$net eq "upset_next"} {
        dict set fixed_points $net [list [centre [register u_update.upset]]]
    }
}
set where {}
dict for {name inst} $placed {
    dict set where $name [centre $inst]
}

proc net_length {net} {
    set points [lmap name [lsort -unique [dict get $::net_cells $net]] {dict get $::where $name}]
    if {[dict exists $::fixed_points $net]} {
        lappend points {*}[dict get $::fixed_points $net]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc nets_length {names} {
    set total 0
    foreach net [lsort -unique [concat {*}[lmap name $names {dict get $::cell_nets $name}]]] {
        set total [expr {$total + [net_length $net]}]
    }
    return $total
}

set swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach name [dict keys $placed] {
        set master [dict get $cell_master $name]
        set inst [dict get $placed $name]
        set copy [regsub {_\d+$} [$inst getName] ""]
        set others {}
        dict for {other other_inst} $placed {
            if {$other ne $name && [dict get $cell_master $other] eq $master &&
                [regsub {_\d+$} [$other_inst getName] ""] eq $copy} { lappend others [list $other $other_inst] }
        }
        if {[dict exists $free $master]} {
            foreach spare [dict get $free $master] {
                if {[regsub {_\d+$} [$spare getName] ""] eq $copy} { lappend others [list "" $spare] }
            }
        }
        foreach entry $others {
            lassign $entry other other_inst
            set inst [dict get $placed $name]
            set group [expr {$other eq "" ? [list $name] : [list $name $other]}]
            set before [nets_length $group]
            set here [dict get $where $name]
            dict set where $name [centre $other_inst]
            if {$other ne ""} { dict set where $other $here }
            set after [nets_length $group]
            if {$after < $before} {
                dict set placed $name $other_inst
                if {$other ne ""} {
                    dict set placed $other $inst
                } else {
                    set spares [dict get $free $master]
                    set at [lsearch -exact $spares $other_inst]
                    dict set free $master [lreplace $spares $at $at $inst]
                }
                incr changed
            } else {
                dict set where $name $here
                if {$other ne ""} { dict set where $other [centre $other_inst] }
            }
        }
    }
    incr swaps $changed
    if {!$changed} break
}
set length 0
foreach net [dict keys $net_cells] {
    set length [expr {$length + [net_length $net]}]
}
puts [format "meco: %d swaps, estimated wire %.0f um" $swaps [expr {$length / double($dbu)}]]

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
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set target NULL
        switch -glob -- $net {
            copy_?_next* {
                regexp {^copy_(.)_next\[(\d+)\]} $net -> copy bit
                set target [[dict get $new_flops "copy_$copy\[$bit\]"] findITerm D]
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
            upset_next {
                set target [[register u_update.upset] findITerm D]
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

foreach select {load[0] load[1] load[2] read_select} {
    set near [dict get $new_nets $select]
    set far [repeater $near [string map {[ _ ] ""} $select]]
    foreach iterm [$near getITerms] {
        if {[$iterm isInputSignal] && [regexp {^spare_(local|copy)_} [[$iterm getInst] getName]]} {
            rewire $iterm $far
        }
    }
}
# The flag of differing copies runs some 1 mm west to the upset flag's
# gate, driven by a buffer of the local extras.
set near [dict get $new_nets threshold_upset]
set master sg13g2_buf_4
if {![dict exists $free $master] ||
    ![llength [lsearch -all -glob [lmap spare [dict get $free $master] {$spare getName}] spare_local_*]]} {
    set master sg13g2_buf_2
}
set far [repeater $near threshold_upset spare_local_ $master]
foreach iterm [$near getITerms] {
    if {[$iterm isInputSignal] && [string match spare_upset_* [[$iterm getInst] getName]]} {
        rewire $iterm $far
    }
}
puts "meco: [dict size $repeaters] repeaters"

# ----------------------------------------------------------------------------
# Fanout of the base's nets
# ----------------------------------------------------------------------------
# A base net that the change takes above the library's fanout limit of 8,
# because every copy of it already drove 8 loads, hands the change's pins
# and then the base loads nearest a free spare buffer to that buffer, until
# the net drives 8 pins with the buffer's input.
set splits {}
foreach net [lsort -unique [concat {*}[dict values $families]]] {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength $loads] <= 8 || $driver eq ""} continue

    lassign [centre $driver] x y
    set buffer ""
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_1} {
        if {![catch {take_spare $master $x $y spare_} inst]} {
            set buffer $inst
            break
        }
    }
    if {$buffer eq ""} { error "meco: no spare buffer to split [$net getName]" }

    lassign [centre $buffer] buffer_x buffer_y
    set ranked {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $buffer_x) + abs($load_y - $buffer_y)}]
        if {[string match spare_* [[$iterm getInst] getName]]} {
            set distance [expr {$distance - 1e9}]
        }
        lappend ranked [list $distance $iterm]
    }
    set moved [expr {[llength $loads] - 7}]
    set split [odb::dbNet_create $block meco_split_[llength $splits]]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $split
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$moved - 1}]] {
        rewire [lindex $entry 1] $split
    }
    lappend splits [$net getName] $buffer
}
puts "meco: [expr {[llength $splits] / 2}] base nets split at the fanout limit"

# Every output of the mapping must now drive a pin of the base.
foreach name {copy_a_next copy_b_next copy_c_next skip_next update_x_next update_y_next reg_rdata_next upset_next} {
    set found 0
    dict for {net value} $new_nets {
        if {[string match $name* $net]} { incr found }
    }
    if {!$found} { error "meco: no net drives $name" }
}

# The obstructions that kept the spares' output pins free in the base go.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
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
dict for {signal inst} $repeaters {
    lassign [$inst getLocation] x y
    puts $record [format "%-26s %-22s %-40s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] "repeater $signal" \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach {signal inst} $splits {
    lassign [$inst getLocation] x y
    puts $record [format "%-26s %-22s %-40s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] "fanout $signal" \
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
