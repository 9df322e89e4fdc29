# ============================================================================
# xpic_lanes3_eco.toml   Sign-off configuration of the speed grade's ECO
# ============================================================================

include = ["signoff/xpic_lanes3_eco.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]

design = "design_lanes3_eco.json"

# The late change on all layers of xpic_lanes3 (make eco-layout
# LEVEL=xpic_lanes3). The synthesized netlist is the speed grade's netlist
# with the change's cones, which make eco-equiv LEVEL=xpic_lanes3 proves
# equal to the patched RTL at LANES = 3.

[files]
synth = "build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco/1_2_yosys.v"
def   = "build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.def"
gds   = "build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.gds"

[power]
workload = "test=workload,case_root=lanes3"

[decks]
extra_rules = false

# Frozen speed grade
# The change may add cells, reconnect pins and move up to 200 placed cells
# (the goal below), and leaves the ports, pins, outline and clock tree of
# xpic_lanes3 as they are. The new flip-flops join existing clock leaves.

[frozen]
start  = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_update.u_coeff_write.u_threshold.*", "u_update.u_coeff_write.skip*"]
reason = "the 25 flip-flops of the late change join ungated clock leaves of the base tree"

[[goal]]
figure = "cells_moved"
max    = 200
