# ============================================================================
# sram_ties.tcl   Tie cells of their own for the SRAMs' constant pins
# ============================================================================
# Synthesis shares a few tie cells among the constant pins of the SRAMs
# (BIST inputs, A_BM, A_DLY), and the placement repair then buffers that
# net into trees of up to six levels. Their edges reached 1.14 ns at the
# SRAM pins, over the kit's limits of 0.38 to 0.6 ns. Each run of up to 8
# neighbouring pins of one value is given a tie cell instead, placed in
# the rows in front of them, and the trees left without loads are removed.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The constant on a net, through buffers and inverters back to a tie cell,
# or an empty string.
proc constant_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        switch -glob $master {
            sg13g2_tiehi  { return [expr {1 ^ $inverted}] }
            sg13g2_tielo  { return [expr {0 ^ $inverted}] }
            sg13g2_buf_*  { }
            sg13g2_inv_*  { set inverted [expr {!$inverted}] }
            default       { return "" }
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Constant pins
# ----------------------------------------------------------------------------
set groups {}
set old_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set value [constant_of $net]
        if {$value eq ""} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [list $inst $value] [list $x $y $iterm]
        dict set old_nets [$net getName] $net
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# New tie cells
# ----------------------------------------------------------------------------
# As for the SRAM clock buffers, the rows stop 40 um short of the pin edge.
# A tie with no row in front of its pins stands at the channel's east mouth.
set ties 0
dict for {key pins} $groups {
    lassign $key sram value
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set port   [expr {$value ? "L_HI" : "L_LO"}]
    set pins   [lsort -integer -index 0 $pins]
    set box    [$sram getBBox]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set run [lrange $pins $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap pin $run {lindex $pin 0}]] / double([llength $run]) / $dbu}]
        set y [expr {[lindex $run 0 1] / double($dbu)}]
        set toward [expr {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y ? -1 : 1}]
        set front [front_y $x $y $toward]
        if {$front ne ""} {
            set y $front
        } else {
            set x [expr {[$box xMax] / double($dbu) + $mouth_space}]
            set y [expr {$y + $toward * $mouth_space}]
        }

        set name [string map {. _} [$sram getName]]_tie_$ties
        set tie  [odb::dbInst_create $block $master $name]
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port] connect $net
        foreach pin $run {
            [lindex $pin 2] connect $net
        }
        set_dont_touch [get_cells $name]
        incr ties
    }
}

# ----------------------------------------------------------------------------
# Trees without loads
# ----------------------------------------------------------------------------
# Several of the old nets share a tree, so they are followed by name.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} continue
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend pending [[$input getNet] getName]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

puts "SRAM constant pins: [tcl::mathop::+ {*}[lmap pins [dict values $groups] {llength $pins}]] pins on $ties tie cells, $removed cells removed"
