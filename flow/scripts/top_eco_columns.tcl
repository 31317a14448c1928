# Top ECO: move the tile columns against the top's registers on the routed database
#
# The balance step sets the tile columns on global-route parasitics. On the extracted wires of run
# top-route-7 the top's mean insertion came out 64 ps lower at SS than that estimate, and the end
# columns' tiles then clocked late against the cluster ports' reference register: hold at the
# cluster inputs, which run as plain wires onto the tiles' pins, missed by 39.3 ps at FF while the
# cluster outputs kept 54 to 90 ps (runs/top_route_7.rst). A tile that clocks earlier by x gains x
# on hold at its cluster and spine inputs and loses x on hold at its cluster and spine outputs; for
# setup it is the other way round.
#
# Measurement (eco_columns_measure, in top_eco_measure.tcl): each column's four kinds of path
# across the tile edge are timed on the extracted wires in a session of one mode and one corner,
# as sign-off times them, for every mode of the top; the lbist sessions also time the stage delay
# of the root delay cells and of each column's delay cells in each threshold flavour (RVT, LVT,
# SLVT). The sessions write one table each.
#
# Choice (eco_columns_choose, in round 1 of top_eco.tcl): from the worst slack of each kind over
# every mode, the number of root delay cells to add (0 to 3) and, for each column, the number of
# its delay cells and their flavour, so that the worst margin over every column, kind and corner is
# as large as it can be. A whole BUFx4 is 41.9 ps at SS and 22.2 ps at FF (run top-eco-4); the
# flavours give steps of about a third of that. Margins: setup is held to the setup aim; hold at
# the cluster ports to the hold aim plus the views' margin, since the tiles' views carry one delay
# per arc and read those paths optimistic (runs/top_eco_4.rst); hold at the spine ports, whose
# paths the top's own hold repair can lengthen, to the hold aim less a repair credit.
#
# Spine skew: the clock check (scripts/check_clocks.tcl) bounds the skew between each tile's
# spine-edge registers and the top's registers beside it at 0.2 x period - 27 ps (150.8 ps). On run
# top-route-10 tile 7's was 160.9 ps at SS, after a choice that did not weigh it. The lbist
# sessions measure each tile's clock pin and the top's registers at its spine edge as that check
# does; the tile's own spine-edge insertion comes from the clock check run on the tile's views
# (ECO_TILE_CLOCKS). A tile that clocks earlier by x moves its spine-edge registers x earlier, so
# each tile's skew at both corners enters the choice as one more margin: the bound less a guard,
# less the predicted skew.
#
# Edit (eco_columns_edit): present cells stay where they are, new cells go beside the cell that
# they follow, and a column's cells all take the chosen flavour.

# The column of each tile: tiles N and N + 4 share a chain
set ::columns {0 1 2 3}
set ::flavours {R L SL}
proc column_tiles {column} {
  return [list u_tile$column u_tile[expr {$column + 4}]]
}

# The pins of each kind of path across a column's tile edges, and the sign of the change in slack
# when the tiles clock earlier, for hold; setup has the other sign
proc column_kinds {column} {
  set kinds [dict create cluster_in {} cluster_out {} spine_in {} spine_out {}]
  foreach tile [column_tiles $column] {
    set index [string range $tile 6 end]
    dict lappend kinds cluster_in {*}[get_pins $tile/obs_in*]
    dict lappend kinds cluster_out {*}[get_ports "cluster${index}_cp_out* cluster${index}_chan_out* cluster${index}_chan_se"]
    dict lappend kinds spine_in {*}[get_pins "$tile/map_* $tile/cmd_*"]
    dict lappend kinds spine_out {*}[get_pins "$tile/sig_*"]
  }
  return $kinds
}
set ::kind_sign [dict create cluster_in 1 cluster_out -1 spine_in 1 spine_out -1]

# The clock check's procedures: spread, rise_arrival, register_arrivals, spine_neighbour_arrivals
source scripts/clock_arrivals.tcl

