# ============================================================================
# checks.mk   Layout checks and the CI sequence
# ============================================================================

include tools/checks.mk

CHECKS        ?= $(XPIC_ROOT)/build/checks
CHECK_LAYOUT  ?= $(LAYOUT) -exit -no_init -threads $(CHECK_THREADS)
PLACED_ODB    ?= $(RESULTS)/3_place.odb
PLACED_DEF    ?= $(RESULTS)/3_place.def
FIRST_ODB     ?= $(RESULTS)/3_1_place_gp_skip_io.odb
CHAIN_FILE    ?= $(RESULTS)/scan_chains.txt
ASYNC_INPUTS  := core_rst_n ring_rst_n

# Lines of a check's log that go to the console
CHECK_LINES = grep -E '^(ok|MISS|LISTED|note) |check:'

FINAL_ODB     ?= $(RESULTS)/6_final.odb
FINAL_DEF     ?= $(RESULTS)/6_final.def
ROUTE_ODB     ?= $(RESULTS)/4_cts.odb
CHECK_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: equiv early floorplan-check setup-check targets scan-flush xcheck upset ci signoff

# ----------------------------------------------------------------------------
# Constraints, macros and supplies of the placed database
# ----------------------------------------------------------------------------
setup-check: $(PLACED_ODB)
	@mkdir -p $(CHECKS)/setup
	@ODB=$(PLACED_ODB) SDC=$(LAYOUT_SDC) ASYNC_INPUTS="$(ASYNC_INPUTS)" \
	  $(CHECK_LAYOUT) scripts/check_setup.tcl > $(CHECKS)/setup/check.log 2>&1; \
	  status=$$?; $(CHECK_LINES) $(CHECKS)/setup/check.log; \
	  if [ $$status -ne 0 ]; then echo "setup check failed (exit $$status), see $(CHECKS)/setup/check.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The first placement is written anew each time, since several builds
# share this folder.
FIRST_DEF    = $(CHECKS)/floorplan/first_place.def
FLOORPLAN_VARS = LEVEL=$(LEVEL) LANES=$(LANES) PENDING=signoff/pending
EXPORT_FIRST = mkdir -p $(CHECKS)/floorplan && ODB=$(FIRST_ODB) DEF=$(FIRST_DEF) \
               $(CHECK_LAYOUT) flow/export_def.tcl > $(CHECKS)/floorplan/export.log 2>&1

floorplan-check: $(FIRST_ODB) $(PLACED_DEF) $(CHAIN_FILE)
	@$(EXPORT_FIRST)
	@DEF=$(PLACED_DEF) FIRST_DEF=$(FIRST_DEF) CHAINS=$(CHAIN_FILE) CONFIG=flow/config.mk $(FLOORPLAN_VARS) \
	  $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $(CHECKS)/floorplan/check.log 2>&1; \
	  status=$$?; $(CHECK_LINES) $(CHECKS)/floorplan/check.log; \
	  if [ $$status -ne 0 ]; then echo "floorplan check failed (exit $$status), see $(CHECKS)/floorplan/check.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------
# Synthesis is run again for its stages. Its netlist must be the one that
# the layout started from, or the stages would guide the proof astray. The
# job files are written as the recipe is expanded, ahead of its commands.
# The spare flops hold a tied data pin and feed only scan data pins, so
# their outputs are tied low in the placed netlist's copy.
EQUIV := $(CHECKS)/equiv

