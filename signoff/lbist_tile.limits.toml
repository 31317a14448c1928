# LBIST cluster tile: limits from the requirements
kind = "block"
kit = "asap7"

# Twice the planned 24,000 instances
cells = 48000

# Core clock at speed
[[timing.clock]]
name = ["core_clk"]
modes = ["lbist"]
period_ns = 0.8888

# Core tree in scan shift, 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0

# Hold and setup uncertainty, every clock and mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Cluster observation inputs
[[timing.port]]
name = ["obs_*"]
modes = ["lbist"]
input_ns = [0.0, 0.4]

# Cluster control-point and scan-channel outputs
[[timing.port]]
name = ["cp_*", "chan_*"]
modes = ["lbist"]
output_ns = [0.0, 0.35]

# Signals on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Tile share of 3% at 1.25 times peak power (2.4% at the workload's power)
[limits]
ir_drop_pct = 0.4

# Throughput: one idle compaction cycle at most at each phase switch, none elsewhere
[[goal]]
figure = "bench_switch_idle_cycles"
max = 1

[[goal]]
figure = "bench_other_idle_cycles"
max = 0

# Outline at RTL freeze: 3:1 at 52% utilization of the frozen scan netlist (143.64 x 48.06 um, 6,903 um2), within 1%
[[goal]]
figure = "die_area_um2"
min = 6835
max = 6973
