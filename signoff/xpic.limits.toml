# Sargodha-XPIC sign-off limits, from the requirements

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Port budgets

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Throughput at LANES = 2, the lane count that trial synthesis set
# (12 cycles a symbol a polarization, 11.67 Mbaud at 140 MHz)

[[goal]]
figure = "bench_cycles_per_symbol"
max = 12.0

# Outline fixed at RTL freeze: die 3,195.36 x 816.48 um around a 4:1 core
# of 3,175.20 x 793.80 um at 52% starting utilization

[[goal]]
figure = "die_area_um2"
min = 2608940.0
max = 2608955.0

# Power on the locked workload, from release 1.1: at most 31 mW, 15% under
# the 36.5 mW of release 1.0 (base, same workload)

[[goal]]
figure = "power_mw"
max = 31.0
