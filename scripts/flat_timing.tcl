# Flat timing of the strip

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

set start [clock seconds]

proc progress {message} {
  puts "flat timing [expr {[clock seconds] - $::start}] s: $message"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc result {key value} {
  global result_file
  puts $result_file "$key $value"
  flush $result_file
}

# The reference of a clock's port budgets: the register that the top's constraints name when the
# tiles are hardened blocks, as in sign-off (::lbist_port_reference, from scripts/port_reference.tcl);
# - where they name none
proc port_reference {clock} {
  if {![dict exists $::lbist_port_reference $clock]} {
    error "the port reference names no register for $clock"
  }
  set name [dict get $::lbist_port_reference $clock]
  if {$name eq "-"} {
    return [list -clock $clock]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the port reference names $name, which is not in the flat netlist"
  }
  return [list -clock $clock -reference_pin $pin]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_dir $::env(FLAT_TILE)
set top_dir $::env(FLAT_TOP)
set out $::env(FLAT_OUT)

file mkdir $out
set result_file [open $out/result.txt w]
result mode $mode
result corner $corner

# Find the tile copy that holds a pin, else the top
proc owner {pin tiles} {
  set name [get_full_name $pin]
  foreach tile $tiles {
    if {[string match "$tile/*" $name]} {
      return $tile
    }
  }
  return top
}

# Count the loaded nets among the drivers that report_parasitic_annotation lists. A net counts as
# inside a copy when its driver and every load are in that copy, and as crossing otherwise.
proc unannotated_nets {report tiles} {
  set counts [dict create top 0 crossing 0]
  foreach tile $tiles {
    dict set counts $tile 0
  }
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^ (\S.*)$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {^(Found|  )} $line] || $line eq ""} {
      continue
    } else {
      error "unparsed line in the annotation report: $line"
    }
  }
  foreach name $names {
    set driver [sta::find_pin $name]
    if {$driver eq "NULL" || $driver eq ""} {
      error "annotation report names $name, which is not in the netlist"
    }
    set home [owner $driver $tiles]
    set loads 0
    set crossing 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load]} {
        incr loads
        if {[owner $pin $tiles] ne $home} {
          set crossing 1
        }
      }
    }
    $pins finish
    if {!$loads} {
      continue
    }
    dict incr counts [expr {$crossing ? "crossing" : $home}]
  }
  return $counts
}

