# ============================================================================
# xpic_lanes3_meco_extra_rules.toml   Speed grade's metal-only revision with the extra rules
# ============================================================================
# Run it with --only drc and an --out of its own; it takes about three hours.

include = ["signoff/xpic_lanes3_meco.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_lanes3_meco"
design = "design_lanes3_eco.json"

[files]
synth = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/1_2_yosys.v"
def   = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.def"
gds   = "build/xpic_lanes3/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.gds"

[decks]
extra_rules = true
