# Perdita-TXS sampler, 12-lane derivative, flat hard macro
kind = "block"
kit = "asap7"
# 104,336 synthesized cells at 12 lanes with the frozen RTL; the size check
# allows 1.5 times this setting, a ceiling of 208,000 synthesized cells, twice
# the estimate
cells = 138667

[limits]
ir_drop_pct = 3

# Each SRAM at the full read rate, on top of what its typical Liberty charges
# for the workload
[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Scan shift clock on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Request interface, west
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Fill interface, north
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# Result interface, west
[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Configuration ring, south
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_pct = [0, 50]

# Sustained rate on the mixed-edge workload at 12 lanes, percent of peak
[[goal]]
figure = "bench_mixed_edge_pct_of_peak"
min = 50

# Request to result without bank conflicts, core cycles
[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 19

# Conflict-free traffic in which every request continues the one before, at
# one output pixel per lane per cycle, percent of peak
[[goal]]
figure = "bench_peak_pct_of_peak"
min = 100
