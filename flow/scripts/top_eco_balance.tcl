# Top ECO: tile clock balance on the routed database

# Load the routed top with its extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the tile's insertion delay at each corner from its views
proc view_insertion {path} {
  set view [open $path]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "top eco: no max_clock_tree_path in $path"
  }
  return $insertion
}
set insertion [dict create slow [view_insertion $::env(TOP_TILE_SLOW_LIB)] fast [view_insertion $::env(TOP_TILE_FAST_LIB)]]

# Measure each tile's registers against the top's mean at both corners
proc pin_arrival_at {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "top eco: no $corner clock arrival at $pin"
}
proc tile_offsets {insertion} {
  set offsets [dict create]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    foreach inst [get_cells -filter "ref_name == lbist_tile" *] {
      set name [get_full_name $inst]
      dict set offsets $name $corner [expr {[pin_arrival_at $name/core_clk $corner] + [dict get $insertion $corner] - $mean}]
    }
  }
  return $offsets
}
proc report_offsets {stage offsets} {
  foreach corner {slow fast} {
    set line {}
    dict for {name corners} $offsets {
      lappend line [format "%s %+.1f" $name [dict get $corners $corner]]
    }
    puts "top eco: $stage at $corner, tile registers against the top's mean: [join $line {, }]"
  }
}
set offsets [tile_offsets $insertion]
report_offsets "before" $offsets

# Put a buffer between each column's two pins, behind the delay cells that centre the column
# The chains' last wire gave the tile pins 117 ps of clock slew at FF (run top-route-4, flat
# timing), and their delay cells were fitted on placement estimates, so the routed tiles came
# 43 to 104 ps ahead of the top's mean at SS and 16 to 66 ps at FF. A BUFx4 delay cell with its
# short wire adds about 33 ps at SS and 17 ps at FF, and the count per column is the one that
# brings the worse corner nearest the mean.
remove_fillers
set pin_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lbist_tile"} continue
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  dict lappend columns [[$pin getNet] getName] $pin
}
set touched {}
set column 0
dict for {net_name pins} $columns {
  set first [[lindex $pins 0] getInst]
  set slow_offset [dict get $offsets [$first getName] slow]
  set fast_offset [dict get $offsets [$first getName] fast]
  set best_count 0
  set best_error 1e9
  for {set count 0} {$count <= 8} {incr count} {
    set error [expr {max(abs($slow_offset + 20.0 + 33.0 * $count), abs($fast_offset + 10.0 + 17.0 * $count))}]
    if {$error < $best_error} {
      set best_error $error
      set best_count $count
    }
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set input_net [$block findNet $net_name]
  lappend touched $input_net
  for {set stage 1} {$stage <= $best_count} {incr stage} {
    set output_net [odb::dbNet_create $block tile_clock_net_eco_${column}_$stage]
    $output_net setSigType CLOCK
    set cell [odb::dbInst_create $block $delay_master tile_clock_eco_${column}_$stage]
    $cell setLocation [expr {$x - 2000 * $stage}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $output_net
    lappend touched $output_net
    set input_net $output_net
  }
  set pin_net [odb::dbNet_create $block tile_clock_net_eco_${column}_pins]
  $pin_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $pin_master tile_clock_eco_${column}_pins]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $pin_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $pin_net
  }
  lappend touched $pin_net
  puts [format "top eco: column %d (%s): %+.1f ps at SS, %+.1f ps at FF; %d delay cells and a pin buffer" \
    $column $net_name $slow_offset $fast_offset $best_count]
  incr column
}

# Legalize only the new cells
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match tile_clock_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the touched nets
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_eco.odb
puts "top eco: written $::env(RESULTS_DIR)/5_eco.odb"
