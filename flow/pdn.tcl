# ============================================================================
# pdn.tcl   Power grid of the block and its SRAMs
# ============================================================================
# The TopMetal1 stripes are the block's supply pins. TopMetal2 belongs to the
# chip, so the grid stays below it.

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails reach TopMetal1 through via stacks. Metal5 stripes over the
# cell rows blocked the stacks of the rails beneath and left them without
# a connection, so Metal5 carries supply only over the SRAMs.
#
# Each stack has five cuts a level at 20 ohm a cut, about 18 ohm from rail
# to stripe, and the stacks set the drop. At a 75.6 um pitch the grid
# dropped 6 to 7%, so the stripes stand at half that pitch.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 37.8  -offset 13.6  -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 pins. Metal5 straps every 12.5 um
# cross them, both the VDD! and the VDDARRAY! parts, in either orientation.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $memories] -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 8.0 -spacing 10.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
