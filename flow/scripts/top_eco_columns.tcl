# Top ECO: move the tile columns against the top's registers on the routed database
#
# Sourced by top_eco.tcl: eco_columns_choose times and chooses, eco_columns_edit edits, inside
# eco_begin and eco_finish (top_eco_route.tcl). The balance step sets the tile columns on
# global-route parasitics. On the extracted wires of run top-route-7 the top's mean insertion came
# out 64 ps lower at SS than that estimate, and the end columns' tiles then clocked late against
# the cluster ports' reference register: hold at the cluster inputs, which run as plain wires onto
# the tiles' pins, missed by 39.3 ps at FF while the cluster outputs kept 54 to 90 ps
# (runs/top_route_7.rst). Here each column's four kinds of path across the tile edge are timed on
# the extracted wires at both corners, and the column delay cells and the root delay cells are
# added or taken out so that the worst of them is as large as it can be (a stage delay of each
# kind is measured on the same wires). A tile that clocks earlier by x gains x on hold at its
# cluster and spine inputs and loses x on hold at its cluster and spine outputs; for setup it is
# the other way round. New cells go beside the cell that they follow.

proc eco_columns_choose {} {
  uplevel #0 {

# Worst slack of a set of paths at one corner, in ps
proc worst {corner args} {
  set paths [find_timing_paths {*}$args -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "top eco clock: no path for $args at $corner"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# The column of each tile: tiles N and N + 4 share a chain
set ::columns {0 1 2 3}
proc column_tiles {column} {
  return [list u_tile$column u_tile[expr {$column + 4}]]
}

# Slack of each kind of path across a column's tile edges, with the sign of its change when the
# tiles clock earlier: {kind corner slack sign}
proc column_slacks {column} {
  set found {}
  foreach corner {slow fast} {
    set kinds [dict create cluster_in {} cluster_out {} spine_in {} spine_out {}]
    foreach tile [column_tiles $column] {
      set index [string range $tile 6 end]
      dict lappend kinds cluster_in {*}[get_pins $tile/obs_in*]
      dict lappend kinds cluster_out {*}[get_ports "cluster${index}_cp_out* cluster${index}_chan_out* cluster${index}_chan_se"]
      dict lappend kinds spine_in {*}[get_pins "$tile/map_* $tile/cmd_*"]
      dict lappend kinds spine_out {*}[get_pins "$tile/sig_*"]
    }
    foreach {kind sign} {cluster_in 1 cluster_out -1 spine_in 1 spine_out -1} {
      set pins [dict get $kinds $kind]
      set through [expr {$kind eq "spine_out" ? "-through" : "-to"}]
      lappend found [list $kind $corner min [worst $corner -path_delay min $through $pins] $sign]
      lappend found [list $kind $corner max [worst $corner -path_delay max $through $pins] [expr {-$sign}]]
    }
  }
  return $found
}

# The chain of column delay cells, nearest the tiles last, and the root delay cells
proc delay_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {_(\d+)$} [$a getName] -> x
    regexp {_(\d+)$} [$b getName] -> y
    expr {$x - $y}
  }}} $cells]
}

set root_cells [delay_cells top_clock_root_delay_*]
if {![llength $root_cells]} {
  error "top eco clock: no root delay cells"
}

# Clock arrival of a pin at one corner, in ps, midway between early and late, as the sign-off's
# helper (sourced by the constraints) measures it
proc clock_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise 1]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "top eco clock: no $corner clock arrival at [get_full_name [lindex $pin 0]]"
}
proc stage_delay {inst corner} {
  set name [$inst getName]
  return [expr {[clock_arrival [get_pins $name/Y] $corner] - [clock_arrival [get_pins $name/A] $corner]}]
}
proc mean_delay {cells corner} {
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [stage_delay $inst $corner]}]
  }
  return [expr {$total / [llength $cells]}]
}

