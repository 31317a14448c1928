# Top report of the routed database

# Load the final top with its extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the lbist constraints on the built tree
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)

set report [open $::env(REPORTS_DIR)/top_final.rpt w]
puts $report "Routed top, lbist constraints, extracted parasitics"

# Report slack and insertion at each corner
foreach corner {slow fast} {
  set line [format "  %-4s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, mean insertion %6.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
  puts "top final:$line"
  puts $report $line
}

# Count the top's own cells, without macros, fill, decap and taps
set block [ord::get_db_block]
set counts [dict create cells 0 fill 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob [$master getName] {
    FILLER* - DECAP* { dict incr counts fill }
    TAPCELL* { dict incr counts taps }
    default {
      if {[$master isBlock]} continue
      dict incr counts cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set line [format "  instances %d, taps %d, fill and decap %d, cell area %.1f um2" \
  [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] $cell_area]
puts "top final:$line"
puts $report $line

# Count the router's remaining markers
set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
puts "top final: detailed route markers $markers"
puts $report "  detailed route markers $markers"
close $report

# Print skew and the worst paths
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_checks -corner $corner -path_delay max
  report_checks -corner $corner -path_delay min
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
