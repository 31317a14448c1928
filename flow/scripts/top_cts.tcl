# Top repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release the test clock muxes, held in place through the tree step, and stop on any copy of them
foreach name $::top_clock_mux_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[regexp {^clone_\d+_u_(hclk|tck)_mux/} [$inst getName]]} {
    error "top cts: the tree builder copied a test clock mux cell: [$inst getName]"
  }
}

# Time the built tree
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
estimate_parasitics -placement

# Pull each leaf buffer onto its registers
# The tree builder puts a leaf at its branch point, and legalization pushes one that lands on an
# SRAM out to the SRAM's edge. In run top-route-3 leaves stood up to 46 um from their registers, and
# 27 clock pins behind them missed the clock slew limit at the typical corner (112.9 ps against
# 60 ps, at u_map_ram1/rd_data[104]). A leaf whose registers' centre lies more than 10 um away
# moves there with the tree builder's dummy loads, and detailed placement legalizes them.
proc pull_clock_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set distances {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set driver ""
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set leaf 0
      } else {
        lappend sinks $iterm
      }
    }
    if {!$leaf || $driver eq "" || ![llength $sinks]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
    if {$distance <= 10.0} continue
    foreach inst [concat [list $driver] $dummies] {
      set box [$inst getBBox]
      $inst setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
      $inst setPlacementStatus PLACED
    }
    lappend distances $distance
    incr moved
  }
  detailed_placement
  if {$moved} {
    set distances [lsort -real $distances]
    puts [format "top cts: %d leaf buffers pulled onto their registers, from %.1f to %.1f um away" \
      $moved [lindex $distances 0] [lindex $distances end]]
  } else {
    puts "top cts: every leaf buffer lies within 10 um of its registers"
  }
}
pull_clock_leaves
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

# Move each register that the tree builder left on an inner net of the tree onto a leaf
# In run top-route-7 u_mbist/log[24] hung on a net that drives 18 clock buffers across 46 um and saw
# 111.3 ps of clock slew at TT (60 ps allowed). Each register or latch on a core tree net that also
# drives clock buffers moves to the leaf net, within 30 um, whose arrival lies nearest the
# registers' mean.
proc core_leaf_nets {} {
  set leaves {}
  set inner {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*core_clk* [$net getName]]} continue
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match clkload* [$inst getName]]} {
        continue
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {$buffers == 0} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]]
    } else {
      foreach iterm $sinks {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend inner $iterm
        }
      }
    }
  }
  return [list $leaves $inner]
}
lassign [core_leaf_nets] core_leaves inner_sinks
foreach iterm $inner_sinks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e18
  foreach leaf $core_leaves {
    lassign $leaf net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > 30.0} continue
    set cost [expr {abs($arrival - $register_arrival) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  set from [[$iterm getNet] getName]
  if {$best eq ""} {
    error "top cts: no leaf within 30 um of [[$iterm getInst] getName], which hangs on the inner net $from"
  }
  lassign $best net x y arrival
  $iterm disconnect
  $iterm connect $net
  puts [format "top cts: %s moved from the inner net %s to the leaf %s (arrival %.1f ps)" \
    [[$iterm getInst] getName] $from [$net getName] $arrival]
}
puts "top cts: [llength $inner_sinks] registers moved off inner tree nets"
estimate_parasitics -placement

# Move each clock gate up the register tree by its own subtree's delay
# The tree builder, run without insertion delay, takes a clock gate for a register, so the registers
# behind a gate came after the top's mean by its subtree: 65 to 80 ps behind the scheduler's table
# gates, 110 to 225 ps behind the SRAMs' read gates, which left setup at -60.5 ps from the read
# registers into the scheduler after global route (run top-route-2, first tree). Each gate whose
# registers run more than 20 ps late moves to the tree net, within 60 um, whose driver's arrival
# lies nearest its own less that lateness; a net takes at most three gates.
proc gated_clock_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend todo $next
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}
proc core_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_*core_clk* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend nets [list $net $x $y [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
    }
  }
  return $nets
}
set tree_nets [core_tree_nets]
set gate_moves 0
set gate_load [dict create]
set late_before {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $gated_net eq "NULL"} continue
  if {![string match clknet_*core_clk* [$clock_net getName]]} continue
  set total 0.0
  set count 0
  foreach sink [gated_clock_sinks $gated_net] {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} continue
  set late [expr {$total / $count - $register_arrival}]
  lappend late_before $late
  if {$late < 20.0} continue
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set wanted [expr {$gate_arrival - $late}]
  lassign [$clock_iterm getAvgXY] found gate_x gate_y
  set best ""
  set best_cost 1e18
  foreach candidate $tree_nets {
    lassign $candidate net x y arrival
    if {$net eq $clock_net} continue
    if {[dict exists $gate_load [$net getName]] && [dict get $gate_load [$net getName]] >= 3} continue
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > 60.0} continue
    set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} continue
  lassign $best net x y arrival
  if {abs($arrival - $wanted) > $late - 15.0} continue
  $clock_iterm disconnect
  $clock_iterm connect $net
  dict incr gate_load [$net getName]
  incr gate_moves
}
estimate_parasitics -placement
set late_after {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set total 0.0
  set count 0
  foreach sink [gated_clock_sinks $gated_net] {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count > 0} {
    lappend late_after [expr {$total / $count - $register_arrival}]
  }
}
proc spread_text {values} {
  set values [lsort -real $values]
  return [format "%.1f to %.1f ps" [lindex $values 0] [lindex $values end]]
}
puts "top cts: $gate_moves clock gates moved up the tree; gated registers behind the mean by\
  [spread_text $late_before] before, [spread_text $late_after] after"
