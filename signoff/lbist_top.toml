# LBIST strip top: sign-off configuration
include = "signoff/lbist_top.limits.toml"
design = "designs/lbist_top.json"
# The timing audits read 13,446 ports, one query each, in every mode: on the routed top they ran
# over the 60 minutes that the default patience of 3 allows (run top-route-3).
patience = 6

# Tile views: the routed tile's by default. The early check in CI reads the placed tile's abstract
# with -D tile_views=build/tile/results/asap7/lbist_tile/base.
[vars]
tile_views = "build/tile/views"
top_results = "build/top/results/asap7/lbist_top/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "lbist"
sdc = ["constraints/lbist_top_lbist.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lbist_top_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/lbist_top_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbist_top_shift.sdc"]

# Scan flops, chains and lockup latches are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement after global placement; the tiles' scan inputs act only while scan_en is 1, and stitching drives 16 of them (tiles 1 and 5) from the top's lockup latches, so in functional mode they are held at 0; make scan-sim-top shifts every chain through them"

# Lockup latches end every top segment that enters a tile and stand at every clock-domain change
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top scan segment that enters a tile, and each clock-domain change in a chain, has a DLLx1 lockup latch so that the next segment may be clocked later"

# AHB-Lite transfer attributes that the register slave does not use
[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "the slave answers single-word register transfers only, so the burst type and the protection attributes of the AHB-Lite interface have no effect on it, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

# Clock-domain crossings: the AHB-Lite (hclk) and TAP (tck) register crossings and status copies
# into and out of core_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_crossing.ack", "u_ahb.u_crossing.closed", "u_ahb.u_crossing.core_reset_flag", "u_ahb.u_crossing.far_waiting", "u_ahb.u_crossing.req", "u_ahb.u_crossing.reset_ack", "u_ahb.u_status.ack_toggle", "u_ahb.u_status.snapshot_toggle", "u_tap.u_crossing.ack", "u_tap.u_crossing.closed", "u_tap.u_crossing.core_reset_flag", "u_tap.u_crossing.far_waiting", "u_tap.u_crossing.req", "u_tap.u_crossing.reset_ack", "u_tap.u_status.ack_toggle", "u_tap.u_status.snapshot_toggle"]
reason = "request, acknowledge, closing and reset-flag levels of the register crossings and the toggles of the status copies; each enters the other domain through a two-flop synchroniser (lbist_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core_rst_n enters only through the core reset synchroniser, two plain flops without a reset pin, so its assertion and release each take two core_clk edges; core_clk runs while core_rst_n is low"

[[crossing]]
scheme = "reset"
from = ["u_ahb.reset_q", "u_tap.trst_hold"]
reason = "the fabric and TAP resets reach the far ends of their crossings only through the reset synchronisers of those ends"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.trst_hold", "u_tap.tdo_en_q"]
reason = "trst_n sets the TAP's asynchronous flag and clears the tdo_en register at once, and the first tck edge after its release clears the flag (IEEE 1149.1 asynchronous test reset); the flag feeds only the reset synchronisers and forces the controller's state, and the bench's reset_tap run releases trst_n with tck running and stopped, with TMS low on the first edge after the release, and checks tdo_en after a trst_n pulse with tck stopped in Shift-DR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_status.snapshot", "u_tap.u_status.snapshot"]
to = ["u_ahb.u_status.copy", "u_tap.u_status.copy"]
reason = "the status snapshot is held in core_clk while its toggle crosses, and the copy loads only on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_crossing.answer_rdata", "u_ahb.u_crossing.answer_error", "u_tap.u_crossing.answer_rdata", "u_tap.u_crossing.answer_error"]
to = ["u_ahb.u_crossing.response_rdata", "u_ahb.u_crossing.response_error", "u_tap.u_crossing.response_rdata", "u_tap.u_crossing.response_error"]
reason = "the core end holds the answer of a register access until the request closes, and the far end loads it only on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_crossing.held_write", "u_ahb.u_crossing.held_wdata", "u_ahb.u_crossing.held_addr", "u_tap.u_crossing.held_write", "u_tap.u_crossing.held_wdata", "u_tap.u_crossing.held_addr"]
to = ["u_ahb.u_crossing.bus_write", "u_ahb.u_crossing.bus_wdata", "u_ahb.u_crossing.bus_addr", "u_tap.u_crossing.bus_write", "u_tap.u_crossing.bus_wdata", "u_tap.u_crossing.bus_addr"]
reason = "the far end holds the access's direction, address and data while its request crosses, and the core end loads them only on the synchronised request"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/lbist_sram_fault_pkg.sv", "rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/lbist_sram_fault_pkg.sv", "rtl/models/fakeram_256x64.sv"]

