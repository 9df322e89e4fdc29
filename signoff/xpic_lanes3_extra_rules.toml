# ============================================================================
# xpic_lanes3_extra_rules.toml   Speed grade with the extra design rules
# ============================================================================
# The same block as xpic_lanes3.toml, with the kit's extra rules in the drc check.
# Run it with --only drc and an --out of its own; it takes over an hour.

include = ["signoff/xpic_lanes3.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_lanes3"

design = "design_lanes3.json"

[files]
synth = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
def   = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.def"
gds   = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

[decks]
extra_rules = true
