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
