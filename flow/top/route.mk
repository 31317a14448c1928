# Strip top clock tree, routing and final settings

include flow/top/config.mk

# Clock tree
# RVT buffers only, estimated on M5 as in the tile. The SRAMs' clock pins leave the tree builder's
# macro tree and join the register tree after it, and the tiles are balanced by their views'
# insertion delay.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# One tree for the top's registers and clock gates: with insertion delay on, clock gates go on a
# separate tree that the builder balances against the registers only coarsely (run top-cts-trial:
# 6,334 hold misses before repair, against 715 with one tree).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = flow/scripts/top_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/top_cts.tcl
export TOP_CTS_SDC = constraints/lbist_top_lbist.sdc
export HOLD_SLACK_MARGIN = 10
# Setup is repaired with 30 ps in hand after the tree and at global route: run top-route-3 went from
# +1.5 ps after the tree to -34.6 ps on the routed database.
export SETUP_SLACK_MARGIN = 30

# Global route
# The flow's step only routes. Its repair runs in the balance step after the tiles' clock columns
# are delayed on the global route's parasitics, so that it sees the balanced tree.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing starts only when global routing leaves setup and hold within these many ps of zero.
# Setup came out 20 to 45 ps better after detailed routing than at global route on the tile. Hold
# misses up to 15 ps go on to the routed database, where the sign-off run measures and lists them:
# in run top-route-2 the hold misses at global route (-10.8 ps at FF) were on table registers whose
# setup leaves no room for a delay cell, so a further repair round at global route could not
# remove them.
export TOP_GRT_SETUP_LIMIT = -35
export TOP_GRT_HOLD_LIMIT = -15

# Hold repair on the routed database
export TOP_ECO_HOLD_MARGIN ?= 5

# Final views
# The tile's GDS joins the top's, and M8 and M9 get the extraction rules' resistance for the report.
export ADDITIONAL_GDS = $(TOP_TILE_VIEWS)/lbist_tile.gds
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_pre.tcl