# Power in the peak case only: LBIST capture with MBIST on all six SRAMs
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Bump positions, as flow/scripts/top_pdn.tcl writes them to flow/top/lbist_top_bumps.toml
sources.VDD = [
  ["M9", 6.012, 24.675],
  ["M9", 6.012, 30.675],
  ["M9", 6.012, 36.675],
  ["M9", 11.412, 24.675],
  ["M9", 11.412, 30.675],
  ["M9", 11.412, 36.675],
  ["M9", 16.812, 24.675],
  ["M9", 16.812, 30.675],
  ["M9", 16.812, 36.675],
  ["M9", 102.012, 24.675],
  ["M9", 102.012, 30.675],
  ["M9", 102.012, 36.675],
  ["M9", 107.412, 24.675],
  ["M9", 107.412, 30.675],
  ["M9", 107.412, 36.675],
  ["M9", 112.812, 24.675],
  ["M9", 112.812, 30.675],
  ["M9", 112.812, 36.675],
  ["M9", 198.012, 24.675],
  ["M9", 198.012, 30.675],
  ["M9", 198.012, 36.675],
  ["M9", 203.412, 24.675],
  ["M9", 203.412, 30.675],
  ["M9", 203.412, 36.675],
  ["M9", 208.812, 24.675],
  ["M9", 208.812, 30.675],
  ["M9", 208.812, 36.675],
  ["M9", 294.012, 24.675],
  ["M9", 294.012, 30.675],
  ["M9", 294.012, 36.675],
  ["M9", 299.412, 24.675],
  ["M9", 299.412, 30.675],
  ["M9", 299.412, 36.675],
  ["M9", 304.812, 24.675],
  ["M9", 304.812, 30.675],
  ["M9", 304.812, 36.675],
  ["M9", 390.012, 24.675],
  ["M9", 390.012, 30.675],
  ["M9", 390.012, 36.675],
  ["M9", 395.412, 24.675],
  ["M9", 395.412, 30.675],
  ["M9", 395.412, 36.675],
  ["M9", 400.812, 24.675],
  ["M9", 400.812, 30.675],
  ["M9", 400.812, 36.675],
  ["M9", 486.012, 24.675],
  ["M9", 486.012, 30.675],
  ["M9", 486.012, 36.675],
  ["M9", 491.412, 24.675],
  ["M9", 491.412, 30.675],
  ["M9", 491.412, 36.675],
  ["M9", 496.812, 24.675],
  ["M9", 496.812, 30.675],
  ["M9", 496.812, 36.675],
  ["M9", 582.012, 24.675],
  ["M9", 582.012, 30.675],
  ["M9", 582.012, 36.675],
  ["M9", 587.412, 24.675],
  ["M9", 587.412, 30.675],
  ["M9", 587.412, 36.675],
  ["M9", 592.812, 24.675],
  ["M9", 592.812, 30.675],
  ["M9", 592.812, 36.675],
  ["M9", 678.012, 24.675],
  ["M9", 678.012, 30.675],
  ["M9", 678.012, 36.675],
  ["M9", 683.412, 24.675],
  ["M9", 683.412, 30.675],
  ["M9", 683.412, 36.675],
  ["M9", 688.812, 24.675],
  ["M9", 688.812, 30.675],
  ["M9", 688.812, 36.675],
  ["M9", 6.012, 72.675],
  ["M9", 6.012, 78.675],
  ["M9", 6.012, 84.675],
  ["M9", 11.412, 72.675],
  ["M9", 11.412, 78.675],
  ["M9", 11.412, 84.675],
  ["M9", 16.812, 72.675],
  ["M9", 16.812, 78.675],
  ["M9", 16.812, 84.675],
  ["M9", 102.012, 72.675],
  ["M9", 102.012, 78.675],
  ["M9", 102.012, 84.675],
  ["M9", 107.412, 72.675],
  ["M9", 107.412, 78.675],
  ["M9", 107.412, 84.675],
  ["M9", 112.812, 72.675],
  ["M9", 112.812, 78.675],
  ["M9", 112.812, 84.675],
  ["M9", 198.012, 72.675],
  ["M9", 198.012, 78.675],
  ["M9", 198.012, 84.675],
  ["M9", 203.412, 72.675],
  ["M9", 203.412, 78.675],
  ["M9", 203.412, 84.675],
  ["M9", 208.812, 72.675],
  ["M9", 208.812, 78.675],
  ["M9", 208.812, 84.675],
  ["M9", 294.012, 72.675],
  ["M9", 294.012, 78.675],
  ["M9", 294.012, 84.675],
  ["M9", 299.412, 72.675],
  ["M9", 299.412, 78.675],
  ["M9", 299.412, 84.675],
  ["M9", 304.812, 72.675],
  ["M9", 304.812, 78.675],
  ["M9", 304.812, 84.675],
  ["M9", 390.012, 72.675],
  ["M9", 390.012, 78.675],
  ["M9", 390.012, 84.675],
  ["M9", 395.412, 72.675],
  ["M9", 395.412, 78.675],
  ["M9", 395.412, 84.675],
  ["M9", 400.812, 72.675],
  ["M9", 400.812, 78.675],
  ["M9", 400.812, 84.675],
  ["M9", 486.012, 72.675],
  ["M9", 486.012, 78.675],
  ["M9", 486.012, 84.675],
  ["M9", 491.412, 72.675],
  ["M9", 491.412, 78.675],
  ["M9", 491.412, 84.675],
  ["M9", 496.812, 72.675],
  ["M9", 496.812, 78.675],
  ["M9", 496.812, 84.675],
  ["M9", 582.012, 72.675],
  ["M9", 582.012, 78.675],
  ["M9", 582.012, 84.675],
  ["M9", 587.412, 72.675],
  ["M9", 587.412, 78.675],
  ["M9", 587.412, 84.675],
  ["M9", 592.812, 72.675],
  ["M9", 592.812, 78.675],
  ["M9", 592.812, 84.675],
  ["M9", 678.012, 72.675],
  ["M9", 678.012, 78.675],
  ["M9", 678.012, 84.675],
  ["M9", 683.412, 72.675],
  ["M9", 683.412, 78.675],
  ["M9", 683.412, 84.675],
  ["M9", 688.812, 72.675],
  ["M9", 688.812, 78.675],
  ["M9", 688.812, 84.675]
]
sources.VSS = [
  ["M9", 54.012, 24.675],
  ["M9", 54.012, 30.675],
  ["M9", 54.012, 36.675],
  ["M9", 59.412, 24.675],
  ["M9", 59.412, 30.675],
  ["M9", 59.412, 36.675],
  ["M9", 64.812, 24.675],
  ["M9", 64.812, 30.675],
  ["M9", 64.812, 36.675],
  ["M9", 150.012, 24.675],
  ["M9", 150.012, 30.675],
  ["M9", 150.012, 36.675],
  ["M9", 155.412, 24.675],
  ["M9", 155.412, 30.675],
  ["M9", 155.412, 36.675],
  ["M9", 160.812, 24.675],
  ["M9", 160.812, 30.675],
  ["M9", 160.812, 36.675],
  ["M9", 246.012, 24.675],
  ["M9", 246.012, 30.675],
  ["M9", 246.012, 36.675],
  ["M9", 251.412, 24.675],
  ["M9", 251.412, 30.675],
  ["M9", 251.412, 36.675],
  ["M9", 256.812, 24.675],
  ["M9", 256.812, 30.675],
  ["M9", 256.812, 36.675],
  ["M9", 342.012, 24.675],
  ["M9", 342.012, 30.675],
  ["M9", 342.012, 36.675],
  ["M9", 347.412, 24.675],
  ["M9", 347.412, 30.675],
  ["M9", 347.412, 36.675],
  ["M9", 352.812, 24.675],
  ["M9", 352.812, 30.675],
  ["M9", 352.812, 36.675],
  ["M9", 438.012, 24.675],
  ["M9", 438.012, 30.675],
  ["M9", 438.012, 36.675],
  ["M9", 443.412, 24.675],
  ["M9", 443.412, 30.675],
  ["M9", 443.412, 36.675],
  ["M9", 448.812, 24.675],
  ["M9", 448.812, 30.675],
  ["M9", 448.812, 36.675],
  ["M9", 534.012, 24.675],
  ["M9", 534.012, 30.675],
  ["M9", 534.012, 36.675],
  ["M9", 539.412, 24.675],
  ["M9", 539.412, 30.675],
  ["M9", 539.412, 36.675],
  ["M9", 544.812, 24.675],
  ["M9", 544.812, 30.675],
  ["M9", 544.812, 36.675],
  ["M9", 630.012, 24.675],
  ["M9", 630.012, 30.675],
  ["M9", 630.012, 36.675],
  ["M9", 635.412, 24.675],
  ["M9", 635.412, 30.675],
  ["M9", 635.412, 36.675],
  ["M9", 640.812, 24.675],
  ["M9", 640.812, 30.675],
  ["M9", 640.812, 36.675],
  ["M9", 726.012, 24.675],
  ["M9", 726.012, 30.675],
  ["M9", 726.012, 36.675],
  ["M9", 731.412, 24.675],
  ["M9", 731.412, 30.675],
  ["M9", 731.412, 36.675],
  ["M9", 736.812, 24.675],
  ["M9", 736.812, 30.675],
  ["M9", 736.812, 36.675],
  ["M9", 54.012, 72.675],
  ["M9", 54.012, 78.675],
  ["M9", 54.012, 84.675],
  ["M9", 59.412, 72.675],
  ["M9", 59.412, 78.675],
  ["M9", 59.412, 84.675],
  ["M9", 64.812, 72.675],
  ["M9", 64.812, 78.675],
  ["M9", 64.812, 84.675],
  ["M9", 150.012, 72.675],
  ["M9", 150.012, 78.675],
  ["M9", 150.012, 84.675],
  ["M9", 155.412, 72.675],
  ["M9", 155.412, 78.675],
  ["M9", 155.412, 84.675],
  ["M9", 160.812, 72.675],
  ["M9", 160.812, 78.675],
  ["M9", 160.812, 84.675],
  ["M9", 246.012, 72.675],
  ["M9", 246.012, 78.675],
  ["M9", 246.012, 84.675],
  ["M9", 251.412, 72.675],
  ["M9", 251.412, 78.675],
  ["M9", 251.412, 84.675],
  ["M9", 256.812, 72.675],
  ["M9", 256.812, 78.675],
  ["M9", 256.812, 84.675],
  ["M9", 342.012, 72.675],
  ["M9", 342.012, 78.675],
  ["M9", 342.012, 84.675],
  ["M9", 347.412, 72.675],
  ["M9", 347.412, 78.675],
  ["M9", 347.412, 84.675],
  ["M9", 352.812, 72.675],
  ["M9", 352.812, 78.675],
  ["M9", 352.812, 84.675],
  ["M9", 438.012, 72.675],
  ["M9", 438.012, 78.675],
  ["M9", 438.012, 84.675],
  ["M9", 443.412, 72.675],
  ["M9", 443.412, 78.675],
  ["M9", 443.412, 84.675],
  ["M9", 448.812, 72.675],
  ["M9", 448.812, 78.675],
  ["M9", 448.812, 84.675],
  ["M9", 534.012, 72.675],
  ["M9", 534.012, 78.675],
  ["M9", 534.012, 84.675],
  ["M9", 539.412, 72.675],
  ["M9", 539.412, 78.675],
  ["M9", 539.412, 84.675],
  ["M9", 544.812, 72.675],
  ["M9", 544.812, 78.675],
  ["M9", 544.812, 84.675],
  ["M9", 630.012, 72.675],
  ["M9", 630.012, 78.675],
  ["M9", 630.012, 84.675],
  ["M9", 635.412, 72.675],
  ["M9", 635.412, 78.675],
  ["M9", 635.412, 84.675],
  ["M9", 640.812, 72.675],
  ["M9", 640.812, 78.675],
  ["M9", 640.812, 84.675],
  ["M9", 726.012, 72.675],
  ["M9", 726.012, 78.675],
  ["M9", 726.012, 84.675],
  ["M9", 731.412, 72.675],
  ["M9", 731.412, 78.675],
  ["M9", 731.412, 84.675],
  ["M9", 736.812, 72.675],
  ["M9", 736.812, 78.675],
  ["M9", 736.812, 84.675]
]

