# Top check of the global route

# Load the globally routed top at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing

# Read the lbist constraints again, as the repair steps and sign-off do. The written SDC keeps the
# port budgets' reference register that the tree step chose on its own tree, and on run
# top-route-11 that register clocked about 80 ps after the registers' mean once the global-route
# balance had added its delay cells: the cluster inputs read -75.8 ps of setup at SS against it
# and -5.6 ps against the register at the mean.
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]

# Read the overflow from the router's last congestion table
set log [open $::env(LOG_DIR)/5_1_grt.log]
set overflow ""
foreach line [split [read $log] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  error "top route check: no congestion table in 5_1_grt.log"
}

# Compare slack and overflow with the limits for detailed routing
set report [open $::env(REPORTS_DIR)/top_route_check.rpt w]
puts $report "Top after global route"
puts $report "  overflow $overflow"
puts "top route check: overflow $overflow"
set failures {}
if {$overflow > 0} {
  lappend failures "overflow $overflow"
}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set line [format "  %-4s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps" $corner $setup \
    [total_negative_slack -max -corner $corner] $hold]
  puts "top route check:$line"
  puts $report $line
  if {$setup < $::env(TOP_GRT_SETUP_LIMIT)} {
    lappend failures [format "setup %.1f ps at %s" $setup $corner]
  }
  if {$hold < $::env(TOP_GRT_HOLD_LIMIT)} {
    lappend failures [format "hold %.1f ps at %s" $hold $corner]
  }
}
puts $report "  instances [llength [[ord::get_db_block] getInsts]]"
close $report

# Stop before detailed routing on any miss
if {[llength $failures]} {
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
  error "top route check: [join $failures {, }], detailed routing not started"
}
puts "top route check: passed, detailed routing can start"
