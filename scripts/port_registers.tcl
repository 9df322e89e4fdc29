# ============================================================================
# port_registers.tcl   Distance of port registers from their pins
# ============================================================================
# Reads ODB. An input's registers are the first flops behind it, an
# output's the flop that drives it through buffers.

set limit    250.0
set patterns {fe_* dec_* ring_in_* ring_out_*}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# First flops behind a net, through at most a few levels of logic
proc first_flops {net} {
    set found {}
    set seen {}
    set front [list $net]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B}} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

# The flop that drives a net through buffers
proc driving_flop {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[is_flop $driver]} { return $driver }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set worst {0 ""}
set by_group {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} { set wanted 1 }
    }
    if {!$wanted} continue
    incr ports
    lassign [centre [$bterm getBBox]] px py
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set flops [first_flops $net]
    } else {
        set flops [driving_flop $net]
    }
    if {![llength $flops]} {
        incr misses
        puts "MISS  port $name reaches no register"
        continue
    }
    foreach flop $flops {
        lassign [centre [$flop getBBox]] fx fy
        set distance [expr {(abs($fx - $px) + abs($fy - $py)) / double($dbu)}]
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance "$name to [$flop getName]"]
        }
        regexp {^([a-z]+_(?:in_|out_)?)} $name -> group
        if {![dict exists $by_group $group] || $distance > [dict get $by_group $group]} {
            dict set by_group $group $distance
        }
        if {$distance > $limit} {
            incr misses
            if {$misses <= 10} {
                puts [format "MISS  port %s: register %s lies %.1f um from its pin" $name [$flop getName] $distance]
            }
        }
    }
}

if {!$ports} {
    puts "MISS  no port matches $patterns"
    exit 1
}
puts [format "port registers of %d ports: farthest %.1f um (%s), limit %.0f um" \
          $ports [lindex $worst 0] [lindex $worst 1] $limit]
dict for {group distance} $by_group {
    puts [format "  %-9s farthest register %7.1f um" ${group}* $distance]
}
if {$misses} {
    puts "Port register check: $misses misses"
    exit 1
}
