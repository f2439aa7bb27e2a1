# Perdita-TXS sampler, flat hard macro
kind = "block"
kit = "asap7"
# Planned 80,000 cells; the size check allows 1.5 times this setting, a ceiling
# of 160,000 synthesized cells
cells = 106667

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

# Sustained rate on the mixed-edge workload, percent of peak
[[goal]]
figure = "bench_mixed_edge_pct_of_peak"
min = 50

# Request to result without bank conflicts, core cycles
[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 19

# Conflict-free traffic at one output pixel per lane per cycle, percent of peak
[[goal]]
figure = "bench_peak_pct_of_peak"
min = 100

# Outline fixed at RTL freeze: 228.528 x 142.830 um, 1.6 : 1 at 62% starting
# utilization
[[goal]]
figure = "die_area_um2"
min = 32640
max = 32641

# Power and area recovery after release 1.1 (58.99 mW and 13,971.5 um2 in
# its sign-off): the workload's power at the typical corner, the SRAMs'
# charge included, at least 2 mW lower, about a tenth of the standard cells'
# share; and the standard-cell area at least 3% smaller
[[goal]]
figure = "power_mw"
max = 57.0

[[goal]]
figure = "cell_area_um2"
max = 13550
