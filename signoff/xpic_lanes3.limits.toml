# Sargodha-XPIC speed grade xpic_lanes3 sign-off limits, from the requirements
# Same clocks, modes, ports, IR drop and layers as xpic; LANES = 3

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

# Throughput at LANES = 3, the receiver's plan value
# (8 cycles a symbol a polarization, 17.5 Mbaud at 140 MHz)

[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

# Power on the derivative's own workload at 17.5 Mbaud: at most the base's
# measured energy per symbol (release 1.3: 27.97 mW at 11.67 Mbaud)

[[goal]]
figure = "power_mw"
max = 41.9

# Outline fixed at the derivative's first synthesis: die 3,346.56 x
# 854.28 um around a 4:1 core of 3,326.40 x 831.60 um at 52% starting
# utilization

[[goal]]
figure = "die_area_um2"
min = 2858892.0
max = 2858907.0
