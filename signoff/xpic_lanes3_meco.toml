# ============================================================================
# xpic_lanes3_meco.toml   Sign-off configuration of the speed grade's metal-only revision
# ============================================================================

include = ["signoff/xpic_lanes3_meco.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]

design = "design_lanes3_eco.json"

# The function is that of xpic_lanes3_eco: the patched RTL at LANES = 3,
# its bench and its patched netlist (make meco-layout LEVEL=xpic_lanes3).

[files]
synth = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/1_2_yosys.v"
def   = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.def"
gds   = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.gds"

[power]
workload = "test=workload,case_root=lanes3"

[decks]
extra_rules = false

# Frozen speed grade
# The change rewires spare cells of xpic_lanes3 on metal and via layers
# alone. Every cell stays where it was, fill included, and the ports,
# outline, clock tree and the two top supply layers are those of the base.

[frozen]
start  = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
