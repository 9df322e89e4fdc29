# ============================================================================
# xpic_setup.toml   Modes, memories, ports and crossings of the block
# ============================================================================

patience = 3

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

# Crossings
# In test_mode the reset synchronizers are bypassed, so each reset pin
# reaches its domain's registers directly. The tester holds both resets
# inactive while it shifts, so no crossing is formed there.

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers; the resets are held inactive during shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asserted asynchronously, released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_request", "u_regs.core_ack", "u_ring.ring_active", "u_regs.core_active"]
reason = "four-phase request and acknowledge, and each domain's reset state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_address", "u_ring.held_write", "u_ring.held_wdata"]
reason = "held by the ring node from before its request rises until the acknowledge falls; the core copies them on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "held by the core while its acknowledge is high; the ring node loads it once its synchronized acknowledge has risen"

# Scan
# The chains are stitched after the first placement, so neither the RTL nor
# the synthesized netlist has them. They are compared in functional mode.

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "muxed-D scan flip-flops are swapped in after the floorplan and stitched by placement after the first global placement"
