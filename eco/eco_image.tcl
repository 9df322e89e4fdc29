# ============================================================================
# eco_image.tcl   Picture of the cells that the late change adds
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

# Added cells, and the area around them with a margin of 40 um
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match *coeff_write.threshold* $name] || [string match *coeff_write.skip* $name]} {
        lappend added $name
    }
}
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach name $added {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {40 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
              {expr {$value / double($dbu)}}]
puts "eco image: [llength $added] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

foreach name $added { gui::highlight_inst $name 0 }
save_image -area $area -width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Signal} false} $::env(IMAGE)
