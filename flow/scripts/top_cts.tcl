# Top repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the built tree
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
estimate_parasitics -placement

# Read the tile's own insertion delay from its slow view
set view [open $::env(TOP_TILE_SLOW_LIB)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion]} {
  error "top cts: no max_clock_tree_path in $::env(TOP_TILE_SLOW_LIB)"
}
set register_arrival [mean_clock_arrival core_clk slow]
set tile_target [expr {$register_arrival - $tile_insertion}]
puts [format "top cts: registers' mean arrival %.1f ps, tile insertion %.1f ps, tile pin target %.1f ps" \
  $register_arrival $tile_insertion $tile_target]

# Give the tiles a tree of their own from the clock root
# The register tree reaches the strip's ends too late for the end tiles, whose registers would
# then run up to 180 ps behind the top's (run top-cts-trial). Each column of two tiles gets a chain
# of repeaters along the spine from the root, every chain with the same number of stages, and the
# chains are then delayed together at the root until the tiles' registers meet the top's mean.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set root_buffer [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
lassign [[$root_buffer findITerm Y] getAvgXY] found root_x root_y

proc new_clock_buffer {master name x y input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set tile_net [new_clock_net tile_clock]
set tile_root [new_clock_buffer $buffer_master tile_clock_root $root_x $root_y $root_net $tile_net]

# Group the tiles' clock pins by column, since the two rows share x
set columns [dict create]
foreach macro $::top_macro_clocks {
  lassign $macro name pin_name master
  if {$master ne "lbist_tile"} continue
  set clock_pin [[$block findInst $name] findITerm $pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  dict lappend columns $pin_x $clock_pin
}

# Lay one chain per column, each with as many repeaters as the longest needs at 100 um a stage
# Equal stage counts kept the columns within 65 ps of each other (run top-cts-trial), where a
# stage count of its own for each column and delay cells on the near ones left every tile later.
set stage_length [expr {100.0 * $dbu}]
set stages 1
dict for {column_x pins} $columns {
  set stages [expr {max($stages, int(ceil(abs($column_x - $root_x) / $stage_length)))}]
}
set column_index 0
dict for {column_x pins} $columns {
  set input_net $tile_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($column_x - $root_x) * $stage / double($stages)}]
    set output_net [new_clock_net tile_clock_${column_index}_$stage]
    new_clock_buffer $buffer_master tile_clock_${column_index}_$stage $x $root_y $input_net $output_net
    set input_net $output_net
  }
  foreach pin $pins {
    $pin connect $input_net
  }
  incr column_index
}
puts "top cts: [dict size $columns] tile columns, $stages repeaters each"
detailed_placement
estimate_parasitics -placement

# Delay the tiles' tree at its root, one buffer at a time, until it reaches the target
proc tile_pin_arrival {} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == lbist_tile" *] -filter "name == core_clk"]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set delay_count 0
set tile_arrival [tile_pin_arrival]
while {$tile_arrival < $tile_target - 10.0 && $delay_count < 12} {
  incr delay_count
  set delay [odb::dbInst_create $block $delay_master tile_clock_delay_$delay_count]
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block tile_clock_delay_$delay_count]
  $delay_net setSigType CLOCK
  set root_output [$tile_root findITerm Y]
  set tree_net [$root_output getNet]
  $root_output disconnect
  $root_output connect $delay_net
  [$delay findITerm A] connect $delay_net
  [$delay findITerm Y] connect $tree_net
  estimate_parasitics -placement
  set tile_arrival [tile_pin_arrival]
}
detailed_placement
estimate_parasitics -placement
puts [format "top cts: tiles' mean pin arrival %.1f ps after %d delay buffers" [tile_pin_arrival] $delay_count]

# Hang each SRAM on the nearest ungated leaf of the register tree
# Gated nets are left out, since an SRAM clock must not stop with a clock gate.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_*core_clk* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list $net $x $y [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
  }
}
foreach macro $::top_macro_clocks {
  lassign $macro name pin_name master
  if {$master eq "lbist_tile"} continue
  set clock_pin [[$block findInst $name] findITerm $pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e18
  foreach leaf $leaves {
    lassign $leaf net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > 30.0} continue
    set cost [expr {abs($arrival - $register_arrival) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "top cts: no tree buffer within 30 um of $name/$pin_name"
  }
  lassign $best net x y arrival
  $clock_pin connect $net
  puts [format "top cts: %s on %s, buffer arrival %.1f ps, %.1f um away" $name [$net getName] $arrival \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
estimate_parasitics -placement

# Free the scan enable, so that repair also sees the hold of the shift paths
unset_case_analysis [get_ports scan_en]

# Give scan enable paths five core periods in the flow only. The enable switches only in shift mode,
# where the period is 5 ns.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# Report the tree and slack before repair
proc top_clock_report {stage} {
  foreach corner {slow fast} {
    puts [format "top cts: %s at %s, setup %.1f ps, tns %.1f ps, hold %.1f ps, mean insertion %.1f ps" \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
  }
}
top_clock_report "before repair"

# Repair setup, then hold with the RVT delay cells
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold -max_buffer_percent 30

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_clock_report "after repair"

# Write slack and the macros' clock arrivals
set report [open $::env(REPORTS_DIR)/top_cts.rpt w]
puts $report "Top after the clock tree and repair"
foreach corner {slow fast} {
  puts $report [format "  %-4s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, mean register insertion %6.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [mean_clock_arrival core_clk $corner]]
}
puts $report [format "  tile insertion at slow %.1f ps" $tile_insertion]
foreach macro $::top_macro_clocks {
  lassign $macro name pin_name master
  set pin [get_pins $name/$pin_name]
  puts $report [format "  %-18s %-16s clock pin arrival, late %6.1f ps, early %6.1f ps" $name $master \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts $report "  instances [llength [$block getInsts]]"
close $report
report_clock_skew -setup
report_clock_skew -hold
