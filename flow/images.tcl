# ============================================================================
# images.tcl   Pictures of the placed layout and its congestion
# ============================================================================
# Without a window the viewer takes one display option a picture, so each
# picture changes one thing from the default view.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)

# Placed layout, ground grid shown
save_image -width 1400 -display_option {{Nets/Power} false} $::env(IMAGES)/$::env(IMAGE_NAME)_placed.png

# Congestion estimate from the placed pins (RUDY)
save_image -width 1400 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(IMAGES)/$::env(IMAGE_NAME)_congestion.png
