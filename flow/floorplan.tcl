# ============================================================================
# floorplan.tcl   Core outline derived from the synthesized area
# ============================================================================
# Runs before initialize_floorplan and sets DIE_AREA and CORE_AREA.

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
# Core and die
# ----------------------------------------------------------------------------
# Width is rounded up to whole sites and height to whole rows. The margin is
# rounded up to both grids, so that the rows and the tracks share an origin.
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area   [expr {$placed_area / $utilization}]
set core_height [expr {ceil(sqrt($core_area * $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height / $aspect / $site_width) * $site_width}]
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts "Outline derivation"
puts [format "  standard cells         %8d cells  %12.1f um2" $cells $cell_area]
puts [format "  scan growth            %8d flops  %12.1f um2" $flops $scan_growth]
puts [format "  macros                                %12.1f um2" $macro_area]
puts [format "  placed area                           %12.1f um2" $placed_area]
puts [format "  core at %.0f%% utilization              %12.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  core (height/width %.2f)   %9.3f x %.3f um  (%.1f um2)" $aspect $core_width $core_height \
          [expr {$core_width * $core_height}]]
puts [format "  die                         %9.3f x %.3f um" $die_width $die_height]
puts [format "  utilization after rounding  %.2f%%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
puts "  CORE_AREA = $::env(CORE_AREA)"
puts "  DIE_AREA  = $::env(DIE_AREA)"
