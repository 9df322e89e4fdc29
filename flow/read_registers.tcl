# ============================================================================
# read_registers.tcl   SRAM read registers set in front of their pins
# ============================================================================
# The fences keep each read register in the rows before its SRAM, and the
# placer may still put it some 150 um along the edge from its own pin.
# After global placement each one is moved to the fence row nearest the
# pins, straight in front of its A_DOUT pin, and legalization spreads them
# from there.

set block [ord::get_db_block]
set moved 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach pin [$memory getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $memory || [$flop getGroup] eq "NULL"} continue
            set fence [lindex [[[$flop getGroup] getRegion] getBoundaries] 0]
            set width [[$flop getMaster] getWidth]
            set row   [[$flop getMaster] getHeight]
            lassign [$pin getAvgXY] found pin_x pin_y
            set x [expr {max([$fence xMin], min([$fence xMax] - $width, $pin_x - $width / 2))}]
            if {$pin_y < [$fence yMin]} {
                set y [$fence yMin]
            } else {
                set y [expr {[$fence yMax] - $row}]
            }
            $flop setLocation $x $y
            incr moved
        }
    }
}
puts "SRAM read registers set in front of their pins: $moved"