# Measure
set ::root_delay [dict create]
set ::column_delay [dict create]
set all_column_cells {}
foreach column $::columns {
  lappend all_column_cells {*}[delay_cells tile_clock_delay_${column}_*]
}
foreach corner {slow fast} {
  dict set ::root_delay $corner [mean_delay $root_cells $corner]
  dict set ::column_delay $corner [mean_delay $all_column_cells $corner]
  set line [format "  stage delay %-4s: root delay cell %.1f, column delay cell %.1f" $corner \
    [dict get $::root_delay $corner] [dict get $::column_delay $corner]]
  puts $::report $line
  puts "top eco clock:$line"
}
set ::slacks [dict create]
set ::present [dict create]
foreach column $::columns {
  dict set ::slacks $column [column_slacks $column]
  dict set ::present $column [llength [delay_cells tile_clock_delay_${column}_*]]
  foreach entry [dict get $::slacks $column] {
    lassign $entry kind corner check slack sign
    set line [format "  before column %d %-11s %-4s %-5s %7.1f" $column $kind $corner \
      [expr {$check eq "min" ? "hold" : "setup"}] $slack]
    puts $::report $line
  }
}

# Choose the root cells to add (0 to 3) and each column's change in delay cells (from taking all
# of them out to adding 3) that give the largest worst slack over every column, kind and corner
proc predicted_worst {root_added changes} {
  set worst ""
  foreach column $::columns {
    set change [lindex $changes $column]
    foreach entry [dict get $::slacks $column] {
      lassign $entry kind corner check slack sign
      set earlier [expr {$root_added * [dict get $::root_delay $corner] - $change * [dict get $::column_delay $corner]}]
      set value [expr {$slack + $sign * $earlier}]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set best ""
for {set root_added 0} {$root_added <= 3} {incr root_added} {
  set changes {}
  foreach column $::columns {
    # Each column on its own: its slacks depend only on its own change
    set column_best ""
    for {set change [expr {-[dict get $::present $column]}]} {$change <= 3} {incr change} {
      set worst ""
      foreach entry [dict get $::slacks $column] {
        lassign $entry kind corner check slack sign
        set earlier [expr {$root_added * [dict get $::root_delay $corner] - $change * [dict get $::column_delay $corner]}]
        set value [expr {$slack + $sign * $earlier}]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      if {$column_best eq "" || $worst > [lindex $column_best 1] + 0.5} {
        set column_best [list $change $worst]
      }
    }
    lappend changes [lindex $column_best 0]
  }
  set worst [predicted_worst $root_added $changes]
  puts [format "top eco clock: %d root cells, column changes %s, predicted worst %.1f ps" $root_added $changes $worst]
  if {$best eq "" || $worst > [lindex $best 2] + 0.5} {
    set best [list $root_added $changes $worst]
  }
}
lassign $best root_added changes predicted
set line [format "  chosen: %d root delay cells added, column delay cells changed by %s, predicted worst %.1f" \
  $root_added $changes $predicted]
puts $::report $line
puts "top eco clock:$line"
flush $::report

  }
}

proc eco_columns_edit {} {
  uplevel #0 {
# Edit the tree. Every present cell stays where it is; new cells go beside the cell they follow.
proc touch {net} {}
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Take a buffer out: its loads move to its input net
proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  touch $in_net
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
# Put a buffer after another: the new one takes over the old one's loads
proc add_buffer_after {inst name net_name} {
  set out_net [[$inst findITerm Y] getNet]
  set new_net [odb::dbNet_create [ord::get_db_block] $net_name]
  $new_net setSigType CLOCK
  set new [odb::dbInst_create [ord::get_db_block] $::delay_master $name]
  lassign [$inst getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  [$new findITerm A] connect $out_net
  [$new findITerm Y] connect $new_net
  touch $out_net
  touch $new_net
  return $new
}

for {set k 1} {$k <= $root_added} {incr k} {
  set last [lindex [delay_cells top_clock_root_delay_*] end]
  regexp {_(\d+)$} [$last getName] -> number
  incr number
  add_buffer_after $last top_clock_root_delay_$number top_clock_root_delay_net_$number
}
foreach column $::columns {
  set change [lindex $changes $column]
  for {set k 0} {$k < -$change} {incr k} {
    remove_buffer [lindex [delay_cells tile_clock_delay_${column}_*] end]
  }
  for {set k 0} {$k < $change} {incr k} {
    set cells [delay_cells tile_clock_delay_${column}_*]
    set last [lindex $cells end]
    regexp {_(\d+)$} [$last getName] -> number
    incr number
    add_buffer_after $last tile_clock_delay_${column}_$number tile_clock_net_${column}_delay_$number
  }
}
  }
}
