# ============================================================================
# Makefile   Synthesis and layout of xpic
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# xpic and its revisions run at LANES = 2. The speed grade xpic_lanes3
# (LEVEL=xpic_lanes3) builds in a folder of its own, and its lane count
# comes from the define in its design file.
LEVEL      ?= xpic
XPIC_ROOT  := $(CURDIR)

ifeq ($(LEVEL),xpic_lanes3)
DESIGN_FILE := design_lanes3.json
BUILD       ?= $(XPIC_ROOT)/build/xpic_lanes3
CHECKS      ?= $(BUILD)/checks
else
DESIGN_FILE := design.json
BUILD       ?= $(XPIC_ROOT)/build/xpic
endif
IMAGE_NAME := $(if $(filter xpic_lanes3,$(LEVEL)),xpic_lanes3,xpic)

LANES      ?= $(or $(shell sed -n 's/.*"XPIC_LANES=\([0-9]*\)".*/\1/p' $(DESIGN_FILE)),2)
SDC        ?= constraints/flow.sdc
LAYOUT_SDC ?= $(SDC)
RTL        ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR  := $(BUILD)/synth/lanes$(LANES)
NETLIST    := $(SYNTH_DIR)/xpic.v
WORK_HOME  := $(BUILD)/flow
RESULTS    := $(WORK_HOME)/results/ihp-sg13g2/xpic/base
RUNTIMES   := $(BUILD)/runtimes.txt
VIEWER     := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

FLOOR_INPUTS := flow/config.mk flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
                flow/pins.tcl flow/macros.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS := flow/config.mk flow/regions.tcl flow/scan_stitch.tcl flow/copy_fences.tcl flow/spares.tcl \
                flow/read_registers.tcl flow/place_repair.tcl
CTS_INPUTS   := flow/config.mk flow/corner_rc.tcl flow/cts_prepare.tcl flow/cts.tcl flow/sram_ties.tcl $(LAYOUT_SDC) \
                constraints/common.tcl constraints/links.tcl constraints/async.tcl