equiv: $(PLACED_ODB) $(RESULTS)/1_2_yosys.v
	rm -rf $(addprefix $(EQUIV)/,synth ref placed rtl layout)
	mkdir -p $(addprefix $(EQUIV)/,synth ref placed rtl layout)
	XPIC_ROOT=$(XPIC_ROOT) XPIC_LANES=$(LANES) XPIC_SOURCES="$(RTL)" XPIC_SDC=$(SDC) \
	  XPIC_NETLIST=$(EQUIV)/synth/xpic.v XPIC_REPORTS=$(EQUIV)/synth XPIC_STAGES=$(EQUIV)/synth/stages \
	  $(EQUIV_SYNTH_CMD) > $(EQUIV)/synth/synth.log 2>&1 || { tail -20 $(EQUIV)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV)/synth/xpic.v $(RESULTS)/1_2_yosys.v || \
	  { echo "the netlist of the layout is not that of the current RTL and synthesis script"; exit 1; }
	$(call EQUIV_REF_CMD,$(EQUIV)/ref) > $(EQUIV)/ref/ref.log 2>&1 || { cat $(EQUIV)/ref/ref.log; exit 1; }
	ODB=$(PLACED_ODB) NETLIST=$(EQUIV)/placed/xpic_spares.v $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(EQUIV)/placed/write.log 2>&1
	python3 eco/rename_flops.py $(EQUIV)/placed/xpic_spares.v - $(EQUIV)/synth/xpic.v $(EQUIV)/placed/xpic.v
	python3 scripts/drop_port.py scan_out $(EQUIV)/synth/xpic.v $(EQUIV)/synth/xpic_functional.v
	python3 scripts/drop_port.py scan_out $(EQUIV)/placed/xpic.v $(EQUIV)/placed/xpic_functional.v
	@: $(shell mkdir -p $(EQUIV))$(file >$(EQUIV)/rtl.yaml,$(call EQUIV_RTL_JOB,synth))$(file >$(EQUIV)/layout.yaml,$(call EQUIV_PAIR_JOB,synth,placed,layout))
	@$(call EQUIV_CMD,$$(realpath $(EQUIV)),rtl.yaml) > $(EQUIV)/rtl/run.log 2>&1; status=$$?; \
	  tail -1 $(EQUIV)/rtl/run.log; \
	  if [ $$status -ne 0 ]; then echo "RTL and synthesized netlist: no proof (exit $$status)"; exit 1; fi
	@$(call EQUIV_CMD,$$(realpath $(EQUIV)),layout.yaml) > $(EQUIV)/layout/run.log 2>&1; status=$$?; \
	  tail -1 $(EQUIV)/layout/run.log; \
	  if [ $$status -ne 0 ]; then echo "synthesized and placed netlists: no proof (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------------
early: $(PLACED_DEF)
	@mkdir -p $(CHECKS)/early
	@signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out $(CHECKS)/early/signoff > $(CHECKS)/early/run.log 2>&1; status=$$?; \
	  cat $(CHECKS)/early/run.log; \
	  if [ $$status -ne 0 ] || ! tail -1 $(CHECKS)/early/run.log | grep -q '^SIGNOFF PARTIAL'; then \
	    echo "early sign-off did not reach SIGNOFF PARTIAL (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Targets of the final layout that sign-off does not measure
# ----------------------------------------------------------------------------
# Every script runs, and the target fails if any of them fails.
targets: $(FINAL_ODB) $(FINAL_DEF) $(ROUTE_ODB) $(FIRST_ODB) $(CHAIN_FILE)
	@$(EXPORT_FIRST)
	@mkdir -p $(CHECKS)/targets; failed=0; \
	echo "== hold buffers"; \
	python3 scripts/hold_buffers.py $(addprefix --lef ,$(CHECK_LEFS)) $(FINAL_DEF) || failed=$$((failed + 1)); \
	echo "== channel overflow"; \
	XPIC_ROOT=$(XPIC_ROOT) ODB=$(ROUTE_ODB) REPORT=$(CHECKS)/targets/congestion.rpt \
	  $(CHECK_LAYOUT) scripts/channel_overflow.tcl > $(CHECKS)/targets/channels.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^  |MISS|check:' $(CHECKS)/targets/channels.log; \
	echo "== port registers"; \
	ODB=$(FINAL_ODB) $(CHECK_LAYOUT) scripts/port_registers.tcl > $(CHECKS)/targets/ports.log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^  |MISS|port registers|check:' $(CHECKS)/targets/ports.log; \
	echo "== routing layers"; \
	python3 scripts/route_layers.py $(addprefix --lef ,$(CHECK_LEFS)) $(FINAL_DEF) || failed=$$((failed + 1)); \
	echo "== pin edges, macros and chains"; \
	DEF=$(FINAL_DEF) FIRST_DEF=$(FIRST_DEF) CHAINS=$(CHAIN_FILE) CONFIG=flow/config.mk $(FLOORPLAN_VARS) \
	  $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $(CHECKS)/targets/floorplan.log 2>&1 || failed=$$((failed + 1)); \
	$(CHECK_LINES) $(CHECKS)/targets/floorplan.log; \
	echo "targets: $$failed of 5 checks failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Copies of the protected registers
# ----------------------------------------------------------------------------
# Every protected bit is held in three flops, copy_a, copy_b and copy_c,
# which synthesis must not merge and layout must keep 20 um apart. Each
# netlist of a revision is counted against the list, and its final DEF is
# measured. The revisions of the late change carry its registers too, and
# the metal-only revision's spare flops are read under the registers'
# names. The faults show both checks failing on a merged pair of copies and
# on two copies 20 um apart centre to centre.
PROTECTED_BITS := scripts/protected_bits.txt
COPY_LEFS       = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
COPY_FAULTS     = $(CHECKS)/copies/faults

