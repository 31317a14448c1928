# Clock insertion and skew check

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set design $::env(CHECK_DESIGN)
set spef $::env(CHECK_SPEF)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "PASS: $message"
}

# spread, rise_arrival and path_registers, which the top's ECO also uses to weigh the spine skew
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Load one corner: libraries, design, parasitics
puts "check_clocks $level $corner: reading $design"
suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $design] eq ".v"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design lbist_$level
} else {
  read_db $design
}

# A database read back with its SPEF loses the parasitics of nets whose flat names hold a "/"
# (the gated clock branches), so routed figures come from the netlist. Without a SPEF the
# figures rest on placement estimates and the check fails.
if {$spef ne "" && [file exists $spef]} {
  puts "check_clocks $level $corner: reading $spef"
  read_spef $spef
} else {
  fail "$level has no extracted parasitics at $corner (\"$spef\"), so its figures below are placement estimates"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Refuse a loaded net without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set driver_pins 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set driver_pins 0
  } else {
    lappend missing $name
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $driver_pins} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] driven nets have no parasitics, such as [lindex $missing 0]"
}

# Refuse a missing tree: a built tree leaves the port a few buffers to drive, not hundreds of sinks
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set port_loads [llength [$port_net getITerms]]
if {$port_loads > 50} {
  fail "$level core_clk has no clock tree: its port drives $port_loads pins"
}

# Read the lbist constraints on the built tree
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set period_ps [sta::time_sta_ui [[sta::find_clock core_clk] period]]

# Time the design once, which fills in every arrival
worst_slack -max

# Tile tree: sign-off holds every port register within 5% of the period of the mean arrival,
# so a tree that keeps all registers within twice that leaves any of them fit for a port.
set tree_skew_limit_ps [expr {2 * 0.05 * $period_ps}]

# Spine boundary: each side takes 40% of the period, and the 20% left covers the 27 ps setup
# uncertainty and the skew between a top spine register and the tile's spine-edge registers.
set boundary_skew_limit_ps [expr {0.2 * $period_ps - 27.0}]

# Measure every register's core_clk arrival; clock gates and macros are no sinks of the tree
set arrivals [register_arrivals unreached]
if {[llength $unreached] > 0} {
  puts "check_clocks $level $corner: core_clk does not reach [llength $unreached] registers in this mode, such as [lindex $unreached 0]"
}
if {[dict size $arrivals] == 0} {
  fail "$level has no register on core_clk"
  exit 1
}
lassign [spread [dict values $arrivals]] low mean high
set skew [expr {$high - $low}]
puts [format "check_clocks %s %s: %d registers, core_clk insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
  $level $corner [dict size $arrivals] $low $mean $high $skew]

if {$level eq "tile"} {

  # Judge the tile's own tree
  if {$skew > $tree_skew_limit_ps} {
    fail [format "tile core_clk skew %.1f ps at %s, above %.1f ps" $skew $corner $tree_skew_limit_ps]
  } else {
    pass [format "tile core_clk skew %.1f ps at %s, at most %.1f ps" $skew $corner $tree_skew_limit_ps]
  }

  # Measure the spine-edge registers that take the map, commands and reset and drive the readout
  set spine [concat [path_registers endpoint -from [get_ports {map_* cmd_* core_rst_n}]] \
    [path_registers startpoint -to [get_ports {sig_*}]]]
  set spine_arrivals {}
  foreach name [lsort -unique $spine] {
    if {[dict exists $arrivals $name]} {
      lappend spine_arrivals [dict get $arrivals $name]
    }
  }
  if {[llength $spine_arrivals] == 0} {
    fail "no spine-edge register found"
    exit 1
  }
  lassign [spread $spine_arrivals] spine_low spine_mean spine_high
  puts [format "check_clocks tile %s: %d spine-edge registers, insertion min %.1f, mean %.1f, max %.1f ps" \
    $corner [llength $spine_arrivals] $spine_low $spine_mean $spine_high]

  # Write the figures that the top's check reads
  set report [open $::env(CHECK_REPORT) w]
  puts $report [format "registers %s %.2f %.2f %.2f %d" $corner $low $mean $high [dict size $arrivals]]
  puts $report [format "spine_edge %s %.2f %.2f %.2f %d" $corner $spine_low $spine_mean $spine_high [llength $spine_arrivals]]
  close $report
  puts "check_clocks tile $corner: wrote $::env(CHECK_REPORT)"

} else {

  # Read the tile's spine-edge insertion at this corner from the tile's check
  set tile_low ""
  if {[file exists $::env(CHECK_TILE_REPORT)]} {
    set handle [open $::env(CHECK_TILE_REPORT)]
    foreach line [split [read $handle] \n] {
      if {[lindex $line 0] eq "spine_edge" && [lindex $line 1] eq $corner} {
        lassign [lrange $line 2 4] tile_low tile_mean tile_high
      }
    }
    close $handle
  }
  if {$tile_low eq ""} {
    fail "no $corner spine-edge insertion in the tile report \"$::env(CHECK_TILE_REPORT)\""
    exit 1
  }
  puts [format "check_clocks top %s: tile spine-edge insertion min %.1f, max %.1f ps, from %s" \
    $corner $tile_low $tile_high $::env(CHECK_TILE_REPORT)]

  # Compare each tile's spine-edge registers with the top's stage B and readout registers beside it
  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "lbist_tile"} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {[llength $tiles] != 8} {
    fail "expected 8 instances of lbist_tile, found [llength $tiles]"
  }
  foreach tile [lsort $tiles] {
    set clock_pin [get_pins $tile/core_clk]
    set pin_arrival [rise_arrival $clock_pin]
    if {$pin_arrival eq ""} {
      fail "no core_clk arrival at $tile/core_clk"
      continue
    }
    set top_arrivals [spine_neighbour_arrivals $tile $arrivals]
    if {[llength $top_arrivals] == 0} {
      fail "$tile has no top register at its spine edge"
      continue
    }
    lassign [spread $top_arrivals] top_low top_mean top_high
    set inside_low [expr {$pin_arrival + $tile_low}]
    set inside_high [expr {$pin_arrival + $tile_high}]
    set boundary_skew [expr {max($top_high - $inside_low, $inside_high - $top_low)}]
    puts [format "check_clocks top %s: %s core_clk pin %.1f ps, spine-edge registers %.1f to %.1f ps, %d top registers %.1f to %.1f ps" \
      $corner $tile $pin_arrival $inside_low $inside_high [llength $top_arrivals] $top_low $top_high]
    if {$boundary_skew > $boundary_skew_limit_ps} {
      fail [format "%s spine skew %.1f ps at %s, above %.1f ps" $tile $boundary_skew $corner $boundary_skew_limit_ps]
    } else {
      pass [format "%s spine skew %.1f ps at %s, at most %.1f ps" $tile $boundary_skew $corner $boundary_skew_limit_ps]
    }
  }
}

exit [expr {$failures > 0}]
