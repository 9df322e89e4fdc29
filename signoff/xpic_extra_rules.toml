# ============================================================================
# xpic_extra_rules.toml   The flat block with the kit's extra design rules
# ============================================================================
# The same block as xpic.toml, with the kit's extra rules in the drc check.
# Run it with --only drc and an --out of its own; it takes over an hour.

include = ["signoff/xpic.limits.toml", "signoff/power_sources.toml",
           "signoff/xpic_setup.toml"]
name = "xpic"

design = "design.json"

[files]
synth = "build/xpic/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
def   = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.def"
gds   = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

[decks]
extra_rules = true