.PHONY: copies copies-placed eco-copies meco-copies copies-fault

# $(1) log folder, $(2) options (--patched, --renamed FILE), $(3) netlists, $(4) DEF
define copy_checks
	@mkdir -p $(1); failed=0; count=0; \
	for netlist in $(3); do \
	  count=$$((count + 1)); \
	  python3 scripts/copies.py count --list $(PROTECTED_BITS) $(2) $$netlist > $(1)/count_$$count.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(ok|MISS) |^copies' $(1)/count_$$count.log; \
	done; \
	python3 scripts/copies.py spacing --list $(PROTECTED_BITS) $(2) $(addprefix --lef ,$(COPY_LEFS)) $(4) \
	  > $(1)/spacing.log 2>&1 || failed=$$((failed + 1)); \
	cat $(1)/spacing.log; \
	echo "copies: $$failed of $$((count + 1)) checks failed"; [ $$failed -eq 0 ]
endef

copies:
	$(call copy_checks,$(CHECKS)/copies/base,,$(NETLIST) $(RESULTS)/6_final.v,$(FINAL_DEF))

copies-placed:
	$(call copy_checks,$(CHECKS)/copies/placed,,$(NETLIST),$(PLACED_DEF))

# The all-layer revision has its synthesized netlist, the base netlist with
# the changed cones, which its layout starts from, and its final netlist.
ECO_COPY_NETLISTS = $(ECO_NETLIST) $(ECO_BUILD)/xpic_patched.v $(ECO_RESULTS)/6_final.v
MECO_COPY_OPTIONS = --patched --renamed $(MECO_BUILD)/renamed.txt

eco-copies:
	$(call copy_checks,$(CHECKS)/copies/eco,--patched,$(ECO_COPY_NETLISTS),$(ECO_RESULTS)/6_final.def)

meco-copies:
	$(call copy_checks,$(CHECKS)/copies/meco,$(MECO_COPY_OPTIONS),$(MECO_RESULTS)/6_final.v,$(MECO_RESULTS)/6_final.def)

# Each faulty input must fail its check with misses and exit code 1, which
# an input that cannot be read does not give (exit code 2). The faults are
# made from the placed layout, which CI builds too.
copies-fault:
	@rm -rf $(COPY_FAULTS) && mkdir -p $(COPY_FAULTS)
	@python3 scripts/copy_faults.py $(PROTECTED_BITS) $(NETLIST) $(PLACED_DEF) $(COPY_FAULTS)
	@python3 scripts/copies.py count --list $(PROTECTED_BITS) $(COPY_FAULTS)/merged.v \
	  > $(COPY_FAULTS)/merged.log 2>&1; status=$$?; \
	  grep -E '^MISS |^copies' $(COPY_FAULTS)/merged.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^MISS ' $(COPY_FAULTS)/merged.log; then \
	    echo "merged copies: exit $$status and no miss, exit 1 with misses expected"; exit 1; fi; \
	  echo "merged copies: caught, exit $$status"
	@python3 scripts/copies.py spacing --list $(PROTECTED_BITS) $(addprefix --lef ,$(COPY_LEFS)) \
	  $(COPY_FAULTS)/close.def > $(COPY_FAULTS)/close.log 2>&1; status=$$?; \
	  grep -E '^MISS |^copy spacing' $(COPY_FAULTS)/close.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^MISS ' $(COPY_FAULTS)/close.log; then \
	    echo "close copies: exit $$status and no miss, exit 1 with misses expected"; exit 1; fi; \
	  echo "close copies: caught, exit $$status"

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
# The scan flush runs on the placed netlist unless FLUSH_ODB names another.
FLUSH_ODB ?= $(PLACED_ODB)

