# ============================================================================
# xpic.toml   Sign-off configuration of the flat block
# ============================================================================

include = "signoff/xpic.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/xpic/flow/results/ihp-sg13g2/xpic/base/1_2_yosys.v"
def   = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.def"
gds   = "build/xpic/flow/results/ihp-sg13g2/xpic/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets not in the locked limits
# The scan ports and mode shift have no locked budget. Mode func gives the
# scan ports the front end's budget, and mode shift keeps every interface's
# delay in ns, since they are the neighbours' own delays.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10
