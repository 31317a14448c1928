# Top ECO on the routed database: tile columns, then setup and hold repair, in one route
#
# The tile columns move against the top's registers first (top_eco_columns.tcl): a column whose
# tiles clock late loses hold at its cluster inputs, which run as plain wires onto the tiles' pins,
# and nothing but the clock can mend that. Setup and then hold are repaired next, on the moved
# clock, with the cluster ports' nets held as they are. The parasitics come from an extraction in a
# session of its own, and this session never extracts (top_eco_route.tcl gives the reason); the
# clock nets that the column edit changes are timed without their wires until the route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

source flow/scripts/top_eco_parasitics.tcl
source flow/scripts/top_eco_route.tcl
source flow/scripts/top_eco_columns.tcl
eco_read_parasitics $::env(RESULTS_DIR)/5_route_routed.spef
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]

set ::report [open $::env(REPORTS_DIR)/top_eco.rpt w]
puts $::report "ECO on the routed top (flow/scripts/top_eco.tcl), lbist mode, ps"
proc eco_slack {stage} {
  foreach corner {slow fast} {
    set line [format "  %-8s %-4s setup %8.1f, hold %7.1f, hold tns %9.1f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
    puts $::report $line
    puts "top eco:$line"
  }
  flush $::report
}
eco_slack "before"

# Tile columns: time, choose, then edit with every present cell held in place
eco_columns_choose
eco_begin
eco_columns_edit
eco_slack "columns"

# Margins: the issue's aims after the ECO are +10 ps of setup at SS and +5 ps of hold in every mode;
# the hold margin takes 5 ps more for the difference between this session's timing and sign-off's.
set setup_margin 10
set hold_margin 10
puts $::report "  repair margins: setup $setup_margin, hold $hold_margin"
set_dont_use $::env(DONT_USE_CELLS)
puts $::report "  cluster port nets held: [eco_cluster_port_nets_dont_touch 1]"
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -max_buffer_percent 1 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
eco_cluster_port_nets_dont_touch 0
eco_slack "repaired"

eco_finish eco $::report $::env(RESULTS_DIR)/5_eco.odb
close $::report
