# ============================================================================
# cts_prepare.tcl   SRAM clock pins held off the register tree
# ============================================================================
# The tree builder would balance the SRAM clock pins with the registers.
# They are taken off core_clk here and joined to an earlier level of the
# tree once it is built (cts.tcl).

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
        error "[$inst getName]/A_CLK is not on core_clk"
    }
    $pin disconnect
    lappend ::sram_clock_pins $pin
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
