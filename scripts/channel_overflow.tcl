# ============================================================================
# channel_overflow.tcl   Global-route overflow in each SRAM channel
# ============================================================================
# Reads ODB and writes the congested gcells to REPORT. The channels are the
# centre gaps of both rows, the reference channel and the strips along the
# SRAM pin edges, 40 um deep as the rows are cut. ODB may be routed, as a
# late-change revision's final database is.

set strip 40.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The router skips nets that already have wires, and guides and markers of
# earlier routes would be read as this one's, so a routed database loses
# all three in memory before the route. Nothing is written back.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
foreach category [$block getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
}
puts "note  $cleared routed nets cleared before the route"

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(XPIC_ROOT)/flow/fastroute.tcl
# The router writes the report only when it finds congestion, so an old
# one is removed first, and a missing one must agree with the markers that
# the route leaves in the database.
file delete $::env(REPORT)
global_route -allow_congestion -congestion_report_file $::env(REPORT)
set route_markers 0
foreach category [$block getMarkerCategories] {
    incr route_markers [$category getMarkerCount]
}

# Every net with two or more pins must have been routed
set routable 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr routable
    if {[llength [$net getGuides]] == 0} {
        incr unrouted
    }
}
if {$unrouted} {
    puts "MISS  $unrouted of $routable nets have no route guide"
    exit 1
}
puts "note  $routable nets routed"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set depth [expr {round($strip * $dbu)}]
set north {}
set south {}
set references {}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {[string match *256x32* [[$inst getMaster] getName]]} {
        lappend references [box_of $inst]
    } elseif {($y0 + $y1) / 2 > $centre_y} {
        lappend north [box_of $inst]
    } else {
        lappend south [box_of $inst]
    }
}
if {[llength $north] != 4 || [llength $south] != 4 || [llength $references] != 2} {
    puts "MISS  SRAM rows not as expected: [llength $north] north, [llength $south] south, [llength $references] references"
    exit 1
}

set channels {}
foreach {row name} [list $north north $south south] {
    set boxes [lsort -integer -index 0 $row]
    set left  [lindex $boxes 1 2]
    set right [lindex $boxes 2 0]
    if {$name eq "north"} {
        set y0 [expr {[lindex $boxes 0 1] - $depth}]
        set y1 [$core yMax]
    } else {
        set y0 [$core yMin]
        set y1 [expr {[lindex $boxes 0 3] + $depth}]
    }
    dict set channels "$name gap" [list $left $y0 $right $y1]
    foreach box $boxes {
        lassign $box x0 by0 x1 by1
        if {$name eq "north"} {
            dict lappend channels "north pin strips" [list $x0 [expr {$by0 - $depth}] $x1 $by0]
        } else {
            dict lappend channels "south pin strips" [list $x0 $by1 $x1 [expr {$by1 + $depth}]]
        }
    }
}
lassign [lsort -integer -index 1 $references] lower upper
dict set channels "reference channel" [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
foreach name {"north gap" "south gap" "reference channel"} {
    dict set channels $name [list [dict get $channels $name]]
}

# ----------------------------------------------------------------------------
# Congested gcells
# ----------------------------------------------------------------------------
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set overflow {}
dict for {name boxes} $channels { dict set overflow $name 0 }
set elsewhere 0
set markers 0
set excess 0
if {![file exists $::env(REPORT)]} {
    if {$route_markers} {
        puts "MISS  the route left $route_markers congestion markers but no report"
        exit 1
    }
    puts "note  the global route found no congested gcell and wrote no report"
    set file [open /dev/null]
} else {
    set file [open $::env(REPORT)]
}
while {[gets $file line] >= 0} {
    if {[regexp {^violation type:} $line] || [regexp {^\s+srcs:} $line] || $line eq ""} continue
    if {[regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage congestion]} {
        set excess [expr {$usage - $capacity}]
        continue
    }
    if {[regexp {^\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        incr markers
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        set hit 0
        dict for {name boxes} $channels {
            foreach channel $boxes {
                if {[overlap $box $channel]} { set hit 1 }
            }
            if {[lsearch -exact [lmap channel $boxes {overlap $box $channel}] 1] >= 0} {
                dict incr overflow $name $excess
            }
        }
        if {!$hit} { incr elsewhere $excess }
        continue
    }
    puts "MISS  congestion report line not understood: $line"
    close $file
    exit 1
}
close $file

set misses 0
dict for {name tracks} $overflow {
    puts [format "  %-20s overflow %4d tracks" $name $tracks]
    if {$tracks} { incr misses }
}
puts "  congested gcells $markers, overflow outside the channels $elsewhere tracks"
if {$misses} {
    puts "Channel overflow check: $misses channels overflow"
    exit 1
}
puts "Channel overflow check: no overflow in any channel"
