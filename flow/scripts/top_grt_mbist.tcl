# Setup repair of the globally routed top in mbist mode
#
# The flow's repair times lbist mode, where owner_mbist is held low, so memory BIST's write data
# into the SRAMs' input registers is never repaired there. Run top-route-4 missed setup by 21.9 ps
# at SS on nine of those paths (u_mbist/ram_wd into u_map_ram2 and u_map_ram3). This session times
# the mbist constraints on the global route's parasitics and repairs setup with the flow's margin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  error "top grt mbist: 5_1_grt_repaired.odb holds no global route"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
source constraints/lbist_top_mbist.sdc
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/top_grt_mbist.rpt w]
puts $report "Mbist-mode setup repair at global route (flow/scripts/top_grt_mbist.tcl), ps"
proc mbist_slack {stage} {
  foreach corner {slow fast} {
    set line [format "  %-7s %-4s setup %8.1f, setup tns %9.1f, hold %7.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
    puts $::report $line
    puts "top grt mbist:$line"
  }
}
mbist_slack "before"

# Repair setup only, and route the changed nets again
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set instances_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts $report "  cells added [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]"
mbist_slack "after"
close $report

source flow/scripts/name_check.tcl
check_unique_names
write_db $::env(RESULTS_DIR)/5_1_grt_mbist.odb
