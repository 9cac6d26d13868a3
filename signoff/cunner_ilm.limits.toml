# Cunner-ILM limits, from the specification

kind = "block"
kit = "asap7"

# planned size: about 48,000 cells
cells = 48000

[timing]
# crossings between clk_reg and clk_core, and reset inputs
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# lookups and results, north edge
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# update stream, west edge
[[timing.port]]
name = "update_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan and test, south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% at 1.25 times the heaviest power is 2.4% at that power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one command per 16 cycles at full lookup load
[[goal]]
figure = "bench_cycles_per_command"
max = 16.0

# fixed lookup latency of at most 9 cycles
[[goal]]
figure = "bench_lookup_latency"
max = 9.0

# near-square outline at 54% utilization: a 259.2 um core, set by the macro row, inside a 263.52 um die
[[goal]]
figure = "die_area_um2"
max = 69450.0