if {[catch {
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER is $corner, and only SS and FF are timed"
  }
  set sdc constraints/lbist_top_$mode.sdc
  need_file $sdc
  progress "mode $mode, corner $corner"

  # Read the standard cells of all three threshold voltages and the SRAM macros. The kit's libraries
  # put timing groups on output pins, which OpenSTA reports thousands of times (message 1212).
  # The sequential cells are read as sign-off reads them, from its copies beside the top's results:
  # there the clock gates' clock arcs have no when condition, so that a gate whose enable or test
  # enable is held at 1 passes the clock. With the kit's own copy the registers behind the gates
  # had no clock in the shift and capture modes, and the port reference moved to another register.
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set seq_dir $top_dir/liberty$lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty [need_file $lib_dir/asap7sc7p5t_$file]
    }
    read_liberty [need_file $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }

  # Link the top with every tile instance expanded to the tile's routed netlist
  set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$top_dir/layout/final.v"}]
  read_verilog [need_file $tile_dir/layout/final.v]
  read_verilog [need_file $top_netlist]
  link_design lbist_top
  set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == lbist_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 8} {
    fail "the top holds [llength $tiles] tile instances, and eight are expected: $tiles"
  }
  progress "tile copies $tiles"
  progress "[llength [get_cells -hierarchical *]] instances"
  result tiles [llength $tiles]

  # Read the top's parasitics ahead of the tiles'. OpenSTA joins a copy's port nets to the top net
  # that the top's SPEF made, whereas a top SPEF read later replaces those nets and drops the tile's part.
  set top_parasitics [expr {[info exists ::env(FLAT_TOP_PARASITICS)] ? $::env(FLAT_TOP_PARASITICS) : "$top_dir/parasitics"}]
  sta::redirect_string_begin
  set spef_error [catch {
    if {$top_parasitics eq "none"} {
      result top_spef none
    } else {
      read_spef [need_file $top_parasitics/$corner.spef]
      result top_spef $top_parasitics/$corner.spef
    }
    set tile_spef [need_file $tile_dir/parasitics/$corner.spef]
    foreach tile $tiles {
      puts "read_spef -path $tile $tile_spef"
      read_spef -path $tile $tile_spef
    }
  } spef_message]
  set spef_text [sta::redirect_string_end]
  puts -nonewline $spef_text
  if {$spef_error} {
    error $spef_message
  }
  if {$top_parasitics eq "none"} {
    fail "no top parasitics: the top is timed without wires, and nets that leave a tile copy are not judged"
  }
  set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_text]
  result spef_warnings $spef_warnings
  if {$spef_warnings} {
    fail "read_spef printed $spef_warnings warnings"
  }

  # Count the nets left without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $out/annotation.rpt w]
  puts $report $annotation
  close $report
  set counts [unannotated_nets $annotation $tiles]
  dict for {where count} $counts {
    progress "nets without parasitics, $where: $count"
    result unannotated_$where $count
  }
  set judged 0
  dict for {where count} $counts {
    if {$where ni {top crossing} || $top_parasitics ne "none"} {
      incr judged $count
    }
  }
  result unannotated $judged
  set limit $::env(FLAT_LIMIT)
  if {$judged > $limit} {
    fail "$judged nets have no parasitics, and at most $limit may"
  } else {
    pass "$judged nets without parasitics (at most $limit)"
  }
  foreach tile $tiles {
    if {[dict get $counts $tile] > $limit} {
      fail "$tile has [dict get $counts $tile] nets without parasitics"
    }
  }

  # The port budgets count from the top's own registers, as in sign-off (specification, section
  # Clocking): find them in a session with the tiles as black boxes, and give them to the constraints
  progress "port reference"
  set reference_file $out/port_reference.txt
  file delete $reference_file
  set reference_failed [catch {exec env REF_MODE=$mode REF_CORNER=$corner REF_TOP_NETLIST=$top_netlist \
    REF_TOP_SPEF=[expr {$top_parasitics eq "none" ? "none" : "$top_parasitics/$corner.spef"}] \
    REF_OUT=$reference_file FLOW_HOME=$::env(FLOW_HOME) REF_SEQ_DIR=$seq_dir \
    [expr {[info exists ::env(FLAT_REFERENCE_STA)] ? $::env(FLAT_REFERENCE_STA) : "sta"}] \
    -no_init -no_splash -exit scripts/port_reference.tcl 2>@1} reference_log]
  set channel [open $out/port_reference.log w]
  puts $channel $reference_log
  close $channel
  if {$reference_failed} {
    error "the port reference session failed (log $out/port_reference.log)"
  }
  if {![file readable $reference_file]} {
    error "the port reference session wrote no $reference_file (log $out/port_reference.log)"
  }
  set ::lbist_port_reference [dict create]
  set channel [open $reference_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 2} {
      error "unparsed line in $reference_file: $line"
    }
    dict set ::lbist_port_reference {*}$line
    progress "port budgets of [lindex $line 0] count from [lindex $line 1]"
    result reference_[lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![dict exists $::lbist_port_reference core_clk]} {
    error "$reference_file names no register for core_clk"
  }
  # Read the constraints as written, with every at_mean_arrival of the port file replaced by
  # port_reference, in copies written beside the results
  set channel [open constraints/lbist_top_ports.sdc]
  set text [read $channel]
  close $channel
  set count [regsub -all {\mat_mean_arrival\M} $text port_reference text]
  if {$count != 3} {
    error "constraints/lbist_top_ports.sdc calls at_mean_arrival $count times, and flat timing replaces 3"
  }
  set channel [open $out/lbist_top_ports.sdc w]
  puts -nonewline $channel "# Written by scripts/flat_timing.tcl from constraints/lbist_top_ports.sdc, with port_reference\n$text"
  close $channel
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^source constraints/lbist_top_ports\.sdc$} $text "source $out/lbist_top_ports.sdc" text]
  if {$count != 1} {
    error "$sdc sources constraints/lbist_top_ports.sdc $count times, and flat timing expects 1"
  }
  set sdc $out/lbist_top_$mode.sdc
  set channel [open $sdc w]
  puts -nonewline $channel "# Written by scripts/flat_timing.tcl from constraints/lbist_top_$mode.sdc\n$text"
  close $channel

  # Read the top's constraints on the built trees, and keep what they print
  set ::clock_tree_built 1
  progress "read_sdc $sdc"
  sta::redirect_string_begin
  set sdc_error [catch {read_sdc $sdc} sdc_message]
  set sdc_text [sta::redirect_string_end]
  puts -nonewline $sdc_text
  set report [open $out/sdc.log w]
  puts $report $sdc_text
  close $report
  if {$sdc_error} {
    error "$sdc: $sdc_message"
  }
  set_propagated_clock [all_clocks]
  set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_text]
  result sdc_warnings $sdc_warnings
  if {$sdc_warnings} {
    fail "$sdc printed $sdc_warnings warnings, listed in $out/sdc.log"
  } else {
    pass "$sdc read without warnings"
  }

  # Report the worst paths of every group
  progress "report_checks"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 > $out/setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 > $out/hold.rpt

  # Record the worst slack and its path at each side
  foreach {side label} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      error "no $label path was found"
    }
    set slack [format %.1f [get_property $worst slack]]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    result ${label}_wns $slack
    result ${label}_tns $tns
    result ${label}_from $from
    result ${label}_to $to
    progress "$label worst slack $slack ps, total $tns ps, from $from to $to"
    if {$slack < 0} {
      fail "$label slack $slack ps in mode $mode at $corner, from $from to $to"
    } else {
      pass "$label slack $slack ps"
    }
  }

  # The worst hold slack at each tile input, at the tile's own cells that the input drives, for the
  # comparison with the top timed on the tiles' views (scripts/tile_input_hold.py)
  progress "hold slack at the tiles' inputs"
  set table [open $out/tile_inputs.txt w]
  set count 0
  foreach tile $tiles {
    foreach port [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
      set worst ""
      set pins [$port connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_load] && [string match "$tile/*" [get_full_name $pin]]} {
          set slack [get_property $pin slack_min]
          if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      $pins finish
      if {$worst ne ""} {
        puts $table "$tile [string range [get_full_name $port] [string length $tile/] end] [format %.2f $worst]"
        incr count
      }
    }
  }
  close $table
  result tile_inputs $count
  progress "$count tile inputs written to $out/tile_inputs.txt"
} message]} {
  fail $message
}

result failures $failures
close $result_file
if {$failures} {
  progress "$mode $corner FAIL ($failures findings)"
  exit 1
}
progress "$mode $corner PASS"
exit 0
