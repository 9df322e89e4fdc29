# ============================================================================
# macros.tcl   SRAM rows along the long edges, references at west
# ============================================================================
# The SRAM pins lie along the bottom edge of the LEF view. The north row is
# R0 and the south row MX, so that both face the middle band. The two
# reference SRAMs share one channel at the west end of the band, tall
# enough for rows of read registers between the pin keep-outs.

# Hooks run inside a procedure, so what the procedures below share is
# global.
set block        [ord::get_db_block]
set core         [$block getCoreArea]
set ::core_x0    [ord::dbu_to_microns [$core xMin]]
set core_y0      [ord::dbu_to_microns [$core yMin]]
set core_x1      [ord::dbu_to_microns [$core xMax]]
set core_y1      [ord::dbu_to_microns [$core yMax]]
set centre_x     [expr {($::core_x0 + $core_x1) / 2}]
set centre_y     [expr {($core_y0 + $core_y1) / 2}]

set ::site_width 0.48
set row_height   3.78
set centre_gap   200.0
set ref_channel  120.0

proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# The instance of the given SRAM master under the given hierarchical name.
proc find_macro {master_name path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "${path}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
    set x [snap $x $::core_x0 $::site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "  %-45s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orientation \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
              [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Deskew and regressor rows
# ----------------------------------------------------------------------------
set wide      RM_IHPSG13_1P_256x48_c2_bm_bist
set wide_w    [ord::dbu_to_microns [[[ord::get_db] findMaster $wide] getWidth]]
set wide_h    [ord::dbu_to_microns [[[ord::get_db] findMaster $wide] getHeight]]

# The SRAM is 1242.67 sites wide. The kit's well rules want 3.2 um of
# p-well between the buried n-layers of two SRAMs, and a pair 0.64 um apart
# broke them along the shared edge, so the odd SRAM stands seven sites
# further east than the nearest whole site (3.52 um apart).
set pair_pitch [expr {(ceil($wide_w / $::site_width) + 7) * $::site_width}]
set west_x     [expr {$centre_x - $centre_gap / 2 - $pair_pitch - $wide_w}]
set east_x     [expr {$centre_x + $centre_gap / 2}]
if {$west_x < $::core_x0} {
    error "the SRAM rows need [expr {2 * ($pair_pitch + $wide_w) + $centre_gap}] um, the core is [expr {$core_x1 - $::core_x0}] um wide"
}

puts "Macro placement (instance, orientation, box)"
set north_y [expr {$core_y1 - $wide_h}]
put_macro [find_macro $wide u_deskew_x.u_sram_even] $west_x                      $north_y R0
put_macro [find_macro $wide u_deskew_x.u_sram_odd]  [expr {$west_x + $pair_pitch}]  $north_y R0
put_macro [find_macro $wide u_deskew_y.u_sram_even] $east_x                      $north_y R0
put_macro [find_macro $wide u_deskew_y.u_sram_odd]  [expr {$east_x + $pair_pitch}]  $north_y R0

put_macro [find_macro $wide u_history.u_sram_x_even] $west_x                     $core_y0 MX
put_macro [find_macro $wide u_history.u_sram_x_odd]  [expr {$west_x + $pair_pitch}] $core_y0 MX
put_macro [find_macro $wide u_history.u_sram_y_even] $east_x                     $core_y0 MX
put_macro [find_macro $wide u_history.u_sram_y_odd]  [expr {$east_x + $pair_pitch}] $core_y0 MX

# ----------------------------------------------------------------------------
# Reference stack
# ----------------------------------------------------------------------------
# Both edges of the stack sit on row boundaries, so the channel between
# them is at least its nominal width.
set narrow   RM_IHPSG13_1P_256x32_c2_bm_bist
set narrow_h [ord::dbu_to_microns [[[ord::get_db] findMaster $narrow] getHeight]]
set lower_y  [expr {$core_y0 + floor(($centre_y - $ref_channel / 2 - $narrow_h - $core_y0) / $row_height) * $row_height}]
set upper_y  [expr {$core_y0 + ceil(($lower_y + $narrow_h + $ref_channel - $core_y0) / $row_height) * $row_height}]
put_macro [find_macro $narrow u_refs.u_sram_x] $::core_x0 $upper_y R0
put_macro [find_macro $narrow u_refs.u_sram_y] $::core_x0 $lower_y MX

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# No rows within 40 um of a pin edge, for pin access; the side edges have
# no pins and keep 10 um. Pieces of row narrower than the TopMetal1 pitch
# could miss a stripe of either net, so they go.
cut_rows -halo_width_x 10 -halo_width_y 40 -row_min_width 80
