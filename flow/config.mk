# ============================================================================
# config.mk   Layout flow settings of the flat xpic block
# ============================================================================
# The top-level Makefile sets XPIC_ROOT, XPIC_NETLIST and XPIC_SDC.

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = xpic
export DESIGN_NICKNAME = xpic
export FLOW_VARIANT    = base

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES  = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(XPIC_NETLIST)
export SDC_FILE            = $(XPIC_SDC)

export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(MEMORIES),$(SRAM_DIR)/gds/$(m).gds)

# The SRAM fast view is characterized at -55 C and the cells' at -40 C.
# The kit pairs them as its fast corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The floorplan hook sets the outline frozen at RTL freeze. The aspect ratio
# serves only its derivation report.
export CORE_ASPECT_RATIO   = 0.25

export PRE_FLOORPLAN_TCL   = $(XPIC_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS         = $(XPIC_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL       = $(XPIC_ROOT)/flow/fastroute.tcl
export IO_CONSTRAINTS      = $(XPIC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(XPIC_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export PRE_PDN_TCL         = $(XPIC_ROOT)/flow/scan_replace.tcl
export PDN_TCL             = $(XPIC_ROOT)/flow/pdn.tcl

# Synthesis shares tie cells, and the repair of the placed design merges
# those that a neighbour serves. One tie a load at the floorplan would add
# some 4,800 cells before the first placement and distort its utilization.
export SKIP_REPAIR_TIE_FANOUT = 1

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(XPIC_ROOT)/flow/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XPIC_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(XPIC_ROOT)/flow/read_registers.tcl
export POST_DETAIL_PLACE_TCL         = $(XPIC_ROOT)/flow/place_repair.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 0.1

# Nets that leave the reference channel and return around an SRAM came out
# of extraction over their limits after repair had passed them (340 fF
# against 300 fF, and a 2.98 ns edge against 2.51 ns). Repair therefore
# keeps a fifth of each limit in hand.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# CTS_ARGS replaces CTS_CLUSTER_SIZE and the other tree variables, so every
# setting is given here as a flag. Leaves take at most 6 sinks, under the
# kit's fanout limit of 8, and the skew bound keeps the builder from
# spending skew on timing.
export PRE_CTS_TCL  = $(XPIC_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(XPIC_ROOT)/flow/cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 6 \
                      -max_slew 0.15 -max_skew 0.15

# Repair waits for the constraints that count from the built tree, which
# the hook reads first.
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The layer adjustments of the floorplan are set again before the route.
export PRE_GLOBAL_ROUTE_TCL         = $(XPIC_ROOT)/flow/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(XPIC_ROOT)/flow/route_antennas.tcl

# Decap cells break rule M1.b of the kit's deck, so only fill cells go in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
