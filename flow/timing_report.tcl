# ============================================================================
# timing_report.tcl   Setup paths of a placed layout at the slow corner
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow $sram/${memory}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${memory}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

# Register-to-register paths alone, without the ports
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
    -group_path_count 8 -endpoint_path_count 1 -fields {fanout} -digits 3
