# ============================================================================
# pins.tcl   Port placement by die edge
# ============================================================================
# The front-end and decoder pins are centred over the gaps of the SRAM rows,
# with the clock, reset and handshake pins in the middle of each group, and
# the ring inputs over the channel of the reference stack. Placed pins
# are fixed, so the pin placer leaves them. Hooks run inside a procedure,
# so what the procedures below share is global.

set block    [ord::get_db_block]
set die      [$block getDieArea]
set ::die_x1 [ord::dbu_to_microns [$die xMax]]
set ::die_y1 [ord::dbu_to_microns [$die yMax]]
set core     [$block getCoreArea]
set centre_x [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set centre_y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]

# Ports in order, buses from bit 0 up, as they are found in the design.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $bits]} {
            error "no port matches $pattern"
        }
        lappend names {*}$bits
    }
    return $names
}

# Pins spread evenly about a centre along one edge, each on a track of its
# layer.
proc place_edge {edge layer names centre pitch} {
    set grid  [expr {$edge in {north south} ? 0.48 : 0.42}]
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {round(($start + $index * $pitch) / $grid) * $grid}]
        switch $edge {
            north { set location [list $along $::die_y1] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $::die_x1 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "  %-5s %3d pins on %s about %.2f um" $edge $count $layer $centre]
}

puts "Pin placement"
place_edge north Metal4 [ports {fe_data_x* core_clk core_rst_n fe_valid fe_ready fe_data_y*}] $centre_x 2.88
place_edge south Metal4 [ports {dec_data_x* dec_valid dec_ready dec_data_y*}] $centre_x 3.84
place_edge west  Metal3 [ports {ring_clk ring_rst_n ring_in_valid ring_in_data*}] $centre_y 3.36
place_edge east  Metal3 [ports {ring_out_valid ring_out_data* scan_en test_mode scan_in* scan_out*}] $centre_y 4.20

if {![all_pins_placed]} {
    error "some ports have no place on an edge"
}
