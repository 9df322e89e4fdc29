# ============================================================================
# xpic.toml   Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/xpic.limits.toml", "signoff/power_sources.toml",
           "signoff/xpic_setup.toml"]

design = "design.json"

[files]
synth = "build/xpic/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
def   = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.def"
gds   = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

# Design rule decks
# The kit's main rules run on every sign-off. Its extra rules are left out,
# as at a release of a block over 10,000 cells, since on this 2.6 mm2 core
# they take about 90 minutes on one core. They run on their own with
# signoff/xpic_extra_rules.toml and xpic_eco_extra_rules.toml (drc only),
# whose results are recorded in runs/.

[decks]
extra_rules = false
