# Tile clock tree settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# RVT buffers only, so the tree has one Vt at every corner. The M5 wire estimate is set in the
# hook before the tree is built.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/tile_cts_wires.tcl

# Repair after the tree
# The flow's own repair runs before the port budgets are moved to the built tree, so it is skipped
# and the hook repairs setup and hold against the re-read constraints.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/tile_cts.tcl
export TILE_CTS_SDC = $(PROJECT_ROOT)/constraints/lbist_tile_lbist.sdc
# Hold is repaired to 15 ps: flat timing across the hierarchy reads a block's hold 4 to 6 ps worse
# than the block alone, and the fast corner of run tile-route-1 ended at +2.6 ps with a margin of 5.
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
