# ============================================================================
# xpic_lanes3.toml   Sign-off configuration of the speed grade xpic_lanes3
# ============================================================================
# The top xpic at LANES = 3 (8-cycle slot, 17.5 Mbaud), set by the define in
# its design file, in its own outline. Modes, ports, crossings and scan are
# those of xpic.

include = ["signoff/xpic_lanes3.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]

design = "design_lanes3.json"

[files]
synth = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
def   = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.def"
gds   = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

# The power run is named, so that no other run's name can take its place.
[power]
workload = "test=workload,case_root=lanes3"

# Design rule decks: as for xpic, the kit's extra rules run on their own
# with signoff/xpic_lanes3_extra_rules.toml (drc only).
[decks]
extra_rules = false
