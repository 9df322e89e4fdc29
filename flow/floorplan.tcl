# ============================================================================
# floorplan.tcl   Frozen outline and its utilization report
# ============================================================================
# Runs before initialize_floorplan and sets DIE_AREA and CORE_AREA. The
# outline was derived from the netlist at RTL freeze and is now fixed, so
# that a change after freeze cannot move it by a row. The derivation is
# kept as a report beside the utilization that the netlist gives in the
# frozen core.

set utilization 0.52
set aspect      $::env(CORE_ASPECT_RATIO)
set block       [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------
# A flop's scan twin is the same name with an s in front (sg13g2_dfrbp_1
# becomes sg13g2_sdfrbp_1).
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flops       0
set cells       0
set db          [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> base]} {
        set twin [$db findMaster sg13g2_s$base]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        incr flops
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
    }
}

# ----------------------------------------------------------------------------
# Frozen core and die
# ----------------------------------------------------------------------------
# One outline a level, each derived from the level's first synthesis. The
# margin is 10 um rounded up to whole sites and rows, so that the rows and
# the tracks share an origin.
set margin_x 10.080
set margin_y 11.340
set frozen_cores {
    xpic        {3175.200 793.800}
    xpic_lanes3 {3326.400 831.600}
}
set level $::env(XPIC_LEVEL)
if {![dict exists $frozen_cores $level]} {
    error "no frozen outline for the level $level"
}
lassign [dict get $frozen_cores $level] core_width_frozen core_height_frozen
set frozen_core [list $margin_x $margin_y \
                     [expr {$margin_x + $core_width_frozen}] [expr {$margin_y + $core_height_frozen}]]
set frozen_die  [list 0 0 [expr {$core_width_frozen + 2 * $margin_x}] [expr {$core_height_frozen + 2 * $margin_y}]]
lassign $frozen_core core_x0 core_y0 core_x1 core_y1
set frozen_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}$frozen_core]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" {*}$frozen_die]

# ----------------------------------------------------------------------------
# Derivation report
# ----------------------------------------------------------------------------
# Width is rounded up to whole sites and height to whole rows, as at freeze.
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area   [expr {$placed_area / $utilization}]
set core_height [expr {ceil(sqrt($core_area * $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height / $aspect / $site_width) * $site_width}]
set starting    [expr {100 * $placed_area / $frozen_area}]

puts "Outline derivation of $level"
puts [format "  standard cells         %8d cells  %12.1f um2" $cells $cell_area]
puts [format "  scan growth            %8d flops  %12.1f um2" $flops $scan_growth]
puts [format "  macros                                %12.1f um2" $macro_area]
puts [format "  placed area                           %12.1f um2" $placed_area]
puts [format "  derived core at %.0f%%   %9.3f x %.3f um" [expr {100 * $utilization}] $core_width $core_height]
puts [format "  frozen core            %9.3f x %.3f um  (%.1f um2)" \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $frozen_area]
puts [format "  starting utilization in the frozen core  %.2f%%" $starting]
puts "  CORE_AREA = $::env(CORE_AREA)"
puts "  DIE_AREA  = $::env(DIE_AREA)"
