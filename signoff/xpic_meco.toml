# ============================================================================
# xpic_meco.toml   Sign-off configuration of the metal-only revision
# ============================================================================

include = ["signoff/xpic_meco.limits.toml", "signoff/power_sources.toml",
           "signoff/xpic_setup.toml"]

design = "design_eco.json"

# The function is that of the all-layer revision: the patched RTL, its bench
# and its patched netlist, which make eco-equiv proves equal to that RTL.

[files]
synth = "build/meco/flow/results/ihp-sg13g2/xpic/meco/1_2_yosys.v"
def   = "build/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.def"
gds   = "build/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.gds"

[decks]
extra_rules = false

# Frozen base
# The change rewires spare cells of the base on metal and via layers alone.
# Every cell stays where it was, fill included, and the ports, outline,
# clock tree and the two top supply layers are those of the base.

[frozen]
start  = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
