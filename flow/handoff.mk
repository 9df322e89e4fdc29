# ============================================================================
# handoff.mk   Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
# ============================================================================

VIEWS         := $(BUILD)/views
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES    := xpic.gds xpic.spef xpic.lef xpic.v xpic_func.sdc xpic_shift.sdc xpic_scan_chains.txt \
                 $(foreach corner,$(VIEW_CORNERS),xpic_$(corner).lib)
CELL_LIB      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
SRAM_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x$(1)_c2_bm_bist_$(2).lib

.PHONY: views

# Each corner's Liberty view is written in a session of its own, so that no
# corner's delays enter another's view. A missing or empty view fails.
# $(1) results folder of the routed layout, $(2) views folder
define write_views
	rm -rf $(2) && mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/xpic.gds
	cp $(1)/6_final.spef $(2)/xpic.spef
	cp $(1)/scan_chains.txt $(2)/xpic_scan_chains.txt
	for mode in shift func; do \
	  LIBS="$(call CELL_LIB,slow_1p08V_125C) $(call SRAM_LIB,48,slow_1p08V_125C) $(call SRAM_LIB,32,slow_1p08V_125C)" \
	    CORNER=slow_1p08V_125C MODE=$$mode PART=layout ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef VIEWS=$(2) \
	    $(LAYOUT_CMD) flow/handoff.tcl > $(2)/layout_$$mode.log 2>&1 || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in fast*) sram=fast_1p32V_m55C;; *) sram=$$corner;; esac; \
	  LIBS="$(call CELL_LIB,$$corner) $(call SRAM_LIB,48,$$sram) $(call SRAM_LIB,32,$$sram)" \
	    CORNER=$$corner MODE=func PART=timing ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef VIEWS=$(2) \
	    $(LAYOUT_CMD) flow/handoff.tcl > $(2)/timing_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(VIEW_FILES); do \
	  [ -s $(2)/$$view ] || { echo "hand-off view missing or empty: $$view"; exit 1; }; done
	@echo "hand-off views in $(2)"
endef

views: $(BUILD)/gds.done flow/handoff.tcl
	$(call write_views,$(RESULTS),$(VIEWS))
