# Nadir-EMT limits, from the specification

kind = "block"
kit = "asap7"

# Planned size, from the first synthesis at the largest stash depth, is
# about 26,000 cells. The size check allows 1.5 times this setting, so the
# synthesized netlist may have at most 52,000 cells, twice the plan.
cells = 34667

[limits]
# 3% per rail at 1.25 times peak-workload power. Static drop is linear in
# current, so the bound at the peak workload itself is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7, M8 and M9 for power only
top_layer = "M7"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Key from the parser, west
[[timing.port]]
name = ["key_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]

# Result to the action stage, east
[[timing.port]]
name = ["result_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.500]

# Command from the table manager, south
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]
load_ff = 10.0

# Status to the table manager, south
[[timing.port]]
name = ["status_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.555]
load_ff = 10.0

# Register ring, north
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput of the sustained run
[[goal]]
figure = "bench_insert_cycles"
max = 112

[[goal]]
figure = "bench_lookups_lost"
max = 0

# Outline, fixed at RTL freeze: die 160.272 x 196.560 um
[[goal]]
figure = "die_area_um2"
max = 31503.1
