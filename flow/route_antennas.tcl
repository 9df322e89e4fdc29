# ============================================================================
# route_antennas.tcl   Diodes for the antenna faults that routing leaves
# ============================================================================
# The router's own repair leaves a net whose gate has no free site beside
# it: two write-data nets of the regressor history in the speed grade of
# release 1.8. Each such gate gets a diode at the nearest free site that
# legalization finds, with every other cell locked, and its net is routed
# again. A fault left after that stands in the flow's antenna report.

set block  [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) drt_antennas_left.log]

if {[check_antennas -report_file $report] > 0} {
    # Gates that break the rule, with their nets
    set faults {}
    set net_name ""
    set pin_name ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
        if {[string match *VIOLATED* $line] && $net_name ne "" && $pin_name ne ""} {
            dict set faults $pin_name $net_name
        }
    }
    close $file
    if {[dict size $faults] == 0} { error "route antennas: the report names no violated pin" }

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set added 0
    dict for {pin_name net_name} $faults {
        set gate [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        set net  [$block findNet $net_name]
        if {$gate eq "NULL" || $net eq "NULL"} { error "route antennas: $pin_name on $net_name not found" }
        set diode [odb::dbInst_create $block $diode_master route_antenna_diode_[incr added]]
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "route antennas: diode for $pin_name on $net_name"
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    puts "route antennas: $added diodes placed, [check_antennas] faults left"
}