# The chain of column delay cells, nearest the tiles last, or the root delay cells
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
proc flavour_master {flavour} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "top eco clock: no master BUFx4_ASAP7_75t_$flavour"
  }
  return $master
}
proc cell_flavour {inst} {
  if {![regexp {^BUFx4_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    error "top eco clock: [$inst getName] is a [[$inst getMaster] getName], not a BUFx4"
  }
  return $flavour
}

# Clock arrival of a pin in ps at the session's one corner, midway between early and late, as the
# sign-off's helper (sourced by the constraints) measures it
proc clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise 1]
  dict for {clock corners} $found {
    dict for {corner value} $corners {
      return [sta::time_sta_ui $value]
    }
  }
  error "top eco clock: no clock arrival at [get_full_name [lindex $pin 0]]"
}
proc mean_delay {cells} {
  set total 0.0
  foreach inst $cells {
    set name [$inst getName]
    set total [expr {$total + [clock_arrival [get_pins $name/Y]] - [clock_arrival [get_pins $name/A]]}]
  }
  return [expr {$total / [llength $cells]}]
}

# One session: one mode, one corner. Writes "slack COLUMN KIND CHECK VALUE" (VALUE "none" where the
# mode has no such path) and, in lbist mode, "root DELAY" and "stage COLUMN FLAVOUR DELAY" (ps).
proc eco_columns_measure {mode corner table} {
  set out [open $table.new w]
  puts $out "# Generated by flow/scripts/top_eco_measure.tcl: tile column timing, mode $mode, corner $corner, ps"
  # Time everything once, so that the helper's arrivals exist
  puts $out [format "worst setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
  foreach column $::columns {
    dict for {kind pins} [column_kinds $column] {
      foreach check {min max} {
        set through [expr {$kind eq "spine_out" ? "-through" : "-to"}]
        set paths [find_timing_paths -path_delay $check $through $pins -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
          set path [lindex $paths 0]
          puts $out [format "slack %d %s %s %.1f %s" $column $kind $check [expr {[$path slack] * 1e12}] \
            [get_full_name [$path pin]]]
        } elseif {$mode eq "lbist"} {
          error "top eco clock: no $check path in lbist mode for column $column $kind"
        } else {
          puts $out "slack $column $kind $check none"
        }
      }
    }
  }
  # Hold endpoints under 15 ps, for round 2, which times lbist mode alone
  foreach path [find_timing_paths -path_delay min -slack_max 15 -group_path_count 1000 -endpoint_path_count 1] {
    puts $out [format "hold %s %.1f %s" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]]]
  }
  if {$mode eq "lbist"} {
    # Spine skew: each tile's clock pin and the top's registers at its spine edge, measured as the
    # clock check measures them (scripts/clock_arrivals.tcl)
    set arrivals [register_arrivals unreached]
    foreach column $::columns {
      foreach tile [column_tiles $column] {
        set pin_arrival [rise_arrival [get_pins $tile/core_clk]]
        set top_arrivals [spine_neighbour_arrivals $tile $arrivals]
        if {$pin_arrival eq "" || ![llength $top_arrivals]} {
          error "top eco clock: no clock arrival at $tile/core_clk or at the top's registers beside it"
        }
        lassign [spread $top_arrivals] low - high
        puts $out [format "spine %d %s %.1f %.1f %.1f %d" $column $tile $pin_arrival $low $high [llength $top_arrivals]]
      }
    }
    set root_cells [delay_cells top_clock_root_delay_*]
    if {![llength $root_cells]} {
      error "top eco clock: no root delay cells"
    }
    puts $out [format "root %.1f" [mean_delay $root_cells]]
    foreach column $::columns {
      set cells [delay_cells tile_clock_delay_${column}_*]
      if {![llength $cells]} {
        continue
      }
      set masters [lmap inst $cells { $inst getMaster }]
      set flavour [cell_flavour [lindex $cells 0]]
      puts $out [format "present %d %d %s" $column [llength $cells] $flavour]
      # Per flavour, with all of the column's cells in it: the first cell's stage delay, the mean
      # of the others' (the first cell takes the slow edge of the long wire before it, and a cell
      # taken out or added is one of the others: run top-eco-5 took one of column 0's two cells out
      # and gained 18.6 ps at FF, where their mean stage was 28.8 ps and the second cell's 20.0 ps),
      # and the tiles' clock pin arrival, whose change beyond the stage delays' is the next stage's
      # (a faster cell's sharper edge speeds the stage after it).
      set pin [get_pins [lindex [column_tiles $column] 0]/core_clk]
      foreach other $::flavours {
        foreach inst $cells {
          $inst swapMaster [flavour_master $other]
        }
        # A swap alone leaves the helper's arrivals as they were: time again first
        worst_slack -min
        set first [mean_delay [lrange $cells 0 0]]
        set tail [expr {[llength $cells] > 1 ? [format %.1f [mean_delay [lrange $cells 1 end]]] : "none"}]
        set sum [expr {[llength $cells] * [mean_delay $cells]}]
        puts $out [format "stage %d %s %.1f %s %.1f %.1f" $column $other $first $tail $sum [clock_arrival $pin]]
      }
      foreach inst $cells master $masters {
        $inst swapMaster $master
      }
    }
  }
  close $out
  file rename -force $table.new $table
}

