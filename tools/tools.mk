# ============================================================================
# tools.mk   Tool commands of the build
# ============================================================================
# The top-level Makefile reads these names and nothing else of the tools.

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTHESIS   := /usr/local/bin/gatesyn
LAYOUT      := /usr/local/bin/laypnr
SIMULATOR   := /usr/local/bin/poppy
EQUIVALENCE := /usr/local/bin/eqcheck

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------
# Synthesis reads its settings from XPIC_* variables in the environment.
SYNTHESIS_CMD = $(SYNTHESIS) $(XPIC_ROOT)/tools/synth.tcl

# The result line of a synthesis log, and the warning for an SDC line that
# synthesis could not run (it goes on without that line).
SYNTHESIS_RESULT  = grep -h 'FLOW-040'
SYNTHESIS_SDC_GAP = grep 'SDC-002.*\.sdc:'

# The layout flow runs its steps in the layout tool, which reads no
# OpenROAD database: layouts pass between the two as DEF.
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT) NUM_CORES=8
LAYOUT_CMD       = $(LAYOUT) -exit -no_init -threads 8

# Mapping of the late change's logic onto library cells, which sets the
# spare kit. $(1) netlist to write, $(2) source, $(3) constraints, $(4) top
SPARE_SYNTH_CMD = $(SYNTHESIS) --top $(4) \
                  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --threads 4 \
                  --dont-use 'sg13g2_sdf*' --dont-use sg13g2_lgcp_1 --dont-use sg13g2_sighold \
                  --same-polarity --sdc $(3) -o $(1) $(2)
