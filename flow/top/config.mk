# Strip top settings

export DESIGN_NAME = lbist_top
export DESIGN_NICKNAME = lbist_top
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
TOP_CELLS = $(sort $(wildcard flow/cells/*.sv))
export VERILOG_FILES = rtl/pkg/lbist_pkg.sv $(TOP_CELLS) \
  $(filter-out $(addprefix rtl/common/,$(notdir $(TOP_CELLS))),$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv rtl/tile/*.sv))
export SDC_FILE = constraints/lbist_top_lbist.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Macros: the tile's views come from the tile flow, and it stays a black box in synthesis
TOP_TILE_VIEWS ?= build/tile/results/asap7/lbist_tile/base
export TOP_TILE_SLOW_LIB = $(TOP_TILE_VIEWS)/lbist_tile_slow.lib
export TOP_TILE_FAST_LIB = $(TOP_TILE_VIEWS)/lbist_tile_fast.lib
export TOP_RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(TOP_TILE_VIEWS)/lbist_tile.lef
export ADDITIONAL_LIBS = $(TOP_RAM_LIBS)
export SYNTH_BLACKBOXES = lbist_tile
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_synth_canonicalize.tcl

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_RAM_LIBS) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_RAM_LIBS) $(TOP_TILE_FAST_LIB)

# Synthesis: RVT first, so flops and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan: the outline follows the tile, and macros and pins are placed with it
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = flow/scripts/top_pdn.tcl
export POST_PDN_TCL = flow/scripts/top_pdn_check.tcl

# Scan: flops swapped in the floorplan, segments stitched after global placement
export SCAN_FLOP_MAP = DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R \
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
export SCAN_CHAINS = 16
export SCAN_ENABLE_PORT = scan_en
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_R
# Synchronizer stages, kept off the end of each clock tree's group in a segment
export SCAN_AVOID_LAST = *first_stage *second_stage
export SCAN_CLOCK_ROOTS = tck_tree hclk_tree core_clk
export SCAN_DEFINITION_FILE = $(WORK_HOME)/scan/lbist_top_chains.txt

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/scripts/top_mouth.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_global_place.tcl
export PRE_RESIZE_TCL = flow/scripts/top_resize.tcl
# Slew and capacitance are repaired 20% below their limits. The global route's repair left every net
# under 0.32 ns in run top-route-3, and the routed wires then reached 0.381 ns (u_sched/_18827_/A2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Tile power for the placed IR run: the placed tile at the typical corner with inputs toggling at 0.3 (estimate)
export TOP_TILE_MW ?= 34

# Routing layers, signals on M1 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
