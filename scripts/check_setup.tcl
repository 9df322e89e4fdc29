# ============================================================================
# check_setup.tcl   Constraints, macros and supplies of a placed database
# ============================================================================
# Reads ODB and SDC. ASYNC_INPUTS names the inputs that may lack an input
# delay. Any miss ends the run with exit code 1.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set misses 0
proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}
proc pass {text} {
    puts "ok    $text"
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $sram/${memory}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The timer only warns of a query that finds nothing, and the command that
# takes the empty list then does nothing. Each query is wrapped while the
# SDC is read, so that an empty one is counted.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command strict_$command
    proc $command {args} [string map [list @COMMAND@ $command] {
        set result [strict_@COMMAND@ {*}$args]
        if {![llength $result]} {
            lappend ::empty_queries "@COMMAND@ $args"
        }
        return $result
    }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename strict_$command $command
}
foreach query $empty_queries {
    miss "$::env(SDC): $query matches nothing"
}
if {![llength $empty_queries]} {
    pass "every object query of $::env(SDC) matches"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and clocks
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]

set allowed [split $::env(ASYNC_INPUTS)]
set kind ""
set findings 0
foreach line [split $report \n] {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count kind]} {
        if {$kind ne "input ports missing set_input_delay"} {
            miss "$count $kind"
            incr findings
        }
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
        if {$kind eq "input ports missing set_input_delay" && $name ni $allowed} {
            miss "input $name has no input delay"
            incr findings
        } elseif {$kind ne "input ports missing set_input_delay"} {
            puts "        $name"
        }
        continue
    }
    miss "line of the setup check not understood: $line"
    incr findings
}
if {!$findings} {
    pass "no unconstrained endpoint, unclocked register or loop; no input delay only on $allowed"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_macros 0
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
        incr bad_macros
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
        incr bad_macros
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        miss "$name is off the manufacturing grid"
        incr bad_macros
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            miss "$name overlaps [$other getName]"
            incr bad_macros
        }
    }
}
if {![llength $macros]} {
    miss "no macro in the layout"
} elseif {!$bad_macros} {
    pass "[llength $macros] macros fixed, inside the core, on the grid and apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 5} {
                miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {!$open_pins} {
    pass "every supply pin is on its net"
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![check_power_grid -net [$net getName]]} {
        miss "[$net getName] has shapes or instances without a path to its pins"
    } else {
        pass "[$net getName] connected"
    }
}

if {$misses} {
    puts "Setup check: $misses misses"
    exit 1
}
puts "Setup check: all passed"
