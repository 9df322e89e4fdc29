# ============================================================================
# handoff.mk   Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC
# ============================================================================

VIEWS         := $(BUILD)/views
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x$(1)_c2_bm_bist_$(2).lib
VIEW_SESSION  = ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef VIEWS=$(VIEWS) $(LAYOUT_CMD) flow/handoff.tcl

.PHONY: views

views: $(BUILD)/gds.done flow/handoff.tcl
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/xpic.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/xpic.spef
	LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_LIB,48,slow_1p08V_125C) $(call SRAM_LIB,32,slow_1p08V_125C)" \
	  CORNER=slow_1p08V_125C MODE=shift PART=layout $(VIEW_SESSION) > $(VIEWS)/layout_shift.log 2>&1
	LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_LIB,48,slow_1p08V_125C) $(call SRAM_LIB,32,slow_1p08V_125C)" \
	  CORNER=slow_1p08V_125C MODE=func PART=layout $(VIEW_SESSION) > $(VIEWS)/layout_func.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in fast*) sram=fast_1p32V_m55C;; *) sram=$$corner;; esac; \
	  LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib $(call SRAM_LIB,48,$$sram) $(call SRAM_LIB,32,$$sram)" \
	    CORNER=$$corner MODE=func PART=timing $(VIEW_SESSION) > $(VIEWS)/timing_$$corner.log 2>&1 || exit 1; \
	done
	@for view in xpic.gds xpic.spef xpic.lef xpic.v xpic_func.sdc xpic_shift.sdc $(foreach corner,$(VIEW_CORNERS),xpic_$(corner).lib); do \
	  [ -s $(VIEWS)/$$view ] || { echo "hand-off view missing: $$view"; exit 1; }; done
	@echo "hand-off views in $(VIEWS)"
