# Clock arrival procedures of the clock check (check_clocks.tcl), which the top's ECO column
# choice also sources (flow/scripts/top_eco_columns.tcl), so that both measure the spine skew alike

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# Arrival of core_clk's rising edge at a pin in ps, midway between early and late as the flow's
# reports give insertion, so that the 5% derates do not count as skew
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop} [$path tag]]} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2}]]
}

# Registers at one end of the worst path to each endpoint: side is startpoint or endpoint
proc path_registers {side args} {
  set names {}
  foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend names [get_full_name [[get_property $path_end $side] instance]]
  }
  return [lsort -unique $names]
}

# Every register's core_clk arrival by instance name; clock gates, hardened tiles and macros are no
# sinks of the tree. The clock pins that core_clk does not reach are listed in the variable named.
proc register_arrivals {unreached_var} {
  upvar $unreached_var unreached
  set arrivals [dict create]
  set unreached {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || $cell eq "lbist_tile" || [string match fakeram* $cell]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict set arrivals [get_full_name [$pin instance]] $arrival
  }
  return $arrivals
}

# The arrivals of the top's registers at a tile's spine edge: those that launch into its map,
# command and reset pins, and those that its spine outputs reach
proc spine_neighbour_arrivals {tile arrivals} {
  set neighbours [concat [path_registers startpoint -to [get_pins "$tile/map_* $tile/cmd_* $tile/core_rst_n"]] \
    [path_registers endpoint -through [get_pins $tile/sig_*]]]
  set top_arrivals {}
  foreach name [lsort -unique $neighbours] {
    if {[dict exists $arrivals $name]} {
      lappend top_arrivals [dict get $arrivals $name]
    }
  }
  return $top_arrivals
}