# The hardened tile, by the views that the tile flow writes from its routed database
[[macro]]
name = "lbist_tile"
lef = "$tile_views/lbist_tile.lef"
gds = "$tile_views/lbist_tile.gds"
lib = { slow = "$tile_views/lbist_tile_slow.lib", typical = "$tile_views/lbist_tile_typ.lib", fast = "$tile_views/lbist_tile_fast.lib" }

# Scan capture: test_mode 1 and scan_en 0, so all three trees run from core_clk as one domain
[[mode]]
name = "capture"
sdc = ["constraints/lbist_top_capture.sdc"]

[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 5.0

# The reset of the AHB-Lite slave arrives like its other inputs
[[timing.port]]
name = ["hresetn"]
modes = ["lbist", "mbist", "tap"]
input_ns = [0.0, 0.6]

# Scan ports sit beside registers in the centre block, so each side gets 40% of the core period
[[timing.port]]
name = ["scan_in*"]
modes = ["lbist", "mbist", "tap"]
input_ns = [0.0, 0.3555]

[[timing.port]]
name = ["scan_out*"]
modes = ["lbist", "mbist", "tap"]
output_ns = [0.0, 0.3555]

# Test modes at 5 ns: the cluster and AHB budgets stay as at speed, TAP and scan take 40% of the period
[[timing.port]]
name = ["cluster*_obs_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cluster*_cp_*", "cluster*_chan_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["tms", "tdi", "tdo*", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

# Drivers and loads: a board-level TAP pin carries more than the on-die nets
[[timing.port]]
name = ["tdo*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