scan-flush: $(FLUSH_ODB) $(CHAIN_FILE)
	@mkdir -p $(CHECKS)/flush
	ODB=$(FLUSH_ODB) NETLIST=$(CHECKS)/flush/xpic.v $(CHECK_LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/flush/write.log 2>&1
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS)/flush/xpic.v scripts/scan_flush_tb.sv > $(CHECKS)/flush/files.f
	@$(call SIM_CMD,$(CHECKS)/flush/files.f,scan_flush_tb,+chains=$(CHAIN_FILE)) > $(CHECKS)/flush/sim.log 2>&1; status=$$?; \
	  grep -E '^ERROR|SCAN FLUSH' $(CHECKS)/flush/sim.log | head -20; \
	  if [ $$status -ne 0 ] || ! tail -1 $(CHECKS)/flush/sim.log | grep -q '^SCAN FLUSH PASS'; then \
	    echo "scan flush failed (exit $$status), see $(CHECKS)/flush/sim.log"; exit 1; fi

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) scripts/xcheck_tb.sv > $(CHECKS)/xcheck/files.f
	@$(call SIM_CMD,$(CHECKS)/xcheck/files.f,xcheck_tb,) > $(CHECKS)/xcheck/sim.log 2>&1; status=$$?; \
	  grep -E '^ERROR|XCHECK' $(CHECKS)/xcheck/sim.log | head -20; \
	  if [ $$status -ne 0 ] || ! tail -1 $(CHECKS)/xcheck/sim.log | grep -q '^XCHECK PASS'; then \
	    echo "four-state check failed (exit $$status), see $(CHECKS)/xcheck/sim.log"; exit 1; fi

# The upset check runs on the project's RTL unless UPSET_RTL names other
# files, and UPSET_DEFINES=XPIC_LATE_CHANGE selects the late change. The
# block, the bench and the traffic, which comes from the model, take the
# lane count UPSET_LANES, so LANES=3 checks the speed grade's schedule. It
# runs in four states in the simulator and in two states in Verilator, as
# the sign-off bench does, and fails if either run fails. The two runs go
# side by side. The logs keep a line for every measured run, and the
# console gets the summary lines.
UPSET_RTL       ?= $(RTL)
UPSET_DEFINES   ?=
UPSET_LANES     ?= $(LANES)
UPSET_OUT       ?= $(CHECKS)/upset
VERILATOR       ?= verilator
UPSET_VERILATOR  = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 +define+FUNCTIONAL
UPSET_SUMMARY    = '^UPSET (geometry|class|history|slot strobes|reference word|paced traffic|group|PASS|FAIL)'

upset:
	@rm -rf $(UPSET_OUT) && mkdir -p $(UPSET_OUT)
	@python3 scripts/upset_stream.py --lanes $(UPSET_LANES) $(UPSET_OUT)/stream > $(UPSET_OUT)/stream.log 2>&1 \
	  || { cat $(UPSET_OUT)/stream.log; exit 1; }
	@printf '%s\n' $(addprefix +define+,XPIC_LANES=$(UPSET_LANES) $(UPSET_DEFINES)) $(CELL_MODELS) $(SRAM_MODELS) $(UPSET_RTL) \
	  scripts/upset_tb.sv > $(UPSET_OUT)/files.f
	@{ if $(UPSET_VERILATOR) -f $(UPSET_OUT)/files.f --top-module upset_tb --Mdir $(UPSET_OUT)/verilator \
	       -o upset_tb > $(UPSET_OUT)/verilator_build.log 2>&1; then \
	     $(UPSET_OUT)/verilator/upset_tb +stream=$(UPSET_OUT)/stream +verilator+error+limit+100000 \
	       > $(UPSET_OUT)/verilator.log 2>&1; echo $$? > $(UPSET_OUT)/verilator.status; \
	   else echo build > $(UPSET_OUT)/verilator.status; fi; } & \
	$(call SIM_CMD,$(UPSET_OUT)/files.f,upset_tb,+stream=$(UPSET_OUT)/stream) > $(UPSET_OUT)/sim.log 2>&1; status=$$?; \
	wait; failed=0; \
	echo "== four states"; \
	grep -E '^ERROR' $(UPSET_OUT)/sim.log | head -20; grep -E $(UPSET_SUMMARY) $(UPSET_OUT)/sim.log; \
	if [ $$status -ne 0 ] || ! grep '^UPSET' $(UPSET_OUT)/sim.log | tail -1 | grep -q '^UPSET PASS'; then \
	  echo "four-state upset run failed (exit $$status), see $(UPSET_OUT)/sim.log"; failed=1; fi; \
	echo "== two states"; \
	status=$$(cat $(UPSET_OUT)/verilator.status); \
	if [ "$$status" = build ]; then \
	  tail -20 $(UPSET_OUT)/verilator_build.log; echo "two-state upset build failed"; failed=1; \
	else \
	  grep -E '%Error' $(UPSET_OUT)/verilator.log | head -20; grep -E $(UPSET_SUMMARY) $(UPSET_OUT)/verilator.log; \
	  if [ $$status -ne 0 ] || ! grep '^UPSET' $(UPSET_OUT)/verilator.log | tail -1 | grep -q '^UPSET PASS'; then \
	    echo "two-state upset run failed (exit $$status), see $(UPSET_OUT)/verilator.log"; failed=1; fi; \
	fi; \
	[ $$failed -eq 0 ]

