# LBIST cluster tile: sign-off configuration
include = "signoff/lbist_tile.limits.toml"
design = "designs/lbist_tile.json"

[files]
synth = "build/tile/results/asap7/lbist_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/lbist_tile/base/6_final.odb"
gds = "build/tile/results/asap7/lbist_tile/base/6_final.gds"

[[mode]]
name = "lbist"
sdc = ["constraints/lbist_tile_lbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_tile_shift.sdc"]

# Scan flops, chains and lockup latches are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement after global placement"

# Spine-edge budgets: registers sit beside the pins at both ends, so each side gets 40% of the period
[[timing.port]]
name = ["core_rst_n", "map_*", "cmd_*", "scan_en", "test_mode", "scan_in*"]
modes = ["lbist"]
input_ns = [0.0, 0.3555]

[[timing.port]]
name = ["sig_*"]
modes = ["lbist"]
output_ns = [0.0, 0.3555]

# Each chain ends in a lockup latch that opens at mid-period
[[timing.port]]
name = ["scan_out*"]
modes = ["lbist"]
output_ns = [0.0, 0.1778]

# Shift mode at 5 ns
[[timing.port]]
name = ["obs_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["cp_*", "chan_*"]
modes = ["shift"]
output_ns = [0.0, 1.97]

[[timing.port]]
name = ["core_rst_n", "map_*", "cmd_*", "scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["sig_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Drivers and loads: the cluster's pins load the cluster edge more than the top's stage B the spine edge
[[timing.port]]
name = ["obs_*", "cp_*", "chan_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Lockup latches end every chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lockup latch so that the next segment may be clocked later"

# test_mode is a scan port of the RTL that only the top's test clock muxes use
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile sees only core_clk, so it has no test clock mux; the port keeps the tile's scan interface equal to the top's"
