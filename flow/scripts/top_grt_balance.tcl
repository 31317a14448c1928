# Tile clock balance at global route
#
# The tree step fits each column's chain on placement estimates with the clock wires on M5. Routed,
# those wires came out up to 73 ps faster, so the tiles of run top-route-4 clocked 43 to 104 ps
# ahead of the top's mean at SS and 16 to 66 ps at FF, and hold at the cluster outputs failed. This
# step measures the columns on the global route's parasitics at both corners, puts a buffer between
# each column's two pins and delay cells in front of it, holds the top's own tree back at the root
# where a column still arrives late. The flow's repair then runs on the balanced tree in a session
# of its own (top_grt_repair.tcl), since repair_design stopped here with EST-0104 after the
# incremental routes. The flow's own global-route step runs with SKIP_INCREMENTAL_REPAIR for that reason.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_1_grt_flow.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} {
  error "top grt balance: 5_1_grt_flow.odb holds no global route"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the tile's insertion delay at each corner from its views
proc view_insertion {path} {
  set view [open $path]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "top grt balance: no max_clock_tree_path in $path"
  }
  return $insertion
}
set ::insertion [dict create slow [view_insertion $::env(TOP_TILE_SLOW_LIB)] fast [view_insertion $::env(TOP_TILE_FAST_LIB)]]

# Measure each column's tiles against the top's mean register arrival
proc pin_arrival_at {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "top grt balance: no $corner clock arrival at $pin"
}
proc column_offsets {} {
  estimate_parasitics -global_routing
  set offsets [dict create]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    dict set offsets mean $corner $mean
    dict for {column tiles} $::column_tiles {
      set total 0.0
      foreach tile $tiles {
        set offset [expr {[pin_arrival_at $tile/core_clk $corner] + [dict get $::insertion $corner] - $mean}]
        dict set offsets tile $tile $corner $offset
        set total [expr {$total + $offset}]
      }
      dict set offsets column $column $corner [expr {$total / [llength $tiles]}]
    }
  }
  return $offsets
}
proc report_offsets {stage offsets} {
  foreach corner {slow fast} {
    set line {}
    dict for {tile corners} [dict get $offsets tile] {
      lappend line [format "%s %+.1f" $tile [dict get $corners $corner]]
    }
    set text [format "%-13s %-4s mean %.1f ps; tiles against it: %s" $stage $corner \
      [dict get $offsets mean $corner] [join $line ", "]]
    puts "top grt balance: $text"
    puts $::report "  $text"
  }
}

# Group the tiles' clock pins by the net that feeds them, one net a column
set ::column_tiles [dict create]
set column_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lbist_tile"} continue
  set net [[$inst findITerm core_clk] getNet]
  dict lappend column_nets [$net getName] [$inst findITerm core_clk]
}
set column 0
dict for {net_name pins} $column_nets {
  foreach pin $pins {
    dict lappend ::column_tiles $column [[$pin getInst] getName]
  }
  incr column
}

set ::report [open $::env(REPORTS_DIR)/top_grt_balance.rpt w]
puts $::report "Tile clock balance at global route (flow/scripts/top_grt_balance.tcl), ps"
report_offsets "as routed" [column_offsets]

# Put a buffer between each column's two pins
# The chains' last wire gave the tile pins 117 ps of clock slew at FF (run top-route-4, flat timing),
# and the tile's first buffer then ran about 40 ps slower than its view says.
proc new_clock_cell {master name x y input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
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
set ::column_feed [dict create]
set ::column_place [dict create]
global_route -start_incremental
set column 0
dict for {net_name pins} $column_nets {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set pin_net [new_clock_net tile_clock_net_pins_$column]
  foreach pin $pins {
    $pin disconnect
    $pin connect $pin_net
  }
  new_clock_cell BUFx12_ASAP7_75t_R tile_clock_pins_$column $x $y [$block findNet $net_name] $pin_net
  dict set ::column_feed $column $net_name
  dict set ::column_place $column [list $x $y]
  incr column
}
detailed_placement
global_route -end_incremental

# Set a column's number of delay cells in front of its pin buffer
proc set_delay_cells {column count} {
  set block [ord::get_db_block]
  set pin_buffer [$block findInst tile_clock_pins_$column]
  set feed [$block findNet [dict get $::column_feed $column]]
  set stage 1
  while {[set cell [$block findInst tile_clock_delay_${column}_$stage]] ne "NULL"} {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr stage
  }
  set input_pin [$pin_buffer findITerm A]
  $input_pin disconnect
  lassign [dict get $::column_place $column] x y
  set input_net $feed
  for {set stage 1} {$stage <= $count} {incr stage} {
    set output_net [new_clock_net tile_clock_net_delay_${column}_$stage]
    new_clock_cell BUFx4_ASAP7_75t_R tile_clock_delay_${column}_$stage [expr {$x - 1500 * $stage}] $y \
      $input_net $output_net
    set input_net $output_net
  }
  $input_pin connect $input_net
}

# Find the root buffer and each column's chain head on its output net
# Each chain is followed up from its column to the buffer that the core_clk port drives.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc chain_head {feed_name} {
  set net [[ord::get_db_block] findNet $feed_name]
  set head ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "top grt balance: no driver on [$net getName]"
    }
    set input_net [[$driver findITerm A] getNet]
    if {[net_driver $input_net] eq ""} {
      if {[$input_net getName] ne "core_clk" || $head eq ""} {
        error "top grt balance: the chain from $feed_name starts at [$input_net getName]"
      }
      return [list $driver $net $head]
    }
    set head [$driver getName]
    set net $input_net
  }
  error "top grt balance: no way from $feed_name to the root net"
}
set ::chain_heads {}
set root_names {}
dict for {column feed} $::column_feed {
  lassign [chain_head $feed] ::root_buffer ::root_net head
  lappend ::chain_heads $head
  lappend root_names [$::root_net getName]
}
if {[llength [lsort -unique $root_names]] != 1} {
  error "top grt balance: the chains start at [lsort -unique $root_names], not at one root net"
}
puts "top grt balance: root buffer [$::root_buffer getName], root net [$::root_net getName], chain heads $::chain_heads"