# The check must fail on a copy of the RTL in which copy B of every triple
# register takes copy A in place of the vote, and on one whose deskew
# register gates lack the scrub term. Each copy lies outside rtl/, and the
# settings group of both runs must report failed runs.
UPSET_FAULTS := $(CHECKS)/upset_faults
UPSET_VOTER  := s/copy_b <= load\[1\] ? d : q;/copy_b <= load[1] ? d : ((copy_a \& copy_a) | (copy_a \& copy_c) | (copy_a \& copy_c));/
UPSET_SCRUB  := s/core_reset | scrub | reg_write/core_reset | reg_write/

.PHONY: upset-faults

upset-faults:
	@rm -rf $(UPSET_FAULTS) && mkdir -p $(UPSET_FAULTS)/voter/rtl $(UPSET_FAULTS)/scrub/rtl
	@cp $(RTL) $(UPSET_FAULTS)/voter/rtl/ && sed -i '$(UPSET_VOTER)' $(UPSET_FAULTS)/voter/rtl/xpic_triple.sv
	@cp $(RTL) $(UPSET_FAULTS)/scrub/rtl/ && sed -i '$(UPSET_SCRUB)' $(UPSET_FAULTS)/scrub/rtl/xpic_deskew.sv
	@for fault in voter/rtl/xpic_triple.sv scrub/rtl/xpic_deskew.sv; do \
	  if cmp -s $(UPSET_FAULTS)/$$fault rtl/$$(basename $$fault); then echo "$$fault: the fault was not made"; exit 1; fi; \
	  diff rtl/$$(basename $$fault) $(UPSET_FAULTS)/$$fault | grep '^>'; \
	done
	@for fault in voter scrub; do \
	  files="$(addprefix $(UPSET_FAULTS)/$$fault/rtl/,$(notdir $(RTL)))"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) upset UPSET_RTL="$$files" \
	    UPSET_OUT=$(UPSET_FAULTS)/$$fault/check > $(UPSET_FAULTS)/$$fault/check.log 2>&1; status=$$?; \
	  caught=0; \
	  for log in sim.log verilator.log; do \
	    grep -q '^UPSET group settings across a scrub: [0-9]* runs, [1-9][0-9]* failed' \
	      $(UPSET_FAULTS)/$$fault/check/$$log && caught=$$((caught + 1)); \
	  done; \
	  echo "== $$fault"; \
	  grep -E '^(ERROR: .*u_|UPSET group settings|UPSET FAIL)' $(UPSET_FAULTS)/$$fault/check/sim.log | head -8; \
	  if [ $$status -eq 0 ] || [ $$caught -ne 2 ]; then \
	    echo "$$fault: not caught (exit $$status, settings group failed in $$caught of 2 runs)"; exit 1; fi; \
	  echo "$$fault: caught in both runs"; \
	done

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Each step runs in a make of its own, so that one failure stops no other.
# The layout steps are not run on a layout that failed to build, and count
# as failed.
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

STEP = step() { name=$$1; shift; echo "== $$name"; start=$$(date +%s); \
	  if "$$@"; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "== $$name $$result in $$(( $$(date +%s) - start )) s"; }

ci:
	@passed=0; failed=0; placed=1; $(STEP); \
	step model python3 tests/test_model.py; \
	step cases $(MAKE) --no-print-directory cases-check cases-fault; \
	step bench signoff run signoff/xpic.toml --only lock,design,bench,mutants,coverage -j 8; \
	step assertions $(MAKE) --no-print-directory assertions; \
	step place $(CI_MAKE) place setup-check; \
	if [ $$result = FAILED ]; then placed=0; fi; \
	for target in equiv early floorplan-check copies-placed copies-fault; do \
	  if [ $$placed = 1 ]; then step $$target $(CI_MAKE) $$target; \
	  else echo "== $$target not run, the placement failed"; failed=$$((failed + 1)); fi; \
	done; \
	step eco-bench $(CI_MAKE) eco-bench; \
	step eco-early $(CI_MAKE) eco-early; \
	step lanes3-bench signoff run signoff/xpic_lanes3.toml --only lock,design,bench,mutants,coverage -j 8 \
	  --out $(XPIC_ROOT)/build/signoff/xpic_lanes3_bench; \
	step lanes3-eco-bench $(CI_MAKE) LEVEL=xpic_lanes3 eco-bench; \
	step lanes3-eco-early $(CI_MAKE) LEVEL=xpic_lanes3 eco-early; \
	step bench-faults $(CI_MAKE) bench-faults; \
	step lanes3-place $(CI_MAKE) LEVEL=xpic_lanes3 place setup-check; \
	if [ $$result = FAILED ]; then placed=0; else placed=1; fi; \
	for target in early floorplan-check; do \
	  if [ $$placed = 1 ]; then step lanes3-$$target $(CI_MAKE) LEVEL=xpic_lanes3 $$target; \
	  else echo "== lanes3-$$target not run, the placement failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each speed grade's layout is built first, and every check then runs on
