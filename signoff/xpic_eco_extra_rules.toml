# ============================================================================
# xpic_eco_extra_rules.toml   The late change with the kit's extra rules
# ============================================================================
# Run it with --only drc and an --out of its own; it takes over an hour.

include = ["signoff/xpic_eco.limits.toml", "signoff/power_sources.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_eco"
design = "design_eco.json"

[files]
synth = "build/eco/flow/results/ihp-sg13g2/xpic/eco/1_2_yosys.v"
def   = "build/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.def"
gds   = "build/eco/flow/results/ihp-sg13g2/xpic/eco/6_final.gds"

[decks]
extra_rules = true
