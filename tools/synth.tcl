# ============================================================================
# synth.tcl   Synthesis of the flat xpic block
# ============================================================================
# The settings come from XPIC_* variables that the Makefile sets.

set lanes    $::env(XPIC_LANES)
set netlist  $::env(XPIC_NETLIST)
set reports  $::env(XPIC_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cell library comes first, since it sets the units, and the SRAM views
# last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $sram/lib/${memory}_slow_1p08V_125C.lib
}

# The LEF views replace the library's wire-load model, which overstates
# IHP wires by more than a factor of two.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $sram/lef/${memory}.lef
}

# Scan twins are swapped in by the layout flow, and the platform bars the
# rest.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so that
# sign-off can pair it with the source and the scan chains cover it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# For the count by unit the logic is still optimized across the module
# borders, and its cells are only grouped into their modules.
set by_unit [expr {[info exists ::env(XPIC_BY_UNIT)] && $::env(XPIC_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

read_rtl -top xpic -define XPIC_LANES=$lanes {*}$::env(XPIC_SOURCES)
link_design xpic

# The clock gates are instances of the kit's cell. One that is always
# enabled would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(XPIC_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The outline of LANES = 2 was fixed at RTL freeze for 42,823 cells, and
# the changes since need the room that the highest effort gives back. At
# high effort the effort-3 build of the current RTL rated 6.2% worse than
# the medium one (FLOW-047), which stood with 9,300 um2 more area. Max also
# builds at effort 4 and keeps the best of the three: about three minutes,
# 43,085 cells and 1,265,364 um2 at the same clock. The speed grade's
# outline was sized on a synthesis at the default effort, and high effort
# would take its first placement under 52% by more than half a point.
if {$lanes == 2} {
    synthesize -effort max
} else {
    synthesize
}
write_netlist $netlist

report_design_area > $reports/area.rpt
if {$by_unit} {
    report_cell_usage > $reports/units.rpt
}
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns > $reports/wns.rpt