# it, so that one miss hides no other. The scan flush runs on the routed
# netlist. The late change is then applied to that routed layout and
# checked the same way, once on every layer and once on metal alone, with
# the level's spare cells. The steps of xpic_lanes3 and its revisions
# carry the prefix lanes3-.
# A sign-off step passes on SIGNOFF PASS alone. SIGNOFF OPEN exits 0 but is
# not signed off, so it fails the step and its open items are printed.
SIGNOFF_STEP = signoff_step() { log=$$1; shift; signoff run "$$@" -j 8 > $$log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' $$log | tail -1); echo "$${verdict:-no verdict, see $$log}"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS "*) return 0;; \
	    "SIGNOFF OPEN "*) echo "open items:"; grep -E '^(OPEN|FAIL) |^ +fail ' $$log | cut -c1-200; return 1;; \
	    *) grep -E '^(FAIL|ERROR) |^ +fail ' $$log | cut -c1-200; return 1;; \
	  esac; }

SIGNOFF_LEVELS := xpic xpic_eco xpic_meco xpic_lanes3 xpic_lanes3_eco xpic_lanes3_meco

signoff:
	@passed=0; failed=0; $(STEP); $(SIGNOFF_STEP); mkdir -p $(CHECKS); \
	rm -f $(addprefix $(CHECKS)/signoff_,$(addsuffix .log,$(SIGNOFF_LEVELS))); \
	for level in xpic xpic_lanes3; do \
	  if [ $$level = xpic ]; then prefix=; else prefix=lanes3-; fi; \
	  make_level="$(CI_MAKE) LEVEL=$$level"; \
	  final=$(XPIC_ROOT)/build/$$level/flow/results/ihp-sg13g2/xpic/base/6_final.odb; \
	  step $${prefix}layout $$make_level gds views; \
	  built=1; if [ $$result = FAILED ]; then built=0; fi; \
	  for target in targets scan-flush xcheck upset clock-report copies copies-fault; do \
	    if [ $$built = 1 ]; then step $$prefix$$target $$make_level $$target FLUSH_ODB=$$final; \
	    else echo "== $$prefix$$target not run, the layout failed"; failed=$$((failed + 1)); fi; \
	  done; \
	  if [ $$built = 1 ]; then step $${prefix}sign-off signoff_step $(CHECKS)/signoff_$$level.log signoff/$$level.toml; \
	  else echo "== $${prefix}sign-off not run, the layout failed"; failed=$$((failed + 1)); fi; \
	  if [ $$built = 1 ]; then step $${prefix}eco-layout $$make_level eco-layout eco-views; \
	  else echo "== $${prefix}eco-layout not run, the layout failed"; failed=$$((failed + 1)); result=FAILED; fi; \
	  if [ $$result = passed ]; then \
	    step $${prefix}eco-checks $$make_level eco-checks; \
	    step $${prefix}eco-copies $$make_level eco-copies; \
	    step $${prefix}eco-upset $$make_level eco-upset; \
	    step $${prefix}eco-equiv $$make_level eco-equiv; \
	    step $${prefix}eco-sign-off signoff_step $(CHECKS)/signoff_$${level}_eco.log signoff/$${level}_eco.toml; \
	  else echo "== $${prefix}ECO checks, copies, upsets, equivalence and sign-off not run, the ECO layout failed"; \
	    failed=$$((failed + 5)); fi; \
	  if [ $$built = 1 ]; then step $${prefix}meco-layout $$make_level meco-layout meco-views; \
	  else echo "== $${prefix}meco-layout not run, the layout failed"; failed=$$((failed + 1)); result=FAILED; fi; \
	  if [ $$result = passed ]; then \
	    step $${prefix}meco-masks $$make_level meco-masks meco-masks-fault; \
	    step $${prefix}meco-checks $$make_level meco-checks; \
	    step $${prefix}meco-copies $$make_level meco-copies; \
	    step $${prefix}meco-equiv $$make_level meco-equiv; \
	    step $${prefix}meco-sign-off signoff_step $(CHECKS)/signoff_$${level}_meco.log signoff/$${level}_meco.toml; \
	  else echo "== $${prefix}metal-only masks, checks, copies, equivalence and sign-off not run, its layout failed"; \
	    failed=$$((failed + 5)); fi; \
	done; \
	verdicts=; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -s '^SIGNOFF ' $(CHECKS)/signoff_$$level.log | tail -1 | cut -d' ' -f2); \
	  verdicts="$$verdicts $$level $${verdict:-none},"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "signed off: SIGNOFF PASS on$${verdicts%,}, and every own check passed" | sed 's/ PASS,/,/g; s/ PASS$$//'; \
	else echo "not signed off:$${verdicts%,}, $$failed steps failed"; fi; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------