# Read every mode's tables: the worst slack of each column, kind, corner and check over the modes,
# and the lbist tables' stage delays
proc read_tables {dir modes} {
  set ::slack_worst [dict create]
  set ::stage [dict create]
  set ::root_delay [dict create]
  set ::present [dict create]
  set ::spine [dict create]
  foreach corner {slow fast} {
    foreach mode $modes {
      set table [file join $dir ${mode}_$corner.txt]
      if {![file exists $table]} {
        error "top eco clock: no table $table"
      }
      set source [open $table]
      foreach line [split [read $source] "\n"] {
        switch -- [lindex $line 0] {
          slack {
            lassign $line - column kind check value pin
            if {$value eq "none"} continue
            set key [list $column $kind $corner $check]
            if {![dict exists $::slack_worst $key] || $value < [lindex [dict get $::slack_worst $key] 0]} {
              dict set ::slack_worst $key [list $value $mode $pin]
            }
          }
          root {
            dict set ::root_delay $corner [lindex $line 1]
          }
          stage {
            lassign $line - column flavour first tail sum pin
            dict set ::stage [list $column $flavour $corner] [list $first $tail $sum $pin]
          }
          present {
            lassign $line - column count flavour
            dict set ::present $column [list $count $flavour]
          }
          spine {
            lassign $line - column tile pin_arrival low high
            dict lappend ::spine [list $column $corner] [list $tile $pin_arrival $low $high]
          }
        }
      }
      close $source
    }
  }
}

# The tile's spine-edge insertion at each corner, from the clock check's tile reports
# (clocks_tile_SS.rpt and clocks_tile_FF.rpt in ECO_TILE_CLOCKS)
proc read_tile_spine_edge {dir} {
  set ::tile_spine_edge [dict create]
  foreach corner {slow fast} label {SS FF} {
    set file [file join $dir clocks_tile_$label.rpt]
    if {![file exists $file]} {
      error "top eco clock: no tile clock report $file"
    }
    set source [open $file]
    foreach line [split [read $source] "\n"] {
      if {[lindex $line 0] eq "spine_edge" && [lindex $line 1] eq $label} {
        dict set ::tile_spine_edge $corner [list [lindex $line 2] [lindex $line 4]]
      }
    }
    close $source
    if {![dict exists $::tile_spine_edge $corner]} {
      error "top eco clock: no $label spine-edge line in $file"
    }
  }
}

# Spine skew of a tile whose clock moves earlier by earlier ps: the larger of the top's latest
# register after the tile's earliest spine-edge register and the tile's latest before the top's
# earliest, as the clock check reads it
proc tile_spine_skew {entry corner earlier} {
  lassign $entry tile pin_arrival low high
  lassign [dict get $::tile_spine_edge $corner] inside_low inside_high
  set first [expr {$pin_arrival - $earlier + $inside_low}]
  set last [expr {$pin_arrival - $earlier + $inside_high}]
  return [expr {max($high - $first, $last - $low)}]
}

