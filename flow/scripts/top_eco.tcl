# Top ECO on the routed database, in two rounds, each with one incremental route
#
# Round 1 (ECO_ROUND=1): the tile columns move against the top's registers first
# (top_eco_columns.tcl): a column whose tiles clock late loses hold at its cluster inputs, which run
# as plain wires onto the tiles' pins, and nothing but the clock can mend that. Slew and
# capacitance are repaired next with the flow's margins, then setup and hold on the moved clock,
# with the cluster ports' nets held as they are.
#
# Round 2 (ECO_ROUND=2): setup and hold again, on the extraction of round 1's routed result. A net
# that a repair splits keeps the parasitics of its old, longer wire in the session that split it,
# so the gates it drives look slower there than they are once routed: in run top-eco-3 the slew
# repair took a buffer's fanout from 21 to 4 and the AND4 after it from 45.9 to 18.0 ps at FF, and
# three hold paths that the session read at +7.1 ps came out at -7.4 ps (runs/top_eco_3.rst).
# Endpoints that repair_timing leaves under the hold aim (RSZ-0064), and those whose path a tile
# launches under the aim plus the views' margin (below), get delay buffers at their pin where their
# setup slack allows. A round 2 with nothing under its aims writes its input unchanged and routes
# nothing.
#
# The parasitics come from an extraction in a session of its own, and this session never extracts
# (top_eco_route.tcl gives the reason); the clock nets that the column edit changes are timed
# without their wires until the route. Inputs ECO_ROUND, ECO_INPUT and ECO_SPEF; output ECO_OUTPUT,
# all in the results folder; the report is appended to top_eco.rpt.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set round $::env(ECO_ROUND)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

source flow/scripts/top_eco_parasitics.tcl
source flow/scripts/top_eco_route.tcl
source flow/scripts/top_eco_columns.tcl
eco_read_parasitics $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]

set ::report [open $::env(REPORTS_DIR)/top_eco.rpt a]
if {$round == 1} {
  puts $::report "ECO on the routed top (flow/scripts/top_eco.tcl), lbist mode, ps"
}
puts $::report "round $round: $::env(ECO_INPUT) to $::env(ECO_OUTPUT)"
proc eco_slack {stage} {
  foreach corner {slow fast} {
    set line [format "  %-8s %-4s setup %8.1f, hold %7.1f, hold tns %9.1f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
    puts $::report $line
    puts "top eco:$line"
  }
  flush $::report
}
eco_slack "before"

# Margins: the issue's aims after the ECO are +10 ps of setup at SS and +5 ps of hold in every mode;
# the hold margin takes 5 ps more for the difference between this session's timing and sign-off's.
set setup_margin 10
set hold_margin 10
set hold_aim 5
puts $::report "  repair margins: setup $setup_margin, hold $hold_margin; hold aim $hold_aim"

# A path that a tile launches is held to more than the aim. The tile's views carry one delay per
# arc, the late one (write_timing_model), so this session, and sign-off, which read the same views,
# time such a path later than flat timing does by the spread between the tile's early and late
# clock-to-output. On the hold paths from the tiles' spine outputs into u_bcast/return_data that
# spread was 18.1 to 22.4 ps at SS and 7.0 to 9.7 ps at FF over all 128 endpoints (run top-eco-2's
# sign-off netlists, flat against views, runs/top_eco_4.rst): the margin is its largest value,
# rounded up. Round 1 precedes the route and holds every path to the aim alone; round 2 judges the
# margin on the extracted wires.
set view_margin [expr {$round == 1 ? [dict create slow 0 fast 0] : [dict create slow 23 fast 10]}]
puts $::report "  tile-launched hold margin: [dict get $view_margin slow] ps at SS, [dict get $view_margin fast] ps at FF"

# Endpoints under their aim: {name {corner slack required}}, the largest shortfall of the two corners
proc eco_hold_under {aim view_margin} {
  set under [dict create]
  foreach corner {fast slow} {
    set margin [dict get $view_margin $corner]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$aim + $margin}] \
        -group_path_count 2000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set from [get_full_name [get_property $path_end startpoint]]
      set required [expr {[string match u_tile* $from] ? $aim + $margin : $aim}]
      set slack [expr {[$path_end slack] * 1e12}]
      if {$slack >= $required} continue
      if {![dict exists $under $name]
          || $required - $slack > [lindex [dict get $under $name] 2] - [lindex [dict get $under $name] 1]} {
        dict set under $name [list $corner $slack $required]
      }
    }
  }
  return $under
}

# Endpoints under their aim in the other modes, from the tables of the mode and corner sessions
# (top_eco_measure.tcl) on this round's input: this session times lbist mode alone, and in shift
# and capture the test clock muxes put core_clk on the hclk and tck trees, so paths such as the TAP
# crossing's held_wdata to bus_wdata are timed there alone (+3.6 ps at FF in shift in run
# top-eco-5). Same form as eco_hold_under.
proc eco_table_holds {dir modes aim view_margin} {
  set under [dict create]
  foreach mode $modes {
    foreach corner {slow fast} {
      set table [file join $dir ${mode}_$corner.txt]
      if {![file exists $table]} {
        error "top eco: no table $table"
      }
      set source [open $table]
      foreach line [split [read $source] "\n"] {
        if {[lindex $line 0] ne "hold"} continue
        lassign $line - name slack from
        set required [expr {[string match u_tile* $from] ? $aim + [dict get $view_margin $corner] : $aim}]
        if {$slack >= $required} continue
        if {![dict exists $under $name]
            || $required - $slack > [lindex [dict get $under $name] 2] - [lindex [dict get $under $name] 1]} {
          dict set under $name [list $corner $slack $required]
        }
      }
      close $source
    }
  }
  return $under
}

