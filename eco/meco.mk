# ============================================================================
# meco.mk   Metal-only revision on the base's spare cells
# ============================================================================

# The speed grade takes its slot strobes from the nearest pin of their
# trees (eco/meco.tcl) and keeps the change's wires a track from the clock
# nets (eco/meco_route.tcl). xpic_meco is built as in release 1.4.1.
ifeq ($(LEVEL),xpic_lanes3)
MECO_BUILD      := $(XPIC_ROOT)/build/xpic_lanes3/meco
MECO_STROBE_TAP := wire
MECO_CLOCK_GAP  := 1
else
MECO_BUILD      := $(XPIC_ROOT)/build/meco
MECO_STROBE_TAP := driver
MECO_CLOCK_GAP  := 0
endif
MECO_WORK    := $(MECO_BUILD)/flow
MECO_RESULTS := $(MECO_WORK)/results/ihp-sg13g2/xpic/meco
MECO_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(XPIC_ROOT)/flow/config.mk WORK_HOME=$(MECO_WORK) FLOW_VARIANT=meco \
                XPIC_ROOT=$(XPIC_ROOT) XPIC_NETLIST=$(ECO_NETLIST) XPIC_SDC=$(abspath $(LAYOUT_SDC)) \
                $(LAYOUT_FLOW_VARS)

.PHONY: spare-kit meco-layout meco-views meco-equiv meco-checks meco-masks meco-masks-fault

# ----------------------------------------------------------------------------
# Mapping and kit
# ----------------------------------------------------------------------------
# The late change's logic on the base's own signals, mapped by synthesis in
# four parts: the threshold's address decode beside the register bus, the
# next state of one copy of the threshold, built three times, the gate of
# the update engine's upset flag beside its register, and the rest beside
# the coefficient write. Each cluster of the kit must hold each cell type
# of its part at least twice as often as the change uses it.
$(MECO_BUILD)/map.sig: FORCE
	$(call signature,eco/spare_logic.sv eco/spare_bus.sv eco/spare_logic.sdc eco/spare_map.py eco/cone.py \
	  flow/spares.tcl tools/tools.mk)

$(MECO_BUILD)/map.tcl: $(MECO_BUILD)/map.sig
	$(call SPARE_SYNTH_CMD,$(MECO_BUILD)/spare_logic.v,eco/spare_logic.sv,eco/spare_logic.sdc,spare_logic) \
	  > $(MECO_BUILD)/spare_synth.log 2>&1 || { tail -20 $(MECO_BUILD)/spare_synth.log; exit 1; }
	$(call SPARE_SYNTH_CMD,$(MECO_BUILD)/spare_copy.v,eco/spare_logic.sv,eco/spare_logic.sdc,spare_copy) \
	  > $(MECO_BUILD)/spare_copy_synth.log 2>&1 || { tail -20 $(MECO_BUILD)/spare_copy_synth.log; exit 1; }
	$(call SPARE_SYNTH_CMD,$(MECO_BUILD)/spare_upset.v,eco/spare_logic.sv,eco/spare_logic.sdc,spare_upset) \
	  > $(MECO_BUILD)/spare_upset_synth.log 2>&1 || { tail -20 $(MECO_BUILD)/spare_upset_synth.log; exit 1; }
	$(call SPARE_SYNTH_CMD,$(MECO_BUILD)/spare_bus.v,eco/spare_bus.sv,eco/spare_logic.sdc,spare_bus) \
	  > $(MECO_BUILD)/spare_bus_synth.log 2>&1 || { tail -20 $(MECO_BUILD)/spare_bus_synth.log; exit 1; }
	cd eco && python3 spare_map.py $(MECO_BUILD)/spare_logic.v --kit ../flow/spares.tcl --cluster local --flops 1 \
	  --variable map_cells --out $(MECO_BUILD)/map_logic.tcl
	cd eco && python3 spare_map.py $(MECO_BUILD)/spare_copy.v --kit ../flow/spares.tcl --cluster copy --flops 8 \
	  --uses 3 --variable copy_cells --out $(MECO_BUILD)/map_copy.tcl
	cd eco && python3 spare_map.py $(MECO_BUILD)/spare_upset.v --kit ../flow/spares.tcl --cluster upset \
	  --variable upset_cells --prefix upset --out $(MECO_BUILD)/map_upset.tcl
	cd eco && python3 spare_map.py $(MECO_BUILD)/spare_bus.v --kit ../flow/spares.tcl --cluster bus \
	  --variable bus_cells --prefix bus --out $(MECO_BUILD)/map_bus.tcl
	cat $(addprefix $(MECO_BUILD)/map_,logic.tcl copy.tcl upset.tcl bus.tcl) > $@

