# ============================================================================
# eco.mk   Late change: patched RTL, netlist and layout
# ============================================================================

# The speed grade takes the change in a folder of its own.
ifeq ($(LEVEL),xpic_lanes3)
ECO_BUILD := $(XPIC_ROOT)/build/xpic_lanes3/eco
else
ECO_BUILD := $(XPIC_ROOT)/build/eco
endif
BASE_RTL  := $(sort $(wildcard rtl/*.sv))
ECO_RTL   := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(BASE_RTL))

.PHONY: eco-rtl eco-synth

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The frozen RTL stays in rtl/, and the late change is applied to a copy.
eco-rtl: $(ECO_BUILD)/rtl.done

$(ECO_BUILD)/rtl.sig: FORCE
	$(call signature,$(BASE_RTL) eco/late_change.patch)

$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.sig
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(BASE_RTL) $(ECO_BUILD)/rtl/
	patch -s -d $(ECO_BUILD) -p1 < eco/late_change.patch
	touch $@

# ----------------------------------------------------------------------------
# Netlist of the patched RTL
# ----------------------------------------------------------------------------
# The synthesis rule of the base builds it in a folder of its own, and is
# incremental there.
ECO_SYNTH_BUILD := $(ECO_BUILD)/xpic
ECO_NETLIST     := $(ECO_SYNTH_BUILD)/synth/lanes$(LANES)/xpic.v

eco-synth: $(ECO_BUILD)/rtl.done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth RTL="$(ECO_RTL)" BUILD=$(ECO_SYNTH_BUILD)

# ----------------------------------------------------------------------------
# Layout: the change as a script on the routed base
# ----------------------------------------------------------------------------
# The changed registers are those of the patch. Their cones come from the
# patched netlist, and the script adds them to a copy of the routed base,
# which becomes the fill stage of the flow's variant eco. The same cones in
# the base netlist give the netlist that the layout is compared with, since
# a new synthesis of the whole block builds its multipliers otherwise.
ECO_CHANGED := u_update\.(u_coeff_write\.(u_threshold\.copy_[abc]\[\d\]|skip|update_x|update_y|reg_rdata\[[0-7]\])|upset)
ECO_WORK    := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/xpic/eco
ECO_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(XPIC_ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
               XPIC_ROOT=$(XPIC_ROOT) XPIC_NETLIST=$(ECO_NETLIST) XPIC_SDC=$(abspath $(LAYOUT_SDC)) \
               $(LAYOUT_FLOW_VARS)

.PHONY: eco-layout eco-netlist
eco-layout: $(ECO_BUILD)/layout.done

$(ECO_BUILD)/layout.sig: eco-synth FORCE
	$(call signature,$(ECO_NETLIST) $(NETLIST) $(RESULTS)/6_final.odb eco/cone.py eco/eco.tcl eco/eco_repair.tcl flow/fastroute.tcl tools/tools.mk,$(ECO_CHANGED))

$(ECO_BUILD)/layout.done: $(ECO_BUILD)/layout.sig $(BUILD)/gds.done
	@mkdir -p $(ECO_RESULTS)
	python3 eco/cone.py $(ECO_NETLIST) --changed '$(ECO_CHANGED)' --out $(ECO_BUILD)/cones.tcl \
	  --base $(NETLIST) --patched $(ECO_BUILD)/xpic_patched.v
	XPIC_ROOT=$(XPIC_ROOT) BASE_ODB=$(RESULTS)/6_final.odb ECO_DATA=$(ECO_BUILD)/cones.tcl \
	  CHAINS=$(RESULTS)/scan_chains.txt OUT_CHAINS=$(ECO_RESULTS)/scan_chains.txt \
	  SDC=$(RESULTS)/6_final.sdc OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb OUT_CELLS=$(ECO_BUILD)/eco_cells.txt \
	  $(LAYOUT_CMD) eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/eco.log | grep -v 'eco: clock\|eco: scan'
	cp $(ECO_BUILD)/xpic_patched.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call timed,eco_first,$(ECO_FLOW) do-6_final.sdc do-6_report do-gds)
	$(ECO_REPAIR)
	$(call timed,eco_final,$(ECO_FLOW) do-6_final.sdc do-6_report do-gds)
	touch $@

# The cones and the patched netlist alone, for a metal-only revision
# without an ECO layout.
eco-netlist: $(ECO_BUILD)/netlist.done

$(ECO_BUILD)/netlist.sig: eco-synth FORCE
	$(call signature,$(ECO_NETLIST) $(NETLIST) eco/cone.py,$(ECO_CHANGED))

$(ECO_BUILD)/netlist.done: $(ECO_BUILD)/netlist.sig
	python3 eco/cone.py $(ECO_NETLIST) --changed '$(ECO_CHANGED)' --out $(ECO_BUILD)/cones.tcl \
	  --base $(NETLIST) --patched $(ECO_BUILD)/xpic_patched.v
	touch $@

# Second round: the change's cells are repaired on the sign-off's own
# extraction of the first round's layout, since the placement estimate of
# the first round read the skip flag's path 1.3 ns faster than sign-off.
ECO_PARASITICS = $(ECO_BUILD)/parasitics
ifeq ($(LEVEL),xpic_lanes3)
ECO_SIGNOFF ?= signoff/xpic_lanes3_eco.toml
else
ECO_SIGNOFF ?= signoff/xpic_eco.toml
endif
define ECO_REPAIR
	rm -rf $(ECO_PARASITICS) && mkdir -p $(ECO_PARASITICS)
	signoff run $(ECO_SIGNOFF) --only parasitics --out $(ECO_PARASITICS) > $(ECO_BUILD)/parasitics.log 2>&1 || \
	  { tail -5 $(ECO_BUILD)/parasitics.log; exit 1; }
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  [ -s $(ECO_PARASITICS)/parasitics/$$corner.spef ] || { echo "no extraction for $$corner"; exit 1; }; done
	XPIC_ROOT=$(XPIC_ROOT) ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb SDC=$(RESULTS)/6_final.sdc \
	  SPEF_SLOW=$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
	  ECO_CELLS=$(ECO_BUILD)/eco_cells.txt OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(LAYOUT_CMD) eco/eco_repair.tcl > $(ECO_BUILD)/eco_repair.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/eco_repair.log; exit 1; }
	@grep '^eco repair:' $(ECO_BUILD)/eco_repair.log
endef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The same set as the base revision's, from the ECO layout.
.PHONY: eco-views
eco-views: $(ECO_BUILD)/layout.done flow/handoff.tcl
	$(call write_views,$(ECO_RESULTS),$(ECO_BUILD)/views)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Three proofs chain the patched RTL to the ECO layout. The patched RTL is
# synthesized again with the operators built as in the base synthesis,
# whose choices that run writes, and is proved equal to that netlist with
# its own stages as hints. That netlist is proved equal to the base netlist
# with the cones, and this one to the ECO layout, register by register. The
# base's spare flops, which feed only scan data pins, have their outputs
# tied low in the layout's copy for the last proof.
# Against the base netlist with the cones directly, the search left 80
# points of the update lanes' products undecided after 20 minutes.
ECO_EQUIV := $(ECO_BUILD)/equiv

.PHONY: eco-equiv eco-reference

# The reference and the second synthesis of the patched RTL, made in a make
# of their own with RTL set to the patched files. The target has no
# prerequisites, so nothing of the base is made from those files.
eco-reference:
	$(call EQUIV_REF_CMD,$(ECO_EQUIV)/ref) > $(ECO_EQUIV)/ref/ref.log 2>&1 || { cat $(ECO_EQUIV)/ref/ref.log; exit 1; }
	XPIC_ROOT=$(XPIC_ROOT) XPIC_LANES=$(LANES) XPIC_SOURCES="$(RTL)" XPIC_SDC=$(SDC) \
	  XPIC_NETLIST=$(ECO_EQUIV)/like/xpic.v XPIC_REPORTS=$(ECO_EQUIV)/like XPIC_STAGES=$(ECO_EQUIV)/like/stages \
	  XPIC_LIKE=$(ECO_EQUIV)/synth/choices.txt \
	  $(EQUIV_SYNTH_CMD) > $(ECO_EQUIV)/like/synth.log 2>&1 || { tail -20 $(ECO_EQUIV)/like/synth.log; exit 1; }

eco-equiv: $(ECO_BUILD)/layout.done
	rm -rf $(addprefix $(ECO_EQUIV)/,synth ref like patched placed rtl net layout)
	mkdir -p $(addprefix $(ECO_EQUIV)/,synth ref like patched placed rtl net layout)
	XPIC_ROOT=$(XPIC_ROOT) XPIC_LANES=$(LANES) XPIC_SOURCES="$(BASE_RTL)" XPIC_SDC=$(SDC) \
	  XPIC_NETLIST=$(ECO_EQUIV)/synth/xpic.v XPIC_REPORTS=$(ECO_EQUIV)/synth XPIC_STAGES=$(ECO_EQUIV)/synth/stages \
	  XPIC_CHOICES=$(ECO_EQUIV)/synth/choices.txt \
	  $(EQUIV_SYNTH_CMD) > $(ECO_EQUIV)/synth/synth.log 2>&1 || { tail -20 $(ECO_EQUIV)/synth/synth.log; exit 1; }
	@cmp -s $(ECO_EQUIV)/synth/xpic.v $(NETLIST) || \
	  { echo "the base netlist is not that of the current RTL and synthesis script"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-reference RTL="$(ECO_RTL)"
	ODB=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_EQUIV)/placed/xpic_spares.v $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(ECO_EQUIV)/placed/write.log 2>&1
	python3 eco/rename_flops.py $(ECO_EQUIV)/placed/xpic_spares.v - $(ECO_BUILD)/xpic_patched.v $(ECO_EQUIV)/placed/xpic.v
	python3 scripts/drop_port.py scan_out $(ECO_EQUIV)/like/xpic.v $(ECO_EQUIV)/like/xpic_functional.v
	python3 scripts/drop_port.py scan_out $(ECO_BUILD)/xpic_patched.v $(ECO_EQUIV)/patched/xpic_functional.v
	python3 scripts/drop_port.py scan_out $(ECO_EQUIV)/placed/xpic.v $(ECO_EQUIV)/placed/xpic_functional.v
	@: $(shell mkdir -p $(ECO_EQUIV))$(file >$(ECO_EQUIV)/rtl.yaml,$(call EQUIV_RTL_JOB,like))$(file >$(ECO_EQUIV)/net.yaml,$(call EQUIV_PAIR_JOB,like,patched,net))$(file >$(ECO_EQUIV)/layout.yaml,$(call EQUIV_PAIR_JOB,patched,placed,layout))
	@$(call EQUIV_CMD,$$(realpath $(ECO_EQUIV)),rtl.yaml) > $(ECO_EQUIV)/rtl/run.log 2>&1; status=$$?; \
	  tail -1 $(ECO_EQUIV)/rtl/run.log; \
	  if [ $$status -ne 0 ]; then echo "patched RTL and its second synthesis: no proof (exit $$status)"; exit 1; fi
	@$(call EQUIV_CMD,$$(realpath $(ECO_EQUIV)),net.yaml) > $(ECO_EQUIV)/net/run.log 2>&1; status=$$?; \
	  tail -1 $(ECO_EQUIV)/net/run.log; \
	  if [ $$status -ne 0 ]; then echo "second synthesis and patched netlist: no proof (exit $$status)"; exit 1; fi
	@$(call EQUIV_CMD,$$(realpath $(ECO_EQUIV)),layout.yaml) > $(ECO_EQUIV)/layout/run.log 2>&1; status=$$?; \
	  tail -1 $(ECO_EQUIV)/layout/run.log; \
	  if [ $$status -ne 0 ]; then echo "patched netlist and ECO layout: no proof (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks of the ECO layout
# ----------------------------------------------------------------------------
# The target checks and the scan flush of the base, run on the ECO layout
# and its chains. The channel check routes the ECO layout's own final
# database again, since the base's clock-tree database holds no ECO cell.
ECO_CHECK_VARS = CHECKS=$(ECO_BUILD)/checks FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
                 FINAL_DEF=$(ECO_RESULTS)/6_final.def CHAIN_FILE=$(ECO_RESULTS)/scan_chains.txt \
                 ROUTE_ODB=$(ECO_RESULTS)/6_final.odb

.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/layout.done
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets $(ECO_CHECK_VARS) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush $(ECO_CHECK_VARS) \
	  FLUSH_ODB=$(ECO_RESULTS)/6_final.odb || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report $(ECO_CHECK_VARS) || failed=$$((failed + 1)); \
	echo "eco checks: $$failed of 3 failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The cells that the base does not have are drawn in red over the placed
# cells, with the Python interpreter that holds the klayout module.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

runs/$(IMAGE_NAME)_eco_cells.png: $(ECO_BUILD)/layout.done eco/eco_image.py
	$(KLAYOUT_PYTHON) eco/eco_image.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $@ > $(ECO_BUILD)/image.log 2>&1 || \
	  { cat $(ECO_BUILD)/image.log; exit 1; }
	convert $@ -colors 64 $@

# The routed revision, drawn as the base's routed picture is.
runs/$(IMAGE_NAME)_eco_routed.png: $(ECO_BUILD)/layout.done flow/routed_image.tcl
	DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(XPIC_ROOT)/$@ $(VIEWER) flow/routed_image.tcl > $(ECO_BUILD)/routed_image.log 2>&1
	convert $@ -colors 64 $@

.PHONY: eco-power-table
eco-power-table:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-table LEVEL=xpic_eco \
	  FINAL_ODB=$(ECO_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Upset bench on the patched RTL
# ----------------------------------------------------------------------------
# The same groups as on the base, with the threshold's copies among the
# settings, at the level's lane count.
.PHONY: eco-upset
eco-upset: $(ECO_BUILD)/rtl.done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) upset UPSET_RTL="$(ECO_RTL)" \
	  UPSET_DEFINES=XPIC_LATE_CHANGE UPSET_OUT=$(ECO_BUILD)/checks/upset

# ----------------------------------------------------------------------------
# Bench and early sign-off for CI
# ----------------------------------------------------------------------------
# The patched RTL's bench, coverage and mutants, and the early sign-off of
# both revisions of the level on the patched RTL's own synthesis, since CI
# lays out neither of them.
ECO_NAME := $(basename $(notdir $(ECO_SIGNOFF)))

.PHONY: eco-bench eco-early

eco-bench: $(ECO_BUILD)/rtl.done
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage -j 8 \
	  --out $(XPIC_ROOT)/build/signoff/$(ECO_NAME)_bench

eco-early: eco-synth
	@rm -rf $(ECO_BUILD)/early && mkdir -p $(ECO_BUILD)/early
	@failed=0; \
	for level in $(ECO_NAME) $(subst _eco,_meco,$(ECO_NAME)); do \
	  signoff run signoff/$$level.toml --early $(ECO_NETLIST) --out $(ECO_BUILD)/early/$$level \
	    > $(ECO_BUILD)/early/$$level.log 2>&1; status=$$?; \
	  tail -1 $(ECO_BUILD)/early/$$level.log; \
	  if [ $$status -ne 0 ] || ! tail -1 $(ECO_BUILD)/early/$$level.log | grep -q '^SIGNOFF PARTIAL'; then \
	    grep -E '^(FAIL|ERROR) |^ +fail ' $(ECO_BUILD)/early/$$level.log; \
	    echo "early sign-off of $$level did not reach SIGNOFF PARTIAL (exit $$status)"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