set register_arrival [mean_clock_arrival core_clk slow]
set tile_target [expr {$register_arrival - $tile_insertion}]
puts [format "top cts: registers' mean arrival %.1f ps, tile pin target %.1f ps" $register_arrival $tile_target]

# Give the tiles a tree of their own from the clock root
# The register tree reaches the strip's ends too late for the end tiles, whose registers would
# then run up to 180 ps behind the top's (run top-cts-trial). Each column of two tiles gets a chain
# of repeaters along the spine, its first at the root buffer, and each chain is then delayed at its
# head until its tiles' registers meet the top's mean.
# The root sits west of the strip's centre, so the columns' runs differ from 97 to 345 um. With
# one more buffer at the root and four stages in every chain, the east end column came 60 ps after
# the target and the inner west column 39 ps before it (run top-route-2, first tree); every chain
# now takes a stage per 115 um of its own run, about the length at which a BUFx12 stage is fastest
# on M5, and the early ones are delayed.
# Such chains are mostly wire, which is as slow at FF as at SS: in the flat timing of run
# top-route-3 the tile pins had a clock slew of 198.5 ps at FF and the tiles' registers ran 157 ps
# after u_bcast's there. Shorter stages were tried in run top-route-4 and scale the other way: at
# 50 um the end columns came 58 ps after the target at SS, and at 72 um the tiles' pins reached
# 180.7 ps at FF against registers at 328.6 ps, so hold at the cluster outputs, which run as plain
# wires, missed by 53.0 ps at FF after global route. A stage length that matches the register
# tree at both corners needs more than one length per column, and is not done yet.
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

# Group the tiles' clock pins by column, since the two rows share x
set columns [dict create]
foreach macro $::top_macro_clocks {
  lassign $macro name pin_name master
  if {$master ne "lbist_tile"} continue
  set clock_pin [[$block findInst $name] findITerm $pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  dict lappend columns $pin_x $clock_pin
}

# Lay one chain per column
set stage_length [expr {115.0 * $dbu}]
set column_index 0
dict for {column_x pins} $columns {
  set stages [expr {max(1, int(round(abs($column_x - $root_x) / $stage_length)))}]
  set input_net $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($column_x - $root_x) * ($stage - 1) / double($stages)}]
    set output_net [new_clock_net tile_clock_net_${column_index}_$stage]
    new_clock_buffer $buffer_master tile_clock_${column_index}_$stage $x $root_y $input_net $output_net
    set input_net $output_net
  }
  foreach pin $pins {
    $pin connect $input_net
  }
  puts [format "top cts: tile column %d at x %.1f um, %d repeaters over %.1f um" $column_index \
    [expr {$column_x / double($dbu)}] $stages [expr {abs($column_x - $root_x) / double($dbu)}]]
  incr column_index
}
detailed_placement
estimate_parasitics -placement

