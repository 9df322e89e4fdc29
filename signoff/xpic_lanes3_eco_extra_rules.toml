# ============================================================================
# xpic_lanes3_eco_extra_rules.toml   Speed grade's late change with the extra rules
# ============================================================================
# Run it with --only drc and an --out of its own; it takes about three hours.

include = ["signoff/xpic_lanes3_eco.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_lanes3_eco"
design = "design_lanes3_eco.json"

[files]
synth = "build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco/1_2_yosys.v"
def   = "build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.def"
gds   = "build/xpic_lanes3/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.gds"

[decks]
extra_rules = true
