# ============================================================================
# scan_replace.tcl   Flops swapped for their muxed-D scan twins
# ============================================================================
# Runs ahead of the power grid, since the scan commands fail once it is
# built. Each flop keeps its name. Its scan enable joins scan_en, and its
# scan input is tied to its own output until the chains are stitched.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# The database swaps masters only between cells of the same pins, so each
# flop is built anew as its twin and the old one goes.
proc replace_flop {inst twin} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set flop  [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $flop rename $name
    return $flop
}

set swapped 0
set by_master {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $name -> base]} {
        continue
    }
    set twin [$db findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
        error "[$inst getName]: no scan twin sg13g2_s$base"
    }
    set flop [replace_flop $inst $twin]
    [$flop findITerm SCE] connect $scan_en
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm Q] connect $output
    }
    [$flop findITerm SCD] connect $output
    dict incr by_master $name
    incr swapped
}

puts "Scan replacement: $swapped flops"
dict for {name count} $by_master {
    puts [format "  %-18s -> %-19s %6d" $name sg13g2_s[string range $name 7 end] $count]
}
set left [llength [lmap inst [$block getInsts] {
    expr {[string match sg13g2_df* [[$inst getMaster] getName]] ? 1 : [continue]}
}]]
if {$left} {
    error "$left flops have no scan twin"
}