# Delay everything on the root net but the tile chains
# A column that arrives late cannot be sped up here, so the top's own tree is held back instead, and
# every column then takes delay cells to meet it.
proc set_root_delay {count} {
  if {$count == 0} {
    return
  }
  set moved {}
  foreach iterm [$::root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] in $::chain_heads} continue
    lappend moved $iterm
  }
  set tree_net [new_clock_net top_clock_net_root_tree]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $tree_net
  }
  lassign [$::root_buffer getLocation] x y
  set input_net $::root_net
  for {set stage 1} {$stage <= $count} {incr stage} {
    if {$stage == $count} {
      set output_net $tree_net
    } else {
      set output_net [new_clock_net top_clock_net_root_delay_$stage]
    }
    new_clock_cell BUFx4_ASAP7_75t_R top_clock_root_delay_$stage [expr {$x - 1500 * $stage}] $y \
      $input_net $output_net
    set input_net $output_net
  }
  set text "[llength $moved] sinks of the root net behind $count delay cells"
  puts "top grt balance: $text"
  puts $::report "  $text"
}

# Choose the shift in delay cells that brings the worse corner nearest the mean
proc best_shift {slow_offset fast_offset low high} {
  set best 0
  set best_error 1e9
  for {set shift $low} {$shift <= $high} {incr shift} {
    set error [expr {max(abs($slow_offset + 33.0 * $shift), abs($fast_offset + 17.0 * $shift))}]
    if {$error < $best_error - 0.01} {
      set best $shift
      set best_error $error
    }
  }
  return $best
}
proc apply_counts {counts root_count} {
  global_route -start_incremental
  set_root_delay $root_count
  dict for {column count} $counts {
    set_delay_cells $column $count
  }
  detailed_placement
  global_route -end_incremental
}

# Delay each column by the cells that its offsets ask for, and the top's tree by the most that a
# late column asks to be sped up
# A BUFx4 with its short wire adds about 33 ps at SS and 17 ps at FF (run top-eco-1). A second round
# corrects each column on its measured residual.
set unbalanced [column_offsets]
report_offsets "pin buffers" $unbalanced
set shifts [dict create]
dict for {column tiles} $::column_tiles {
  dict set shifts $column [best_shift [dict get $unbalanced column $column slow] \
    [dict get $unbalanced column $column fast] -6 10]
}
set root_count [expr {max(0, -min(0, [tcl::mathfunc::min {*}[dict values $shifts]]))}]
set counts [dict map {column shift} $shifts {expr {$shift + $root_count}}]
set text "first round: root delay $root_count cells, column cells [dict values $counts]"
puts "top grt balance: $text"
puts $::report "  $text"
apply_counts $counts $root_count
set first [column_offsets]
report_offsets "first round" $first
set recount [dict create]
dict for {column count} $counts {
  dict set recount $column [expr {$count + [best_shift [dict get $first column $column slow] \
    [dict get $first column $column fast] [expr {-$count}] 5]}]
}
if {$recount ne $counts} {
  set text "second round: column cells [dict values $recount]"
  puts "top grt balance: $text"
  puts $::report "  $text"
  apply_counts $recount 0
  report_offsets "second round" [column_offsets]
}

close $::report

source flow/scripts/name_check.tcl
check_unique_names
write_db $::env(RESULTS_DIR)/5_1_grt_balanced.odb