# The committed cases must be what the model makes of the current
# specification, so they are made again at both lane counts and compared:
# those of LANES = 2 in tests/cases, those of the speed grade xpic_lanes3
# (LANES = 3) in tests/cases/lanes3. CASES_DIR names another folder to
# compare, which cases-fault uses.
.PHONY: cases cases-check cases-fault

CASES_DIR   ?= tests/cases
CASES_FAULT := $(CHECKS)/cases_fault

cases:
	python3 tests/gen_cases.py
	python3 tests/gen_cases.py --lanes 3 --out tests/cases/lanes3

cases-check:
	@rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases
	@python3 tests/gen_cases.py --out $(CHECKS)/cases/lanes2 > $(CHECKS)/cases/lanes2.log 2>&1 \
	  || { cat $(CHECKS)/cases/lanes2.log; exit 1; }
	@python3 tests/gen_cases.py --lanes 3 --out $(CHECKS)/cases/lanes3 > $(CHECKS)/cases/lanes3.log 2>&1 \
	  || { cat $(CHECKS)/cases/lanes3.log; exit 1; }
	@failed=0; \
	diff -r -q -x lanes3 $(CASES_DIR) $(CHECKS)/cases/lanes2 || failed=1; \
	diff -r -q $(CASES_DIR)/lanes3 $(CHECKS)/cases/lanes3 || failed=1; \
	if [ $$failed -ne 0 ]; then echo "cases: committed cases differ from the generator's"; exit 1; fi; \
	echo "cases: committed cases equal the generator's at LANES = 2 and LANES = 3"

# The check must fail on a copy of the cases in which one expected output
# word of a LANES = 3 case is changed.
cases-fault:
	@rm -rf $(CASES_FAULT) && mkdir -p $(CASES_FAULT)
	@cp -r tests/cases $(CASES_FAULT)/committed
	@sed -i '10y/0123456789abcdef/123456789abcdef0/' $(CASES_FAULT)/committed/lanes3/workload/expect.hex
	@if cmp -s tests/cases/lanes3/workload/expect.hex $(CASES_FAULT)/committed/lanes3/workload/expect.hex; then \
	  echo "cases-fault: the fault was not made"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cases-check CASES_DIR=$(CASES_FAULT)/committed \
	  CHECKS=$(CASES_FAULT) > $(CASES_FAULT)/check.log 2>&1; status=$$?; \
	  grep -E '^Files|^cases' $(CASES_FAULT)/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'lanes3/workload/expect.hex' $(CASES_FAULT)/check.log; then \
	    echo "cases-fault: the edited LANES = 3 case was not caught (exit $$status)"; exit 1; fi; \
	  echo "cases-fault: the edited LANES = 3 case was caught"

# ----------------------------------------------------------------------------
# Case root and lane count of the testbench
# ----------------------------------------------------------------------------
# The threshold run of xpic_lanes3_eco, on the patched RTL at LANES = 3,
# must pass on the committed cases and load threshold_45 from the speed
# grade's case root. The testbench must then refuse a LANES = 2 case on
# that block, and the threshold run must fail on a copy of the cases in
# which one expected word of threshold_45 is changed.
BENCH_FAULTS := $(XPIC_ROOT)/build/checks/bench_faults
BENCH_DESIGN := design_lanes3_eco.json

.PHONY: bench-faults

