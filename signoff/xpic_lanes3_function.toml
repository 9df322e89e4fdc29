# ============================================================================
# xpic_lanes3_function.toml   Speed grade's coverage and mutants, 11 runs
# ============================================================================
# The testbench's pulses run fails at LANES = 3 on a race in the bench
# itself (signoff/pending), which stops the coverage and mutant checks of
# xpic_lanes3. This configuration runs them on the other eleven runs, with
# --only bench,coverage,mutants and an --out of its own.

include = ["signoff/xpic_lanes3.limits.toml", "signoff/power_sources_lanes3.toml",
           "signoff/xpic_setup.toml"]
name = "xpic_lanes3_function"

design = "design_lanes3_function.json"

[files]
synth = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
def   = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.def"
gds   = "build/xpic_lanes3/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

[power]
workload = "test=workload,case_dir=workload"

[decks]
extra_rules = false
