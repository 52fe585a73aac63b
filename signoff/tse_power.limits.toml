# Transmitter skew and imbalance estimator, level tse_power: the specification's limits
# for release 1.3, the 1.2 function laid out again at 941 ps in the 1.0 outline

kind = "block"
kit = "asap7"
cells = 102000                 # twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 2.0              # per rail

[power]
corner = "SS"                  # the targets' corner, 0.63 V and 100 C
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 0.941           # longest bound on a clk/hclk crossing

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN SHIFT PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_block_cycles"  # FIGURE block_cycles from the workload run
max = 512

# OUTLINE
# Fixed at RTL freeze from 54% starting utilization, 3:2: die 191.70 x 128.52 um.
[[goal]]
figure = "die_area_um2"
max = 24638
