# ============================================================================
# simulation.mk   Four-state bench runs with the bound unit assertions
# ============================================================================
# The sign-off bench runs in two states at the ports only. These runs add the
# bound checks of the update latency, the coefficient row versions and the
# SRAM pins, and run every bench test in four states.

SIM_BUILD   := $(XPIC_ROOT)/build/sim
SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS  := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The design file gives the sources, defines and bench runs, each run with
# its case folder (LEVEL=xpic_lanes3 takes design_lanes3.json). Verilator's
# own plusargs are dropped, since these runs start from X.
DESIGN      ?= $(DESIGN_FILE)
SIM_RUNS    := $(SIM_BUILD)/$(basename $(notdir $(DESIGN)))

.PHONY: assertions

$(SIM_RUNS)/files.f: tb/files.f tb/assertions.f $(DESIGN)
	@mkdir -p $(@D)
	@{ grep -v -x -F -f tb/assertions.f tb/files.f | grep -v 'xpic_tb.sv'; \
	   cat tb/assertions.f; echo tb/xpic_tb.sv; \
	   python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	     print("\n".join(design["files"] + ["+define+" + name for name in \
	       (design.get("defines") or []) + (design["bench"].get("defines") or [])]))' $(DESIGN); \
	   for model in $(SIM_MODELS); do echo $$model; done; } > $@

$(SIM_RUNS)/runs.txt: $(DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	  runs = [" ".join(word for word in run.split() if not word.startswith("+verilator+")) \
	          for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
	  assert runs, "no bench run"; open(sys.argv[2], "w").write("\n".join(runs) + "\n")' $(DESIGN) $@

assertions: $(SIM_RUNS)/files.f $(SIM_RUNS)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	    test=$${plusargs#+test=}; test=$${test%% *}; \
	    log=$(SIM_RUNS)/$$test.log; \
	    if $(SIMULATOR) sim -f $< +define+FUNCTIONAL --top xpic_tb --seed 1 $$plusargs +period_ns=7.142 > $$log 2>&1 \
	       && [ "$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "assertions $$test: pass"; \
	    else \
	        echo "assertions $$test: FAIL (see $$log)"; failed=1; \
	    fi; \
	done < $(SIM_RUNS)/runs.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# Maximum skew on the final netlist, four states
# ----------------------------------------------------------------------------
# The routed netlist starts from X with the kit's cell models and no timing,
# so an unwritten SRAM word that reached the loops would show as X at the
# decoder port.
.PHONY: netlist-skew

netlist-skew: $(RESULTS)/6_final.v
	@mkdir -p $(SIM_BUILD)
	@{ grep -v -x -F -f tb/assertions.f tb/files.f; echo $<; \
	   for model in $(SIM_MODELS); do echo $$model; done; } > $(SIM_BUILD)/netlist.f
	@$(SIMULATOR) sim -f $(SIM_BUILD)/netlist.f +define+FUNCTIONAL -nospecify --top xpic_tb --seed 1 \
	    +test=skew +period_ns=7.142 > $(SIM_BUILD)/netlist_skew.log 2>&1; status=$$?; \
	  tail -3 $(SIM_BUILD)/netlist_skew.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -E 'BENCH (PASS|FAIL)' $(SIM_BUILD)/netlist_skew.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "netlist skew run failed"; exit 1; fi
