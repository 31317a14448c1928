# Tile placement settings

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_enable.tcl

# Scan stitching
export SCAN_CHAINS = 16
export SCAN_CLOCK_PORT = core_clk
export SCAN_ENABLE_PORT = scan_en
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_R
# Synchronizer stages, kept off the chain ends (the tile has none at present; the stitch counts them)
export SCAN_AVOID_LAST = *first_stage *second_stage
export SCAN_DEFINITION_FILE = $(WORK_HOME)/scan/lbist_tile_chains.txt