ROUTE_INPUTS := flow/config.mk flow/fastroute.tcl flow/global_route.tcl flow/corner_rc.tcl

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(XPIC_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) \
       XPIC_ROOT=$(XPIC_ROOT) XPIC_NETLIST=$(NETLIST) XPIC_SDC=$(abspath $(LAYOUT_SDC)) \
       XPIC_LEVEL=$(LEVEL) XPIC_LANES=$(LANES) \
       $(LAYOUT_FLOW_VARS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place report images cts grt route fill final gds routed_image copies_image clean FORCE

synth:        $(NETLIST)
floorplan:    $(BUILD)/floorplan.done
place:        $(BUILD)/place.done
report:       $(BUILD)/place_timing.rpt $(BUILD)/place_congestion.log
images:       runs/$(IMAGE_NAME)_placed.png runs/$(IMAGE_NAME)_congestion.png
cts:          $(BUILD)/cts.done
grt:          $(BUILD)/grt.done
route:        $(BUILD)/route.done
fill:         $(BUILD)/fill.done
final:        $(BUILD)/final.done
gds:          $(BUILD)/gds.done
routed_image: runs/$(IMAGE_NAME)_routed.png
copies_image: runs/xpic_copies.png

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Its signature file lists their hashes and is rewritten only when that list
# differs, so its own date moves with the content alone.
# $(1) files, $(2) settings
define signature
	@mkdir -p $(@D)
	@{ $(foreach setting,$(2),echo '$(setting)';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(1) stage name, $(2) commands
define timed
	@start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RUNTIMES)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SYNTH_DIR)/inputs.sig: FORCE
	$(call signature,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

# Synthesis only warns of an SDC line that it cannot run, and a lost source
# file leaves whole groups of constraints out. Such a netlist is refused.
$(NETLIST): $(SYNTH_DIR)/inputs.sig
	$(call timed,synth_lanes$(LANES),\
	  XPIC_ROOT=$(XPIC_ROOT) XPIC_LANES=$(LANES) XPIC_SOURCES="$(RTL)" XPIC_SDC=$(SDC) \
	  XPIC_NETLIST=$@ XPIC_REPORTS=$(SYNTH_DIR) \
	  $(SYNTHESIS_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })
	@$(SYNTHESIS_RESULT) $(SYNTH_DIR)/synth.log
	@if $(SYNTHESIS_SDC_GAP) $(SYNTH_DIR)/synth.log; then \
	  echo "synthesis skipped lines of $(SDC)"; rm -f $@; exit 1; fi

# Cells by unit: the same synthesis with the module borders kept for the
# report alone. The layout takes the flat netlist above.
UNITS_DIR := $(BUILD)/synth/units

.PHONY: unit-sizes
unit-sizes:
	@mkdir -p $(UNITS_DIR)
	@XPIC_ROOT=$(XPIC_ROOT) XPIC_LANES=$(LANES) XPIC_SOURCES="$(RTL)" XPIC_SDC=$(SDC) XPIC_BY_UNIT=1 \
	  XPIC_NETLIST=$(UNITS_DIR)/xpic.v XPIC_REPORTS=$(UNITS_DIR) \
	  $(SYNTHESIS_CMD) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	@python3 scripts/unit_sizes.py $(UNITS_DIR)/units.rpt xpic

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, macros, scan replacement, power grid
# ----------------------------------------------------------------------------
$(BUILD)/floorplan.sig: $(NETLIST) FORCE
	$(call signature,$(NETLIST) $(LAYOUT_SDC) $(FLOOR_INPUTS) tools/tools.mk)

$(BUILD)/floorplan.done: $(BUILD)/floorplan.sig
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call timed,floorplan,$(FLOW) do-1_synth do-floorplan)
	touch $@

# ----------------------------------------------------------------------------
# Placement: first placement, scan stitching, timed placement, repair
# ----------------------------------------------------------------------------
$(BUILD)/place.sig: FORCE
	$(call signature,$(PLACE_INPUTS) tools/tools.mk)

$(BUILD)/place.done: $(BUILD)/place.sig $(BUILD)/floorplan.done
	$(call timed,place,$(FLOW) do-place)
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def $(LAYOUT_CMD) flow/export_def.tcl > $(BUILD)/export_def.log
	touch $@

# ----------------------------------------------------------------------------
# Clock trees and the repair behind them
# ----------------------------------------------------------------------------
$(BUILD)/cts.sig: FORCE
	$(call signature,$(CTS_INPUTS) tools/tools.mk)

$(BUILD)/cts.done: $(BUILD)/cts.sig $(BUILD)/place.done
	$(call timed,cts,$(FLOW) do-cts)
	touch $@

# ----------------------------------------------------------------------------
# Global route, detailed route with antenna repair, fill cells
# ----------------------------------------------------------------------------
$(BUILD)/grt.sig: FORCE
	$(call signature,$(ROUTE_INPUTS) tools/tools.mk)

$(BUILD)/grt.done: $(BUILD)/grt.sig $(BUILD)/cts.done
	$(call timed,grt,$(FLOW) do-5_1_grt)
	touch $@

$(BUILD)/route.sig: FORCE
	$(call signature,flow/config.mk flow/route_antennas.tcl tools/tools.mk)

$(BUILD)/route.done: $(BUILD)/route.sig $(BUILD)/grt.done
	$(call timed,route,$(FLOW) do-5_2_route)
	touch $@

$(BUILD)/fill.sig: FORCE
	$(call signature,flow/config.mk tools/tools.mk)

$(BUILD)/fill.done: $(BUILD)/fill.sig $(BUILD)/route.done
	$(call timed,fill,$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# ----------------------------------------------------------------------------
# Final report, DEF and GDS
# ----------------------------------------------------------------------------
# The final report writes 6_final.odb, 6_final.def and 6_final.v ahead of
# extraction. The GDS is merged from the DEF with the SRAMs' own GDS.
$(BUILD)/final.sig: FORCE
	$(call signature,flow/config.mk tools/tools.mk)

$(BUILD)/final.done: $(BUILD)/final.sig $(BUILD)/fill.done
	$(call timed,final,$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	touch $@

# A round on the sign-off's extraction of that GDS repairs the paths within
# 0.15 ns of failing, writes the fill stage again, and the final report and
# GDS are then made again from it. With no such path the first GDS stands.
REPAIR_DIR := $(BUILD)/repair

$(BUILD)/repair.sig: FORCE
	$(call signature,flow/signoff_repair.tcl flow/fastroute.tcl signoff/$(LEVEL).toml tools/tools.mk)

$(BUILD)/gds.done: $(BUILD)/final.done $(BUILD)/repair.sig
	$(call timed,gds,$(FLOW) do-gds)
	rm -rf $(REPAIR_DIR) && mkdir -p $(REPAIR_DIR)
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(REPAIR_DIR)/parasitics \
	  > $(REPAIR_DIR)/parasitics.log 2>&1 || { tail -5 $(REPAIR_DIR)/parasitics.log; exit 1; }
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  [ -s $(REPAIR_DIR)/parasitics/parasitics/$$corner.spef ] || { echo "no extraction for $$corner"; exit 1; }; done
	XPIC_ROOT=$(XPIC_ROOT) ODB=$(RESULTS)/6_1_fill.odb SDC=$(RESULTS)/6_final.sdc \
	  SPEF_SLOW=$(REPAIR_DIR)/parasitics/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(REPAIR_DIR)/parasitics/parasitics/fast_1p32V_m40C.spef OUT_ODB=$(RESULTS)/6_1_fill.odb \
	  $(LAYOUT_CMD) flow/signoff_repair.tcl > $(REPAIR_DIR)/repair.log 2>&1 || \
	  { tail -20 $(REPAIR_DIR)/repair.log; exit 1; }
	@grep '^repair:' $(REPAIR_DIR)/repair.log
	@if ! grep -q '^repair: no path' $(REPAIR_DIR)/repair.log; then \
	  start=$$(date +%s); $(FLOW) do-6_final.sdc do-6_report do-gds || exit 1; \
	  echo "gds_repaired $$(( $$(date +%s) - start )) s" >> $(RUNTIMES); fi
	touch $@

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(BUILD)/place_timing.rpt: $(BUILD)/place.done flow/timing_report.tcl
	ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc $(LAYOUT_CMD) flow/timing_report.tcl > $@ 2>&1

$(BUILD)/place_congestion.log: $(BUILD)/place.done flow/congestion.tcl flow/fastroute.tcl
	ODB=$(RESULTS)/3_place.odb CONGESTION=$(BUILD)/place_congestion.rpt \
	  $(LAYOUT_CMD) flow/congestion.tcl > $@ 2>&1

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# A palette of 128 colours keeps each picture to about 100 kB.
runs/$(IMAGE_NAME)_placed.png runs/$(IMAGE_NAME)_congestion.png &: $(BUILD)/place.done flow/images.tcl
	DEF=$(RESULTS)/3_place.def IMAGES=$(XPIC_ROOT)/runs IMAGE_NAME=$(IMAGE_NAME) $(VIEWER) flow/images.tcl > $(BUILD)/images.log 2>&1
	for image in runs/$(IMAGE_NAME)_placed.png runs/$(IMAGE_NAME)_congestion.png; do convert $$image -colors 128 $$image; done

# The routed picture is cut to 64 colours to stay under 300 kB.
runs/$(IMAGE_NAME)_routed.png: $(BUILD)/final.done flow/routed_image.tcl
	DEF=$(RESULTS)/6_final.def IMAGE=$(XPIC_ROOT)/$@ $(VIEWER) flow/routed_image.tcl > $(BUILD)/routed_image.log 2>&1
	convert $@ -colors 64 $@

# Cells of copies A, B and C of the protected registers in red, green and
# blue, in their fences, drawn with the Python that holds the klayout module.
runs/xpic_copies.png: $(BUILD)/final.done flow/copies_image.py
	$(KLAYOUT_PYTHON) flow/copies_image.py $(RESULTS)/6_final.def $@ > $(BUILD)/copies_image.log 2>&1 || \
	  { cat $(BUILD)/copies_image.log; exit 1; }
	convert $@ -colors 64 $@

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Checks, simulations and the CI sequence
# ----------------------------------------------------------------------------
include tools/simulation.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/meco.mk
