# ============================================================================
# routed_image.tcl   Picture of the routed layout
# ============================================================================
# Fill cells and the supply grid are hidden, so the signal wiring and the
# clock trees stand out over the cells.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

save_image -width 1400 -display_option {{Nets/Power} false} $::env(IMAGE)