set_dont_use $::env(DONT_USE_CELLS)

proc eco_worst {} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $worst
}

# Tile columns: choose from the tables of the mode and corner sessions (top_eco_measure.tcl), then
# edit with every present cell held in place. The views' margin is round 2's; the repair credit is
# about two of the delay buffers below (a BUFx2 added 16.4 ps of hold at SS in run top-eco-4). The
# spine skew is held 5 ps inside the clock check's bound (0.2 x period - 27 ps), for the difference
# between this flow's extraction and sign-off's parasitics, which the check reads.
proc eco_columns {} {
  upvar hold_aim hold_aim setup_margin setup_margin
  set skew_bound [expr {0.2 * [sta::time_sta_ui [[sta::find_clock core_clk] period]] - 27.0 - 5.0}]
  puts $::report [format "  spine skew held to %.1f ps (the clock check's bound less 5 ps)" $skew_bound]
  eco_columns_choose $::env(ECO_TABLES) {lbist mbist tap shift capture} $hold_aim $setup_margin \
    [dict create slow 23 fast 10] [dict create slow 30 fast 15] $skew_bound
}

# Whether the choice differs from the tree as it stands
proc eco_columns_changed {} {
  if {$::root_added} {
    return 1
  }
  foreach column $::columns {
    if {[dict exists $::present $column] && [lindex $::choice $column] ne [dict get $::present $column]} {
      return 1
    }
  }
  return 0
}

if {$round == 1} {
  eco_columns
  eco_begin
  eco_columns_edit
  eco_slack "columns"
} else {
  lassign [eco_worst] slow_setup slow_hold fast_setup fast_hold
  set table_under [eco_table_holds $::env(ECO_TABLES) {mbist tap shift capture} $hold_aim $view_margin]
  dict for {name found} $table_under {
    puts $::report [format "  under its hold aim in another mode: %s (%s hold %.1f, aim %.1f)" $name {*}$found]
  }
  set under [dict merge [eco_hold_under $hold_aim $view_margin] $table_under]
  set open 0
  dict for {name found} $under {
    if {![string match u_tile*/* $name] && [sta::find_pin $name] ne "NULL" && ![[sta::find_pin $name] is_top_level_port]} {
      incr open
    }
  }
  # After a route of every wire the columns are chosen again. That route takes every clock wire off
  # and routes it again, and on run top-route-11 it moved column 0, whose cells round 1 had left
  # alone, 10.8 ps later at SS: its cluster inputs came out at +1.8 ps of hold at FF on the views,
  # where round 1 had predicted +9.3 ps. Only the columns can mend those inputs, whose nets are held,
  # and this round routes only the clock nets that its edit changes.
  set columns_edit 0
  if {[info exists ::env(ECO_COLUMNS_AGAIN)] && $::env(ECO_COLUMNS_AGAIN)} {
    eco_columns
    set columns_edit [eco_columns_changed]
    puts $::report "  columns chosen again after a route of every wire: [expr {$columns_edit ? {edited} : {as they stand}}]"
  }
  if {$slow_setup >= 0 && $fast_setup >= 0 && !$open && !$columns_edit} {
    puts $::report "  nothing under the aims that this round can mend (setup 0, hold as below): input written unchanged, no route"
    close $::report
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    # The stage reads this mark: the timing of this round's input stands for its output
    close [open $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).unchanged w]
    exit
  }
  eco_begin
  if {$columns_edit} {
    eco_columns_edit
    eco_slack "columns"
  }
}

puts $::report "  cluster port nets held: [eco_cluster_port_nets_dont_touch 1]"
if {$round == 1} {
  # Slew and capacitance first, with the flow's margins, on the extracted wires
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  eco_slack "design"
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -max_buffer_percent 1 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
eco_slack "repaired"

# What repair_timing leaves under the hold aim at either corner (RSZ-0064) gets a delay buffer at
# the endpoint's pin, where the endpoint keeps 40 ps of setup at SS, the most that one BUFx2 costs
# there; at most 3 passes and 200 buffers in a round.

set delay_cell BUFx2_ASAP7_75t_R
set inserted 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set pass 1} {$pass <= 3} {incr pass} {
  # Names first: the path objects do not outlive the first edit. The other modes' endpoints count
  # in the first pass only, since this session cannot time them again.
  set under [eco_hold_under $hold_aim $view_margin]
  if {$round >= 2 && $pass == 1} {
    set under [dict merge $table_under $under]
  }
  set skipped {}
  set pass_inserted 0
  dict for {name found} $under {
    lassign $found corner slack required
    if {$inserted >= 200} {
      lappend skipped "$name (past the 200 delay buffers of a round)"
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
      lappend skipped "$name (port)"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
      lappend skipped "$name (held net)"
      continue
    }
    set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin \
      -group_path_count 1 -endpoint_path_count 1]
    set setup [expr {[llength $setup_paths] ? [[lindex $setup_paths 0] slack] * 1e12 : 1e6}]
    if {$setup < 40} {
      lappend skipped [format "%s (setup %.1f)" $name $setup]
      continue
    }
    set location [[$iterm getInst] getLocation]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name eco${round}_hold_$inserted -net_name eco${round}_hold_net_$inserted
    puts $::report [format "  pass %d: delay buffer at %s (%s hold %.1f, held to %.1f; setup %.1f)" \
      $pass $name $corner $slack $required $setup]
    incr inserted
    incr pass_inserted
  }
  if {!$pass_inserted} break
}
foreach item $skipped {
  puts $::report "  left under its hold aim: $item"
}
if {$inserted} {
  eco_slack "buffered"
}
eco_cluster_port_nets_dont_touch 0

eco_finish eco$round $::report $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
close $::report
