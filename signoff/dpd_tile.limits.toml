# Beam predistortion tile: the specification's limits

kind = "block"
kit = "asap7"

# planned 84,000 placed cells; ceiling at twice that
cells = 168000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# IR assumption for the memories
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_256x32 = 0.5
fakeram7_64x28 = 0.5

# Clocks. Each source clock keeps its own frequency in every mode.
[[timing.clock]]
name = ["clk_w"]
modes = ["wideband", "narrowband", "shift"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk_n"]
modes = ["wideband", "narrowband", "shift"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = ["pclk"]
modes = ["wideband", "narrowband", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["wideband", "narrowband", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Transmit samples, west in and east out: 40% of the period
[[timing.port]]
name = ["tx_*", "pd_*"]
modes = ["wideband"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

[[timing.port]]
name = ["tx_*", "pd_*"]
modes = ["narrowband"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

# Observation captures, south: 50% of the period
[[timing.port]]
name = ["obs_*"]
modes = ["wideband"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = ["obs_*"]
modes = ["narrowband"]
input_ns = [0.0, 0.509]

# APB, north
[[timing.port]]
name = ["apb_*"]
modes = ["wideband", "narrowband"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["wideband", "narrowband", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Actuator latency, from the bench's FIGURE latency_cycles in every run that prints it
[[goal]]
figure = "bench_max_latency_cycles"
max = 11

# Training set, from FIGURE training_cycles and FIGURE mac_lanes
[[goal]]
figure = "bench_mac_lanes"
min = 2
max = 6

[[goal]]
figure = "training_cycle_margin"
value = "168 * 1024 / bench_mac_lanes + 100 - bench_max_training_cycles"
min = 0

# Outline at RTL freeze: the 62% starting utilization gives a die of
# 356.400 x 223.020 um at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 79485
