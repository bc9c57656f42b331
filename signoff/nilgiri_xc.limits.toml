kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_256x34 = 0.6

[routing]
top_layer = "M7"

# CLOCKS
[[timing.clock]]
name = ["core"]
modes = ["func_a"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core"]
modes = ["func_b"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["pll_a"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pll_b"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["ring"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["rx_*"]
modes = ["func_a"]
input_ns = [0.030, 0.400]

[[timing.port]]
name = ["rx_*"]
modes = ["func_b"]
input_ns = [0.030, 0.720]

[[timing.port]]
name = ["tx_*"]
modes = ["func_a"]
input_ns = [0.030, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["tx_*"]
modes = ["func_b"]
input_ns = [0.030, 1.040]
output_ns = [0.0, 1.040]

[[timing.port]]
name = ["ring_*"]
modes = ["func_a", "func_b"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.3, 50]
output_pct = [0.0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_blocks_per_cycle"
min = 2.0

# Outline from the requirements' 46% starting utilization at 1:1.4, on the
# netlist frozen with the RTL: die 259.092 x 362.610 um (93,949.4 um2).
[[goal]]
figure = "die_area_um2"
max = 93950
