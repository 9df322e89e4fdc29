# ============================================================================
# xpic_eco.toml   Sign-off configuration of the late change
# ============================================================================

include = ["signoff/xpic_eco.limits.toml", "signoff/power_sources.toml",
           "signoff/xpic_setup.toml"]

design = "design_eco.json"

# The synthesized netlist is the base netlist with the change's cones, which
# make eco-equiv proves equal to the patched RTL (Sargodha-XPIC Late Change,
# section 4).

[files]
synth = "build/eco/flow/results/ihp-sg13g2/xpic/eco/1_2_yosys.v"
def   = "build/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.def"
gds   = "build/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.gds"

[decks]
extra_rules = false

# Frozen base
# The change may add cells, reconnect pins and move up to 200 placed cells
# (the goal below), and leaves the ports, pins, outline and clock tree as
# they are. The new flip-flops join existing clock leaves.

[frozen]
start  = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_update.u_coeff_write.u_threshold.*", "u_update.u_coeff_write.skip*"]
reason = "the 25 flip-flops of the late change join ungated clock leaves of the base tree"

[[goal]]
figure = "cells_moved"
max    = 200