spare-kit: $(MECO_BUILD)/map.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The change rewires spares on the routed base, and only the nets that it
# touches are routed, in a session where every other net is fixed metal.
# The flow's final report and GDS steps then run on the result. Metal1 must
# stay the base's, but a via that the router lands on a spare pin that the
# base left open can reach beyond the cell's Metal1 (metal1_spares.py). A
# spare whose open output the base's wires shut in, or whose Metal1 the
# change alters, is passed over on the next round.
MECO_ROUNDS := 1 2 3 4 5 6
MECO_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The layout takes the patched netlist of the all-layer revision alone.
MECO_ECO := $(ECO_BUILD)/layout.done

meco-layout: $(MECO_BUILD)/layout.done

$(MECO_BUILD)/layout.sig: FORCE
	$(call signature,$(MECO_BUILD)/map.tcl $(RESULTS)/6_final.odb eco/meco.tcl eco/meco_route.tcl \
	  eco/def_splice.py eco/meco_final.tcl eco/metal1_spares.py eco/gds_layers.py flow/fastroute.tcl tools/tools.mk,\
	  MECO_STROBE_TAP=$(MECO_STROBE_TAP) MECO_CLOCK_GAP=$(MECO_CLOCK_GAP))

$(MECO_BUILD)/layout.done: $(MECO_BUILD)/map.tcl $(MECO_BUILD)/layout.sig $(BUILD)/gds.done $(MECO_ECO)
	@mkdir -p $(MECO_RESULTS)
	@: > $(MECO_BUILD)/shut.txt; \
	for round in $(MECO_ROUNDS); do \
	  XPIC_ROOT=$(XPIC_ROOT) XPIC_LANES=$(LANES) MECO_STROBE_TAP=$(MECO_STROBE_TAP) \
	    BASE_ODB=$(RESULTS)/6_final.odb MAP_DATA=$(MECO_BUILD)/map.tcl \
	    SHUT_SPARES=$(MECO_BUILD)/shut.txt OUT_NETS=$(MECO_BUILD)/touched.txt OUT_SPARES=$(MECO_BUILD)/spares_used.txt \
	    OUT_RENAMED=$(MECO_BUILD)/renamed.txt OUT_DEF=$(MECO_BUILD)/patched.def \
	    $(LAYOUT_CMD) eco/meco.tcl > $(MECO_BUILD)/meco.log 2>&1 || { tail -20 $(MECO_BUILD)/meco.log; exit 1; }; \
	  grep '^meco:' $(MECO_BUILD)/meco.log; \
	  if XPIC_ROOT=$(XPIC_ROOT) MECO_CLOCK_GAP=$(MECO_CLOCK_GAP) \
	       PATCHED_DEF=$(MECO_BUILD)/patched.def TOUCHED_NETS=$(MECO_BUILD)/touched.txt \
	       OUT_DRC=$(MECO_BUILD)/route_drc.rpt OUT_DEF=$(MECO_BUILD)/routed_nets.def \
	       $(LAYOUT_CMD) eco/meco_route.tcl > $(MECO_BUILD)/route.log 2>&1; then \
	    grep '^meco route:' $(MECO_BUILD)/route.log; \
	    python3 eco/def_splice.py $(MECO_BUILD)/patched.def $(MECO_BUILD)/routed_nets.def \
	      $(MECO_BUILD)/touched.txt $(MECO_BUILD)/spliced.def || exit 1; \
	    SPLICED_DEF=$(MECO_BUILD)/spliced.def OUT_ANTENNA=$(MECO_BUILD)/antenna.rpt OUT_ODB=$(MECO_RESULTS)/6_1_fill.odb \
	      $(LAYOUT_CMD) eco/meco_final.tcl > $(MECO_BUILD)/final.log 2>&1 || { tail -20 $(MECO_BUILD)/final.log; exit 1; }; \
	    grep '^meco final:' $(MECO_BUILD)/final.log; \
	    cp $(ECO_BUILD)/xpic_patched.v $(MECO_RESULTS)/1_2_yosys.v; \
	    cp $(RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_1_fill.sdc; \
	    cp $(RESULTS)/5_route.sdc $(MECO_RESULTS)/5_route.sdc; \
	    cp $(RESULTS)/scan_chains.txt $(MECO_RESULTS)/scan_chains.txt; \
	    start=$$(date +%s); \
	    $(MECO_FLOW) do-6_final.sdc do-6_report do-gds > $(MECO_BUILD)/flow_final.log 2>&1 || \
	      { tail -20 $(MECO_BUILD)/flow_final.log; exit 1; }; \
	    echo "meco_final $$(( $$(date +%s) - start )) s" >> $(RUNTIMES); \
	    cd eco && $(KLAYOUT_PYTHON) metal1_spares.py $(RESULTS)/6_final.gds $(MECO_RESULTS)/6_final.gds \
	      $(MECO_RESULTS)/6_final.def $(addprefix --lef ,$(MECO_LEFS)) --out $(MECO_BUILD)/shut_new.txt \
	      > $(MECO_BUILD)/metal1.log 2>&1; status=$$?; cd ..; \
	    tail -1 $(MECO_BUILD)/metal1.log; \
	    if [ $$status -ne 0 ]; then cat $(MECO_BUILD)/metal1.log; exit 1; fi; \
	    if [ ! -s $(MECO_BUILD)/shut_new.txt ]; then break; fi; \
	    echo "round $$round: Metal1 changed at $$(tr '\n' ' ' < $(MECO_BUILD)/shut_new.txt)"; \
	  else \
	    grep -o 'No access point for [^/ ]*' $(MECO_BUILD)/route.log | cut -d' ' -f5 | sort -u > $(MECO_BUILD)/shut_new.txt; \
	    if [ ! -s $(MECO_BUILD)/shut_new.txt ]; then \
	      tail -20 $(MECO_BUILD)/route.log; echo "metal-only route failed in round $$round"; exit 1; fi; \
	    echo "round $$round: shut in $$(tr '\n' ' ' < $(MECO_BUILD)/shut_new.txt)"; \
	  fi; \
	  if [ $$round = $(lastword $(MECO_ROUNDS)) ]; then echo "metal-only change not placed in $$round rounds"; exit 1; fi; \
	  cat $(MECO_BUILD)/shut_new.txt >> $(MECO_BUILD)/shut.txt; \
	done
	touch $@

meco-views: $(MECO_BUILD)/layout.done flow/handoff.tcl
	$(call write_views,$(MECO_RESULTS),$(MECO_BUILD)/views)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The patched netlist of the all-layer revision, which make eco-equiv
# proves equal to the patched RTL, is proved equal to the metal-only
# layout. The spare flops take their registers' names for the proof.
MECO_EQUIV := $(MECO_BUILD)/equiv

meco-equiv: $(MECO_BUILD)/layout.done $(MECO_ECO)
	rm -rf $(addprefix $(MECO_EQUIV)/,patched placed layout)
	mkdir -p $(addprefix $(MECO_EQUIV)/,patched placed layout)
	ODB=$(MECO_RESULTS)/6_final.odb NETLIST=$(MECO_EQUIV)/placed/xpic_spares.v $(CHECK_LAYOUT) scripts/write_netlist.tcl \
	  > $(MECO_EQUIV)/placed/write.log 2>&1
	python3 eco/rename_flops.py $(MECO_EQUIV)/placed/xpic_spares.v $(MECO_BUILD)/renamed.txt \
	  $(ECO_BUILD)/xpic_patched.v $(MECO_EQUIV)/placed/xpic.v
	python3 scripts/drop_port.py scan_out $(ECO_BUILD)/xpic_patched.v $(MECO_EQUIV)/patched/xpic_functional.v
	python3 scripts/drop_port.py scan_out $(MECO_EQUIV)/placed/xpic.v $(MECO_EQUIV)/placed/xpic_functional.v
	@: $(shell mkdir -p $(MECO_EQUIV))$(file >$(MECO_EQUIV)/layout.yaml,$(call EQUIV_PAIR_JOB,patched,placed,layout))
	@$(call EQUIV_CMD,$$(realpath $(MECO_EQUIV)),layout.yaml) > $(MECO_EQUIV)/layout/run.log 2>&1; status=$$?; \
	  tail -1 $(MECO_EQUIV)/layout/run.log; \
	  if [ $$status -ne 0 ]; then echo "patched netlist and metal-only layout: no proof (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks of the metal-only layout
# ----------------------------------------------------------------------------
# The channel check routes the metal-only layout's own final database again.
MECO_CHECK_VARS = CHECKS=$(MECO_BUILD)/checks FINAL_ODB=$(MECO_RESULTS)/6_final.odb \
                  FINAL_DEF=$(MECO_RESULTS)/6_final.def CHAIN_FILE=$(MECO_RESULTS)/scan_chains.txt \
                  ROUTE_ODB=$(MECO_RESULTS)/6_final.odb

meco-checks: $(MECO_BUILD)/layout.done
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets $(MECO_CHECK_VARS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush $(MECO_CHECK_VARS) \
	  FLUSH_ODB=$(MECO_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report $(MECO_CHECK_VARS) || failed=$$((failed + 1)); \
	echo "meco checks: $$failed of 3 failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------------
# The metal-only revision may differ from the base on Metal1 to Metal5 and
# Via1 to Via4 alone. The comparison is then shown failing on copies of the
# base with an Activ rectangle added and with one inverter moved by a site,
# and refusing an empty file.
METAL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
MASK_FAULTS  := $(MECO_BUILD)/mask_faults

meco-masks: $(MECO_BUILD)/layout.done eco/gds_layers.py
	$(KLAYOUT_PYTHON) eco/gds_layers.py $(RESULTS)/6_final.gds $(MECO_RESULTS)/6_final.gds \
	  --allow $(METAL_LAYERS) --threads 4 --out $(MECO_BUILD)/masks.txt > $(MECO_BUILD)/masks.log 2>&1; status=$$?; \
	  grep -E ' yes' $(MECO_BUILD)/masks.txt; tail -1 $(MECO_BUILD)/masks.txt; \
	  if [ $$status -ne 0 ]; then echo "mask comparison failed (exit $$status), see $(MECO_BUILD)/masks.txt"; exit 1; fi

define MASK_FAULTS_PY
import sys
import klayout.db as db

base, activ, moved = sys.argv[1:4]
layout = db.Layout()
layout.read(base)
top = layout.top_cell()
box = top.shapes(layout.layer(1, 0)).insert(db.DBox(5, 5, 6, 6))
layout.write(activ)
top.shapes(layout.layer(1, 0)).erase(box)
inverter = next(instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_inv"))
print(f"moving {inverter.cell.name} at {inverter.dcplx_trans} by 0.48 um")
inverter.transform(db.DTrans(0.48, 0))
layout.write(moved)
endef
export MASK_FAULTS_PY

meco-masks-fault: $(BUILD)/gds.done eco/gds_layers.py
	@rm -rf $(MASK_FAULTS) && mkdir -p $(MASK_FAULTS)
	$(KLAYOUT_PYTHON) -c "$$MASK_FAULTS_PY" $(RESULTS)/6_final.gds $(MASK_FAULTS)/activ.gds $(MASK_FAULTS)/moved.gds
	: > $(MASK_FAULTS)/empty.gds
	@for fault in activ:1 moved:1 empty:2; do \
	  name=$${fault%:*}; expected=$${fault#*:}; \
	  $(KLAYOUT_PYTHON) eco/gds_layers.py $(RESULTS)/6_final.gds $(MASK_FAULTS)/$$name.gds \
	    --allow $(METAL_LAYERS) --threads 4 --out $(MASK_FAULTS)/$$name.txt > $(MASK_FAULTS)/$$name.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR)' $(MASK_FAULTS)/$$name.txt; \
	  if [ $$status -ne $$expected ]; then echo "$$name: exit $$status, $$expected expected"; exit 1; fi; \
	  echo "$$name: caught, exit $$status"; \
	done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
runs/$(IMAGE_NAME)_meco_change.png: $(MECO_BUILD)/layout.done eco/meco_image.py
	$(KLAYOUT_PYTHON) eco/meco_image.py $(MECO_RESULTS)/6_final.def $(MECO_BUILD)/spares_used.txt \
	  $(MECO_BUILD)/touched.txt $@ > $(MECO_BUILD)/image.log 2>&1 || { cat $(MECO_BUILD)/image.log; exit 1; }
	convert $@ -colors 64 $@

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------
# The kit's cells by type, with those that the change used and those left,
# tie cells aside.
.PHONY: meco-spares
meco-spares: $(MECO_BUILD)/layout.done
	@python3 eco/spare_use.py $(RESULTS)/6_final.def $(MECO_BUILD)/spares_used.txt