bench-faults:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=xpic_lanes3 eco-rtl > /dev/null
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + design["bench"]["files"] + ["+define+" + name for name in \
	    (design.get("defines") or []) + (design["bench"].get("defines") or [])]))' $(BENCH_DESIGN) > $(BENCH_FAULTS)/files.f
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) >> $(BENCH_FAULTS)/files.f
	@cp -r tests/cases/lanes3 $(BENCH_FAULTS)/cases
	@sed -i '10y/0123456789abcdef/123456789abcdef0/' $(BENCH_FAULTS)/cases/threshold_45/expect.hex
	@if cmp -s tests/cases/lanes3/threshold_45/expect.hex $(BENCH_FAULTS)/cases/threshold_45/expect.hex; then \
	  echo "bench-faults: the edited case was not made"; exit 1; fi
	@run() { $(call SIM_CMD,$(BENCH_FAULTS)/files.f,xpic_tb,+define+FUNCTIONAL --seed 1 $$2 +period_ns=7.142) \
	    > $(BENCH_FAULTS)/$$1.log 2>&1; grep -E '^case |BENCH (PASS|FAIL)' $(BENCH_FAULTS)/$$1.log | sed "s/^/$$1: /"; }; \
	verdict() { grep -E 'BENCH (PASS|FAIL)' $(BENCH_FAULTS)/$$1.log | tail -1 | cut -d' ' -f2; }; \
	failed=0; \
	run threshold "+test=threshold +case_root=tests/cases/lanes3"; \
	if [ "$$(verdict threshold)" != PASS ] || ! grep -q '^case tests/cases/lanes3/threshold_45:' $(BENCH_FAULTS)/threshold.log; then \
	  echo "bench-faults: the threshold run did not pass with tests/cases/lanes3/threshold_45"; failed=1; fi; \
	run lanes2_case "+test=workload +case_root=tests/cases"; \
	if [ "$$(verdict lanes2_case)" != FAIL ] || ! grep -q 'is made for LANES = 2, the block has LANES = 3' $(BENCH_FAULTS)/lanes2_case.log; then \
	  echo "bench-faults: the LANES = 2 case was not refused"; failed=1; fi; \
	run edited_case "+test=threshold +case_root=$(BENCH_FAULTS)/cases"; \
	if [ "$$(verdict edited_case)" != FAIL ] || ! grep -q -E 'threshold at 45 degrees: [0-9]+ symbols checked, [1-9][0-9]* mismatches' $(BENCH_FAULTS)/edited_case.log; then \
	  echo "bench-faults: the edited threshold_45 expectation was not caught"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "bench-faults: threshold_45 loaded from the case root, the LANES = 2 case refused, the edited case caught"

# ----------------------------------------------------------------------------
# Clock latency and skew for each clock, mode and corner
# ----------------------------------------------------------------------------
# One session a mode and corner, so that no corner's delays leak into
# another's. The final SPEF of the flow stands for every corner's wires.
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
.PHONY: clock-report

clock-report: $(FINAL_ODB)
	@mkdir -p $(CHECKS)/clocks
	@for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  case $$corner in slow*) sram=slow_1p08V_125C;; typ*) sram=typ_1p20V_25C;; fast*) sram=fast_1p32V_m55C;; esac; \
	  libs="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib \
	        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$$sram.lib \
	        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$$sram.lib"; \
	  log=$(CHECKS)/clocks/$$mode.$$corner.log; \
	  ODB=$(FINAL_ODB) SPEF=$(dir $(FINAL_ODB))6_final.spef SDC=constraints/$$mode.sdc LIBS="$$libs" MODE=$$mode CORNER=$$corner \
	    $(CHECK_LAYOUT) scripts/clock_report.tcl > $$log 2>&1 || { tail -5 $$log; echo "clock report failed: $$log"; exit 1; }; \
	  grep -q "^clock core_clk" $$log && grep -q "^clock ring_clk" $$log && grep -q "^clock gate enables" $$log \
	    || { echo "clock report incomplete: $$log"; exit 1; }; \
	  echo "== $$mode $$corner"; grep -E "^clock |Latency|latency|skew|Skew|^ *[-0-9.]+ +[-0-9.]+" $$log | head -20; \
	done; done

# ----------------------------------------------------------------------------
# Supply feed points for the sign-off drop analysis
# ----------------------------------------------------------------------------
.PHONY: power-sources

POWER_SOURCES ?= signoff/$(if $(filter xpic_lanes3,$(LEVEL)),power_sources_lanes3,power_sources).toml

power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) $(POWER_SOURCES)

# ----------------------------------------------------------------------------
# Power by unit
# ----------------------------------------------------------------------------
# Reads the power table of the last whole sign-off of a level, so a
# sign-off run must come first. LEVEL=xpic_eco with the late change's
# netlist gives the other revision.
LEVEL       ?= xpic
POWER_TABLE ?= $(XPIC_ROOT)/build/signoff/$(LEVEL)/power/instances.tsv
.PHONY: power-table

power-table:
	@python3 scripts/power_by_unit.py $(POWER_TABLE) $(dir $(FINAL_ODB))6_final.v --run "$(LEVEL) sign-off"