# Delay each column that reaches its tiles early, at the head of its chain
proc column_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set inst [[$pin getInst] getName]
    set total [expr {$total + [get_property [get_pins $inst/core_clk] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set column_index 0
dict for {column_x pins} $columns {
  set arrival [column_arrival $pins]
  set head [$block findInst tile_clock_${column_index}_1]
  set head_x [lindex [$head getLocation] 0]
  set added 0
  set tile_target [expr {[mean_clock_arrival core_clk slow] - $tile_insertion}]
  # A delay buffer stays only if it brings the column nearer the target. Stopping 10 ps short of
  # it instead left the columns 370.6 to 397.2 ps against 376.1 ps (run top-route-3), since one
  # BUFx4 stage with its wire is worth 10 to 25 ps.
  while {$arrival < $tile_target && $added < 12} {
    incr added
    set name tile_clock_${column_index}_delay_$added
    set delay_net [new_clock_net tile_clock_net_${column_index}_delay_$added]
    set input_pin [$head findITerm A]
    $input_pin disconnect
    $input_pin connect $delay_net
    set previous_head $head
    set head [new_clock_buffer $delay_master $name $head_x $root_y $root_net $delay_net]
    estimate_parasitics -placement
    set previous_arrival $arrival
    set arrival [column_arrival $pins]
    set tile_target [expr {[mean_clock_arrival core_clk slow] - $tile_insertion}]
    if {abs($arrival - $tile_target) > abs($previous_arrival - $tile_target)} {
      set input_pin [$previous_head findITerm A]
      $input_pin disconnect
      $input_pin connect $root_net
      odb::dbInst_destroy $head
      odb::dbNet_destroy $delay_net
      set head $previous_head
      incr added -1
      estimate_parasitics -placement
      set arrival [column_arrival $pins]
      break
    }
  }
  puts [format "top cts: tile column %d, pin arrival %.1f ps after %d delay buffers" $column_index $arrival $added]
  incr column_index
}
detailed_placement
estimate_parasitics -placement
proc tile_pin_arrival {} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == lbist_tile" *] -filter "name == core_clk"]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set register_arrival [mean_clock_arrival core_clk slow]
set tile_target [expr {$register_arrival - $tile_insertion}]
puts [format "top cts: registers' mean arrival %.1f ps; tiles' mean pin arrival %.1f ps, target %.1f ps" \
  $register_arrival [tile_pin_arrival] $tile_target]

# Compare the tiles with the registers at both corners
proc pin_arrival_at {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "top cts: no $corner clock arrival at $pin"
}
set view [open $::env(TOP_TILE_FAST_LIB)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_fast_insertion]} {
  error "top cts: no max_clock_tree_path in $::env(TOP_TILE_FAST_LIB)"
}
proc report_tile_balance {tile_insertion tile_fast_insertion} {
  foreach corner {slow fast} insertion [list $tile_insertion $tile_fast_insertion] {
    set registers [mean_clock_arrival core_clk $corner]
    set offsets {}
    foreach macro $::top_macro_clocks {
      lassign $macro name pin_name master
      if {$master ne "lbist_tile"} continue
      lappend offsets [format "%s %+.1f" $name \
        [expr {[pin_arrival_at $name/$pin_name $corner] + $insertion - $registers}]]
    }
    puts [format "top cts: at %s the registers' mean is %.1f ps; tile registers against it: %s" $corner \
      $registers [join $offsets ", "]]
  }
}
report_tile_balance $tile_insertion $tile_fast_insertion

# Give each SRAM a leaf buffer of its own beside the nearest ungated leaf of the register tree
# Gated nets are left out, since an SRAM clock must not stop with a clock gate. An SRAM's clock pin
# loads 25 fF, more than a leaf's 12 registers: hung on the leaf itself, as in run top-route-7, where
# both golden SRAMs took one leaf, the leaf's registers saw 86 to 111 ps of clock slew at TT (60 ps
# allowed). So each SRAM takes a new BUFx8 at its clock pin, driven from the chosen leaf buffer's
# own input, which arrives with the leaf.
set sram_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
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
  set leaf_buffer [[$net getFirstOutput] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set stem [string map {/ _} $name]
  set sram_net [new_clock_net sram_clknet_$stem]
  new_clock_buffer $sram_leaf_master sram_clkbuf_$stem $pin_x $pin_y $parent_net $sram_net
  $clock_pin connect $sram_net
  puts [format "top cts: %s on its own buffer beside %s (arrival %.1f ps, %.1f um away)" $name \
    [$leaf_buffer getName] $arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
estimate_parasitics -placement

# Feed the test clock muxes from the core tree, delayed so that their trees line up with it
# In the test modes the hclk and tck trees hang behind the test clock muxes. Fed from a register
# leaf, their registers came about 220 ps after the core tree's mean (run top-route-3: hold -217.2 ps
# at SS from the AHB-Lite inputs in shift mode, output setup -85.9 ps at tdo_en). The core tree has
# no net of the right arrival near the muxes, which sit at the ports, since its middle levels run
# along the spine 100 um and more to either side. So each mux's core input moves to the nearest core
# tree net that arrives early enough, and BUFx4 stages are added in front of it, each kept only if it
# brings the tap nearer the register mean less the mux and the tree behind it. Both delays are
# measured here: the tree in lbist mode from the mux output, the mux with test_mode at 1.
proc mux_tree_delay {tree_net_name} {
  set driver [get_pins -of_objects [get_nets $tree_net_name] -filter "direction == output"]
  set clock [get_name [get_property $driver clocks]]
  return [expr {[mean_clock_arrival $clock slow] - [get_property $driver arrival_max_rise]}]
}
proc mux_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_*_mux/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match clknet_*core_clk* [[$iterm getNet] getName]]} {
        lappend taps $iterm
      }
    }
  }
  if {[llength $taps] != 2} {
    error "top cts: expected the core inputs of the hclk and tck muxes, found [llength $taps]"
  }
  return $taps
}
proc tree_behind_mux {tap} {
  return [expr {[string match u_hclk_mux/* [[$tap getInst] getName]] ? "hclk_tree" : "tck_tree"}]
}
proc tap_arrival {tap} {
  return [get_property [get_pins [[$tap getInst] getName]/[[$tap getMTerm] getName]] arrival_max_rise]
}
set register_arrival [mean_clock_arrival core_clk slow]
set tree_delays [dict create]
foreach tap [mux_taps] {
  dict set tree_delays [tree_behind_mux $tap] [mux_tree_delay [tree_behind_mux $tap]]
}
set_case_analysis 1 [get_ports test_mode]
set mux_delays [dict create]
foreach tap [mux_taps] {
  set tree [tree_behind_mux $tap]
  set output [get_pins -of_objects [get_nets $tree] -filter "direction == output"]
  dict set mux_delays $tree [expr {[get_property $output arrival_max_rise] - [tap_arrival $tap]}]
}
set_case_analysis 0 [get_ports test_mode]
foreach tap [mux_taps] {
  set tree [tree_behind_mux $tap]
  set wanted [expr {$register_arrival - [dict get $tree_delays $tree] - [dict get $mux_delays $tree]}]
  lassign [$tap getAvgXY] found tap_x tap_y
  set best ""
  set best_distance 1e18
  foreach candidate [core_tree_nets] {
    lassign $candidate net x y arrival
    if {$arrival > $wanted - 20.0} continue
    set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "top cts: no core tree net arrives before the $tree mux's tap should"
  }
  set source_net [lindex $best 0]
  $tap disconnect
  $tap connect $source_net
  estimate_parasitics -placement
  set arrival [tap_arrival $tap]
  set stages 0
  set head ""
  while {$arrival < $wanted && $stages < 20} {
    incr stages
    set stage_net [new_clock_net ${tree}_tap_net_$stages]
    if {$head eq ""} {
      $tap disconnect
      $tap connect $stage_net
    } else {
      set input_pin [$head findITerm A]
      $input_pin disconnect
      $input_pin connect $stage_net
    }
    set previous_head $head
    set head [new_clock_buffer $delay_master ${tree}_tap_$stages $tap_x $tap_y $source_net $stage_net]
    estimate_parasitics -placement
    set previous_arrival $arrival
    set arrival [tap_arrival $tap]
    if {abs($arrival - $wanted) > abs($previous_arrival - $wanted)} {
      if {$previous_head eq ""} {
        $tap disconnect
        $tap connect $source_net
      } else {
        set input_pin [$previous_head findITerm A]
        $input_pin disconnect
        $input_pin connect $source_net
      }
      odb::dbInst_destroy $head
      odb::dbNet_destroy $stage_net
      incr stages -1
      estimate_parasitics -placement
      set arrival [tap_arrival $tap]
      break
    }
  }
  puts [format "top cts: %s mux on %s through %d delay stages, tap at %.1f ps against %.1f ps (tree %.1f ps, mux %.1f ps)" \
    $tree [$source_net getName] $stages $arrival $wanted [dict get $tree_delays $tree] [dict get $mux_delays $tree]]
}
detailed_placement
estimate_parasitics -placement
set_case_analysis 1 [get_ports test_mode]
foreach tree {hclk_tree tck_tree} {
  set output [get_pins -of_objects [get_nets $tree] -filter "direction == output"]
  puts [format "top cts: in test mode the %s registers at about %.1f ps, the core registers' mean at %.1f ps" \
    $tree [expr {[get_property $output arrival_max_rise] + [dict get $tree_delays $tree]}] $register_arrival]
}
set_case_analysis 0 [get_ports test_mode]

# Free the scan enable, so that repair also sees the hold of the shift paths
unset_case_analysis [get_ports scan_en]

# Give scan enable paths five core periods in the flow only. The enable switches only in shift mode,
# where the period is 5 ns.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# Every net keeps a name of its own: a net named like an instance breaks the netlist for Yosys and
# makes SPEF node names ambiguous (run top-route-2: 18 tile clock nets named as their drivers).
source flow/scripts/name_check.tcl
check_unique_names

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
report_tile_balance $tile_insertion $tile_fast_insertion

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
