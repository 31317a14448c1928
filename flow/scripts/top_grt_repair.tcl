# Repair of the globally routed top on the balanced tree
#
# The flow's global-route step only routes (SKIP_INCREMENTAL_REPAIR), so its repair of lbist mode
# runs here, as global_route.tcl runs it, after the tile columns are balanced.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_1_grt_balanced.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  error "top grt repair: 5_1_grt_balanced.odb holds no global route"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/top_grt_repair.rpt w]
puts $report "Lbist-mode repair at global route on the balanced tree (flow/scripts/top_grt_repair.tcl), ps"
proc repair_slack {stage} {
  foreach corner {slow fast} {
    set line [format "  %-7s %-4s setup %8.1f, setup tns %9.1f, hold %7.1f, hold tns %9.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $::report $line
    puts "top grt repair:$line"
  }
}
repair_slack "before"
set instances_before [llength [[ord::get_db_block] getInsts]]

# Repair slew, capacitance and fanout, then timing, each followed by legalization and routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts $report "  cells added [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]"
repair_slack "after"
close $report

source flow/scripts/name_check.tcl
check_unique_names
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
