# Tile repair after the clock tree

# Re-read the constraints on the built tree
# The port budgets are taken from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TILE_CTS_SDC)

# Cluster inputs: hold is repaired 35 ps beyond the port budget in the flow only. At the top the
# end columns' tiles clock later than the cluster ports' reference register, and their cluster
# inputs, whose nets run as plain wires onto the tile's pins, missed hold at FF in flat timing.
set_input_delay {*}$outside -min -35 [get_ports {obs_in[*]}]

# Free the scan enable, so that repair also sees the hold of the shift paths
unset_case_analysis [get_ports scan_en]

# Give scan enable paths five core periods in the flow only. The enable switches only in shift mode,
# where the period is 5 ns, so repair must not rebuild its tree for 888.8 ps.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
estimate_parasitics -placement

# Report slack before repair
foreach corner {slow fast} {
  puts [format "tile cts: before repair at %s, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup
repair_timing_helper -setup

# Repair hold with the RVT delay cells
# The platform bars every *xp* cell, the hold buffers among them. About 1,100 port inputs and
# 1,300 scan links need hold, and with plain buffers alone repair stops at its buffer limit.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold -max_buffer_percent 30

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Write the tree and slack figures
set report [open $::env(REPORTS_DIR)/tile_cts.rpt w]
puts $report "Tile after the clock tree and repair"
foreach corner {slow fast} {
  set line [format "  %-4s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, mean insertion %6.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
  puts "tile cts:$line"
  puts $report $line
}
set cells [llength [[ord::get_db_block] getInsts]]
puts "tile cts: $cells instances"
puts $report "  instances $cells"
close $report
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
report_clock_latency
