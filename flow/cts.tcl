# ============================================================================
# cts.tcl   SRAM clocks and ties, then repair after the tree
# ============================================================================
# Hooks run inside a procedure, so what the procedures below share is
# global.

# ----------------------------------------------------------------------------
# Tree levels
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

# The builder may start a tree with a pair of inverters.
proc is_tree_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc tree_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    $output getNet
}

# Buffer stages between a net and the registers under it. A register's own
# clock net is 0.
proc height {net} {
    if {[info exists ::tree_height($net)]} { return $::tree_height($net) }
    set stages 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            set stages [expr {max($stages, [height [tree_output $inst]] + 1)}]
        }
    }
    set ::tree_height($net) $stages
    return $stages
}

# The nets of core_clk reached through buffers and inverters alone, so
# that no candidate lies behind a clock gate. Only nets of the clock's own
# polarity are kept.
set ::tree_nets {}
set queue [list [list [[[ord::get_db_block] findBTerm core_clk] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} { lappend ::tree_nets $net }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend queue [list [tree_output $inst] [expr {$inverted ^ $flip}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Leaf buffers of fenced registers
# ----------------------------------------------------------------------------
# The fences are exclusive and the tree's buffers join no group, so the
# legalizer had put the leaf buffers of fenced registers in the nearest
# free row outside the fence, up to 150 um from their registers (the
# reference words' leaves, 146 ps of clock-pin slew at typical in release
# 1.1). A leaf buffer whose loads all lie in one fence joins that fence at
# its loads' centre; the detailed placement below legalizes it there.
set fenced_leaves 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    set groups {}
    set sum_x 0.0
    set sum_y 0.0
    set loads [loads_of $net]
    foreach iterm $loads {
        set group [[$iterm getInst] getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : $group}]
        lassign [$iterm getAvgXY] found load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
    }
    set groups [lsort -unique $groups]
    if {[llength $loads] == 0 || [llength $groups] != 1} continue
    set group [lindex $groups 0]
    if {$group eq ""} continue
    set buffer [$driver getInst]
    $group addInst $buffer
    $buffer setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
    incr fenced_leaves
}
puts "leaf buffers placed in their registers' fence: $fenced_leaves"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its pin, fed from a tree
# net two to four buffer stages above the leaves. The pin is then clocked
# 0.1 to 0.2 ns before the registers at the slow corner, which eases the
# 1.08 ns input hold and lengthens the read, while the address keeps
# several ns of setup. Joined to a tree net directly, the pins got edges of
# up to 0.46 ns at the typical corner over the long wire. Only nets with
# fewer than 8 loads qualify, to keep the fanout limit.
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set ::pin_space 42.0
set mouth_space 12.0

proc has_row {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
            $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# The first row in front of a pin, 42 um out or one row further, since the
# edge of the keep-out can fall inside a row. Empty where there is none.
proc front_y {x y toward} {
    foreach space [list $::pin_space [expr {$::pin_space + 3.78}]] {
        set candidate [expr {$y + $toward * $space}]
        if {[has_row $x $candidate]} { return $candidate }
    }
    return ""
}

# Tree nets the given stages up with room for one more load, each with its
# distance in dbu from the pin, nearest first. The loads of the pin's own
# buffer are passed over.
proc feeds_of {pin stages {own NULL}} {
    lassign [$pin getAvgXY] found x y
    set feeds {}
    foreach net $::tree_nets {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
        if {[height $net] ni $stages} continue
        set loads [loads_of $net]
        set others [lmap iterm $loads { expr {[$iterm getInst] eq $own ? [continue] : $iterm} }]
        if {[llength $loads] == [llength $others] && [llength $loads] >= 8} continue
        set distance 1e30
        foreach iterm [concat [list $driver] $others] {
            lassign [$iterm getAvgXY] found load_x load_y
            set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
        }
        lappend feeds [list $net $distance]
    }
    lsort -real -index 1 $feeds
}

# Worst hold slack over the data, address and control pins of an SRAM.
proc input_hold {sram} {
    set worst 1e30
    foreach pin [get_pins -filter "direction==input" [$sram getName]/A_*] {
        if {[string match */A_CLK [get_full_name $pin]]} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Buffers on the nearest feed
# The nearest net two or three stages up: the third clocks the pin some
# 0.1 ns sooner. With the clock gates in the tree, few nets two stages up
# stay free, and taking only those fed one SRAM of release 1.1 from a net
# 3,067 um away.
set buffers {}
foreach pin $::sram_clock_pins {
    set sram [$pin getInst]
    lassign [lindex [feeds_of $pin {2 3}] 0] net distance
    if {$net eq ""} {
        error "no tree net left for [$sram getName]/A_CLK"
    }
    $pin connect $net

    # The rows stop 40 um short of the pin edge. A buffer with no row in
    # front of its pin stands at the channel's east mouth.
    lassign [$pin getAvgXY] found x y
    set box    [$sram getBBox]
    set x      [expr {double($x) / $dbu}]
    set y      [expr {double($y) / $dbu}]
    set toward [expr {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y ? -1 : 1}]
    set front [front_y $x $y $toward]
    if {$front ne ""} {
        set y $front
    } else {
        set x [expr {[$box xMax] / double($dbu) + $mouth_space}]
        set y [expr {$y + $toward * $mouth_space}]
    }
    set name [string map {. _} [$sram getName]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$sram getName]/A_CLK] \
                    -location [list $x $y] -buffer_name ${name}_clock_buf -net_name ${name}_clock]
    lappend buffers [list $pin [[ord::get_db_block] findInst [$buffer getName]]]
}

# Feeds by hold
# The fast corner binds the SRAMs' input hold. There the flow's wire
# estimate put the gated branch of the write data registers up to 0.04 ns
# later than extraction, and the SRAM's hold requirement, steep in the
# data edge, 0.035 ns lower. Data pins that repair passed at +0.117 ns
# read +0.024 ns at sign-off, with the SRAM on the nearest net. Each buffer
# is therefore tried on every feed within 300 um of its pin, up to four
# stages up, and stays on the one that leaves the SRAM's inputs the most
# hold before repair, or on the nearer of two within 10 ps. The SRAMs with
# the least hold choose first, since the early nets have few loads to
# spare.
set feed_reach [expr {300.0 * $dbu}]
set hold_tie   0.010

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set order [lsort -real -index 0 [lmap entry $buffers { list [input_hold [[lindex $entry 0] getInst]] {*}$entry }]]

puts "SRAM clock buffers (instance, tree net, distance, input hold before repair)"
foreach entry $order {
    lassign $entry nearest_hold pin buffer
    set sram  [$pin getInst]
    set input [$buffer findITerm A]
    set tried {}
    foreach feed [feeds_of $pin {2 3 4} $buffer] {
        lassign $feed net distance
        if {[llength $tried] && $distance > $feed_reach} break
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lappend tried [list $net $distance [input_hold $sram]]
    }
    set most [tcl::mathfunc::max {*}[lmap trial $tried { lindex $trial 2 }]]
    foreach trial $tried {
        lassign $trial net distance hold
        if {$hold >= $most - $hold_tie} break
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "  %-40s %-28s %7.1f um %7.3f ns (nearest %7.3f ns)" \
              [$sram getName] [$net getName] [expr {$distance / $dbu}] $hold $nearest_hold]
}

# ----------------------------------------------------------------------------
# SRAM constant pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/sram_ties.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays now count from the register nearest each clock's mean
# arrival, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
source $::env(XPIC_SDC)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Repair after the tree removed the buffer of core_rst_n once, to shorten a
# path, and sign-off wants a buffer between every port and its logic. The
# buffers on signal ports are held from here on.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr held
        }
    }
}
puts "port buffers held: $held"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(XPIC_ROOT)/flow/corner_rc.tcl
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

repair_timing_helper
detailed_placement
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
