# Tracker limits, from the specification's targets

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 82,000 placed cells
cells = 164000

# Static drop: the block's share of the 3 % per rail, the top taking the rest
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM is taken at 3 mW for the static drop
[power]
macro_mw.fakeram_256x64 = 3.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets outside the block, functional mode
[[timing.port]]
name = "candidate_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "track_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "vector_*"
modes = ["func"]
input_ns = [0.0, 0.265]
output_ns = [0.0, 0.265]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput of the sustained workload, one block every 3 cycles
[[goal]]
figure = "bench_cycles_per_block"
max = 3.0

# Compact outline: 1.6:1 at 70 % utilization with the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 41200

# Power on the workload run at TT, the same as the power stepping
[[goal]]
figure = "power_mw"
max = 140