proc eco_columns_choose {dir modes hold_aim setup_aim view_margin repair_credit skew_bound} {
  read_tables $dir $modes
  read_tile_spine_edge $::env(ECO_TILE_CLOCKS)
  foreach column $::columns {
    foreach corner {slow fast} {
      if {![dict exists $::spine [list $column $corner]]} {
        error "top eco clock: no spine skew figures of column $column at $corner in the lbist tables"
      }
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $::root_delay $corner]} {
      error "top eco clock: no root delay at $corner in the lbist tables"
    }
  }
  # A column with one cell takes the mean tail cell of the others
  set ::tail_mean [dict create]
  foreach corner {slow fast} {
    foreach flavour $::flavours {
      set tails {}
      foreach column $::columns {
        if {[dict exists $::stage [list $column $flavour $corner]]} {
          set tail [lindex [dict get $::stage [list $column $flavour $corner]] 1]
          if {$tail ne "none"} {
            lappend tails $tail
          }
        }
      }
      if {![llength $tails]} {
        error "top eco clock: no column with two cells or more to measure a tail cell"
      }
      dict set ::tail_mean [list $flavour $corner] [expr {[tcl::mathop::+ {*}$tails] / [llength $tails]}]
    }
  }
  foreach corner {slow fast} {
    set line [format "  stage delay %-4s: root delay cell %.1f, added root cell %.1f; columns, first and tail cell" \
      $corner [dict get $::root_delay $corner] [dict get $::tail_mean [list R $corner]]]
    foreach column $::columns {
      if {![dict exists $::present $column]} continue
      append line ", $column"
      foreach flavour $::flavours {
        lassign [dict get $::stage [list $column $flavour $corner]] first tail
        append line " $flavour $first/$tail"
      }
    }
    puts $::report $line
    puts "top eco clock:$line"
  }
  # The options of a column: {count flavour}, the present one first
  set ::options [dict create]
  foreach column $::columns {
    if {[dict exists $::present $column]} {
      lassign [dict get $::present $column] count flavour
      set list [list [list $count $flavour]]
      for {set k 0} {$k <= $count + 3} {incr k} {
        foreach other $::flavours {
          if {$k == 0 && $other ne $flavour} continue
          if {$k == $count && $other eq $flavour} continue
          lappend list [list $k $other]
        }
      }
    } else {
      set list [list [list 0 R]]
    }
    dict set ::options $column $list
  }
  set ::margins [dict create]
  foreach key [dict keys $::slack_worst] {
    lassign $key column kind corner check
    lassign [dict get $::slack_worst $key] slack mode pin
    set line [format "  before column %d %-11s %-4s %-5s %7.1f  (%s, %s)" $column $kind $corner \
      [expr {$check eq "min" ? "hold" : "setup"}] $slack $mode $pin]
    puts $::report $line
  }
  dict for {key entries} $::spine {
    lassign $key column corner
    foreach entry $entries {
      puts $::report [format "  before column %d spine skew %-4s %s %7.1f  (bound %.1f)" $column $corner \
        [lindex $entry 0] [tile_spine_skew $entry $corner 0.0] $skew_bound]
    }
  }
  flush $::report

  # Margin of one entry after a change that makes the column's tiles clock earlier by earlier ps
  proc entry_margin {kind corner check slack earlier} {
    upvar hold_aim hold_aim setup_aim setup_aim view_margin view_margin repair_credit repair_credit
    set sign [dict get $::kind_sign $kind]
    if {$check eq "max"} {
      return [expr {$slack - $sign * $earlier - $setup_aim}]
    }
    set value [expr {$slack + $sign * $earlier - $hold_aim}]
    if {[string match cluster_* $kind]} {
      return [expr {$value - [dict get $view_margin $corner]}]
    }
    return [expr {$value + [dict get $repair_credit $corner]}]
  }
  # How much earlier a column's tiles clock with an option, and the column's worst margin
  # An added root cell goes after the last one, which then drives only the new cell's input, so it
  # adds about a tail cell's delay and not the root cells' mean. In run top-route-9 two added cells
  # moved column 0, whose own cells stayed, by 73.3 ps at SS and 35.5 ps at FF, against 97.4 and
  # 46.4 predicted from the mean and 69.2 and 35.7 from the RVT tail cells.
  proc option_earlier {column option root_added corner} {
    set earlier [expr {$root_added * [dict get $::tail_mean [list R $corner]]}]
    if {[dict exists $::present $column]} {
      lassign [dict get $::present $column] count flavour
      lassign $option k other
      lassign [dict get $::stage [list $column $flavour $corner]] - - now now_pin
      set then 0.0
      if {$k} {
        lassign [dict get $::stage [list $column $other $corner]] first tail sum pin
        if {$tail eq "none"} {
          set tail [dict get $::tail_mean [list $other $corner]]
        }
        # The chain of k cells of that flavour, and the change at the next stage
        set then [expr {$first + ($k - 1) * $tail + ($pin - $now_pin) - ($sum - $now)}]
      }
      set earlier [expr {$earlier + $now - $then}]
    }
    return $earlier
  }
  proc column_worst {column option root_added} {
    upvar hold_aim hold_aim setup_aim setup_aim view_margin view_margin repair_credit repair_credit \
      skew_bound skew_bound
    set worst ""
    dict for {key found} $::slack_worst {
      lassign $key entry_column kind corner check
      if {$entry_column != $column} continue
      set value [entry_margin $kind $corner $check [lindex $found 0] \
        [option_earlier $column $option $root_added $corner]]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    foreach corner {slow fast} {
      set earlier [option_earlier $column $option $root_added $corner]
      foreach entry [dict get $::spine [list $column $corner]] {
        set value [expr {$skew_bound - [tile_spine_skew $entry $corner $earlier]}]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
    }
    return $worst
  }
  set best ""
  for {set root_added 0} {$root_added <= 3} {incr root_added} {
    set choice {}
    set worst ""
    foreach column $::columns {
      set column_best ""
      foreach option [dict get $::options $column] {
        set value [column_worst $column $option $root_added]
        if {$column_best eq "" || $value > [lindex $column_best 1] + 0.5} {
          set column_best [list $option $value]
        }
      }
      lappend choice [lindex $column_best 0]
      if {$worst eq "" || [lindex $column_best 1] < $worst} {
        set worst [lindex $column_best 1]
      }
    }
    puts [format "top eco clock: %d root cells, columns %s, predicted worst margin %.1f ps" $root_added $choice $worst]
    if {$best eq "" || $worst > [lindex $best 2] + 0.5} {
      set best [list $root_added $choice $worst]
    }
  }
  lassign $best ::root_added ::choice predicted
  set line [format "  chosen: %d root delay cells added; columns {count flavour}: %s; predicted worst margin %.1f" \
    $::root_added $::choice $predicted]
  puts $::report $line
  puts "top eco clock:$line"
  foreach column $::columns {
    dict for {key found} $::slack_worst {
      lassign $key entry_column kind corner check
      if {$entry_column != $column} continue
      set earlier [option_earlier $column [lindex $::choice $column] $::root_added $corner]
      set slack [expr {[lindex $found 0] + [dict get $::kind_sign $kind] * ($check eq "min" ? 1 : -1) * $earlier}]
      puts $::report [format "  predicted column %d %-11s %-4s %-5s %7.1f (margin %6.1f)" $column $kind $corner \
        [expr {$check eq "min" ? "hold" : "setup"}] $slack [entry_margin $kind $corner $check [lindex $found 0] $earlier]]
    }
    foreach corner {slow fast} {
      set earlier [option_earlier $column [lindex $::choice $column] $::root_added $corner]
      foreach entry [dict get $::spine [list $column $corner]] {
        set skew [tile_spine_skew $entry $corner $earlier]
        puts $::report [format "  predicted column %d spine skew %-4s %s %7.1f (margin %6.1f)" $column $corner \
          [lindex $entry 0] $skew [expr {$skew_bound - $skew}]]
      }
    }
  }
  flush $::report
}

# Edit the tree. Every present cell stays where it is; new cells go beside the cell they follow.
proc eco_columns_edit {} {
  set ::delay_master [flavour_master R]
  for {set k 1} {$k <= $::root_added} {incr k} {
    set last [lindex [delay_cells top_clock_root_delay_*] end]
    regexp {_(\d+)$} [$last getName] -> number
    incr number
    add_buffer_after $last top_clock_root_delay_$number top_clock_root_delay_net_$number
  }
  foreach column $::columns {
    lassign [lindex $::choice $column] count flavour
    set cells [delay_cells tile_clock_delay_${column}_*]
    while {[llength $cells] > $count} {
      remove_buffer [lindex $cells end]
      set cells [delay_cells tile_clock_delay_${column}_*]
    }
    while {[llength $cells] < $count} {
      set last [lindex $cells end]
      regexp {_(\d+)$} [$last getName] -> number
      incr number
      add_buffer_after $last tile_clock_delay_${column}_$number tile_clock_net_${column}_delay_$number
      set cells [delay_cells tile_clock_delay_${column}_*]
    }
    foreach inst $cells {
      if {[cell_flavour $inst] ne $flavour} {
        $inst swapMaster [flavour_master $flavour]
      }
    }
  }
}

# Take a buffer out: its loads move to its input net
proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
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
  return $new
}
