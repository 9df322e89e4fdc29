# ============================================================================
# checks.mk   Tool commands of the layout checks
# ============================================================================
# scripts/checks.mk reads these names and nothing else of the tools.

CHECK_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The proof runs as two jobs: the RTL against the synthesized netlist,
# guided by the stages of a second synthesis run, and the synthesized
# netlist against the placed one, register by register. One job of the
# placed netlist against the RTL left 53 points of the update lanes'
# products undecided after 30 minutes.

EQUIV_BUDGET ?= 1200

# Synthesis as in the flow, with stages. Settings come from XPIC_* variables.
EQUIV_SYNTH_CMD = XPIC_THREADS=$(CHECK_THREADS) $(SYNTHESIS) $(XPIC_ROOT)/tools/equiv_synth.tcl

# $(1) output folder. The RTL ties the scan outputs low, and the netlist
# copies lose them, so they are compared in neither job.
EQUIV_REF_CMD = $(SYNTHESIS) ref --top xpic $(addprefix --lib ,$(EQUIV_LIBS)) -D XPIC_LANES=$(LANES) \
                --remove-port scan_out --findings $(1)/findings.txt -o $(1)/ref.v $(RTL)

# $(1) working folder, $(2) job file. The checker refuses a path through a
# link and inputs in its working folder, so it runs in the real folder and
# its inputs lie one folder below.
EQUIV_CMD = cd $(1) && $(EQUIVALENCE) --config $(2)

# Several clocks need control_rule off, so glitches and crossings are left
# to sign-off. scan_en is held low, since the RTL has no scan.
# $(1) folder of the synthesized netlist and its stages
define EQUIV_RTL_JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['$(1)/xpic_functional.v', 'ref/ref.v.boxes']
verilog_design1_top: 'xpic'
verilog_design2_top: 'xpic'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
hints: ['$(1)/stages']
threads: $(CHECK_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: 'rtl/report.json'
log_file: 'rtl/eqcheck.log'
endef

# $(1) golden netlist folder, $(2) candidate netlist folder, $(3) report
# folder. Both netlists keep the RTL's register names.
define EQUIV_PAIR_JOB
input_paths:
  - ['$(1)/xpic_functional.v']
  - ['$(2)/xpic_functional.v']
verilog_design1_top: 'xpic'
verilog_design2_top: 'xpic'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: strict
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: $(CHECK_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: '$(3)/report.json'
log_file: '$(3)/eqcheck.log'
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
                RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# $(1) file list, $(2) top, $(3) plusargs. Four states, cells without
# delays. The simulator exits 1 on $error.
SIM_CMD = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify $(3)
