# ============================================================================
# xpic_lanes3_meco_trial.toml   Metal-only trial on the speed grade
# ============================================================================
# The late change on the spare cells of xpic_lanes3, on metal alone
# (make meco-layout LEVEL=xpic_lanes3). It is a trial of the spare kit and
# not a released revision, so it is run with --only slack,electrical,clocks
# and an --out of its own.

include = ["signoff/xpic_lanes3.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_lanes3"

design = "design_lanes3_meco_trial.json"

[files]
synth = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/1_2_yosys.v"
def   = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.def"
gds   = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.gds"

[decks]
extra_rules = false

[frozen]
start  = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
