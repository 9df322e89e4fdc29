# ============================================================================
# xpic_meco_extra_rules.toml   The metal-only revision with the kit's extra rules
# ============================================================================
# Run it with --only drc and an --out of its own; it takes over an hour.

include = ["signoff/xpic_meco.limits.toml", "signoff/power_sources.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_meco"
design = "design_eco.json"

[files]
synth = "build/meco/flow/results/ihp-sg13g2/xpic/meco/1_2_yosys.v"
def   = "build/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.def"
gds   = "build/meco/flow/results/ihp-sg13g2/xpic/meco/6_final.gds"

[decks]
extra_rules = true
