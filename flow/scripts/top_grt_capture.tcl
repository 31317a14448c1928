# Hold repair of the globally routed top in capture mode
#
# The balance step repairs in lbist mode only. In capture and shift modes the test clock muxes put core_clk on
# the hclk and tck trees, whose insertion differs from the core tree's, so the paths between the
# three trees are timed as one domain. Run top-route-2 missed hold there by 225.4 ps at SS (into the
# reset synchroniser behind u_tap/u_crossing/core_reset_flag), with 1,637 endpoints failing in
# capture mode with scan_en free. This session reads the flow's global route, times the capture
# constraints on its parasitics with scan_en free, so that shift paths are included, repairs hold at
# the slow and fast corners, and routes the changed nets again. The global-route check and sign-off
# then time every mode.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_1_grt_mbist.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  error "top grt capture: 5_1_grt_mbist.odb holds no global route"
}
estimate_parasitics -global_routing

set ::clock_tree_built 1
source constraints/lbist_top_capture.sdc
unset_case_analysis [get_ports scan_en]
# Ports are left to the flow's lbist-mode repair. Repaired here too, they took delay cells that lbist
# setup cannot afford: the first try of run top-route-3 put nine on ahb_htrans[1] into
# u_ahb/phase_legal, which then missed setup by 569.3 ps at global route. Sign-off times the ports'
# hold in both test modes.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

set report [open $::env(REPORTS_DIR)/top_grt_capture.rpt w]
puts $report "Capture-mode hold repair at global route (flow/scripts/top_grt_capture.tcl), scan_en free, ps"
proc capture_slack {stage} {
  foreach corner {slow fast} {
    set line [format "  %-13s %-4s setup %8.1f, hold %7.1f, hold tns %9.1f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
    puts $::report $line
    puts "top grt capture:$line"
  }
}
capture_slack "before"

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set instances_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set added [expr {[llength [[ord::get_db_block] getInsts]] - $instances_before}]
puts $report "  cells added $added"
capture_slack "after"
close $report

source flow/scripts/name_check.tcl
check_unique_names
write_db $::env(RESULTS_DIR)/5_1_grt.odb
