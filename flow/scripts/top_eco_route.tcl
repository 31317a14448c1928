# Top ECO: edit a routed database and route only what the edit changed
#
# Used by the ECO stage (top_eco.tcl) between its own eco_begin and
# eco_finish. The session must not extract its own database before it routes: in runs top-route-2
# and top-route-7 the sessions that did diverged in detailed route (913,164 and 675,615 violations
# in the first iteration), and on run top-route-8's routed database detailed_route with
# no edit stays at 284 violations at 20% of the first iteration, against 414,576 once
# extract_parasitics has run in the same session (runs/top_eco_2.rst). The parasitics come from a
# session of its own (top_eco_extract.tcl, read by top_eco_parasitics.tcl).
#
# eco_begin takes the fillers out, starts the incremental global route before the first edit, so
# that it sees every net that the edit makes or changes, records every net's terminals and every
# cell, and holds every present cell in place. eco_finish frees the resized cells, which may have
# grown into their neighbours, legalises the new and resized cells only, takes the wires off every
# net whose terminals changed or whose cells were added, resized or moved, routes them globally and
# in detail with the flow's own arguments, lists the nets whose pins the router finds without an
# access point (DRT-1231) for the next attempt of the round, repairs antennas as the flow's detailed
# route does, stops on any marker left, fills and writes the database (output).

source flow/scripts/name_check.tcl

# The terminals of a net, sorted
proc eco_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc eco_begin {} {
  set block [ord::get_db_block]
  remove_fillers
  set ::eco_terms [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_terms [$net getName] [eco_net_terms $net]
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set ::eco_masters [dict create]
  set ::eco_locations [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_locations [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Nets whose pins the router found without an access point in an earlier attempt of this round
proc eco_access_file {} {
  return $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).access
}

proc eco_access_nets {} {
  if {![file exists [eco_access_file]]} {
    return {}
  }
  set channel [open [eco_access_file]]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  return $names
}

proc eco_destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# tag names the stage in messages and reports; report is an open channel
proc eco_finish {tag report output} {
  set block [ord::get_db_block]
  # A resized cell may have grown into its neighbours: it moves, as a new cell does
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set touched [dict create]
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $::eco_masters $name]} {
      incr added
    } elseif {[dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $::eco_locations $name] eq [$inst getLocation]} {
      continue
    } else {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco_terms $name] || [dict get $::eco_terms $name] ne [eco_net_terms $net]} {
      dict set touched $name 1
    }
  }
  check_placement -verbose
  set line "  cells added $added, resized $resized, moved $moved; nets rerouted [dict size $touched]"
  puts $report $line
  puts "$tag:$line"
  flush $report

  set access_nets [eco_access_nets]
  if {[llength $access_nets]} {
    puts $report "  nets without an access point in an earlier attempt, rerouted: [join $access_nets {, }]"
  }
  eco_destroy_wires [concat [dict keys $touched] $access_nets]
  global_route -end_incremental
  # ECO_REROUTE_ALL=1: the wires of every signal and clock net come off after the global route, so
  # that the detailed route starts from the guides alone, as the route stage's own does. On run
  # top-route-10 the incremental route of round 1 stopped on DRT-1231 at pins of nets that the
  # round had not touched, three times, 24 to 40 minutes in, each time at another pin; a route
  # from the guides computes every pin's access anew and took about as long as one incremental
  # attempt (runs/top_route_10.rst).
  if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1} {
    set all {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend all [$net getName]
      }
    }
    eco_destroy_wires $all
    puts $report "  every wire taken off before the detailed route: [llength $all] nets"
    flush $report
  }

  # The flow's own detailed route arguments (its detail_route.tcl)
  set drc $::env(REPORTS_DIR)/5_${tag}_drc.rpt
  set args [list -output_drc $drc -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # The router names the pins without an access point only in its log, so the log is kept. A second
  # detailed route in the same session stalled (run top-route-10: 776 markers through 64 passes), so
  # the nets of those pins are written out, the round fails, and the stage runs the round again with
  # their wires taken off as well (eco_access_nets).
  if {[catch {tee -variable route_log [list detailed_route {*}$args]} message]} {
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} \
      "$message\n$route_log"] { set pin }]]
    if {![llength $pins]} {
      error "$tag: detailed route failed: $message"
    }
    set channel [open [eco_access_file] a]
    foreach pin_name $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "$tag: no instance for $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      puts $channel [$net getName]
      puts $report "  detailed route: no access point at $pin_name; net [$net getName] rerouted in the next attempt"
    }
    close $channel
    flush $report
    error "$tag: detailed route failed: [llength $pins] pins without an access point, nets listed in [eco_access_file]"
  }

  # Antenna repair after routing, as the flow's own detailed route does it
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iterations 1
    if {[repair_antennas]} {
      detailed_route {*}$args
    }
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$args
      incr iterations
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_${tag}_antennas.log
  if {![design_is_routed]} {
    error "$tag: the design has unrouted nets"
  }

  # The router's own report of what it left
  if {![file exists $drc]} {
    error "$tag: no detailed route report $drc"
  }
  set channel [open $drc]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts $report "  detailed route markers $markers"
  flush $report
  if {$markers > 0} {
    error "$tag: detailed route left $markers markers"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_unique_names
  write_db $output
}

# Hold or free the nets of the cluster ports, which run as plain wires onto the tiles' pins by design
proc eco_cluster_port_nets_dont_touch {value} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match cluster* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch $value
      incr count
    }
  }
  return $count
}
