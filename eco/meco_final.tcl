# ============================================================================
# meco_final.tcl   Metal-only layout into the flow's final stage
# ============================================================================
# Reads the spliced DEF, checks the antenna rules on its wires and writes
# the database that the flow's final report and GDS steps take.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/$memory.lef
}
read_def $::env(SPLICED_DEF)

# Diode insertion is off: a metal-only change can add no cell.
set violations [check_antennas -report_file $::env(OUT_ANTENNA)]
puts "meco final: antenna violations $violations"
write_db $::env(OUT_ODB)
