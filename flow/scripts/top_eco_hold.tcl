# Top ECO: hold repair on the routed database
#
# The repair tried on the routed top-route-2 diverged in detailed route (913,164 violations at 70%
# of the first iteration), since every cell could move and every net was open to the router. Here
# only new and resized cells move, only their nets lose their wires, and a net whose pin the router
# finds without an access point (DRT-1231, run top-eco-1) loses its wires as well before the
# router runs again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the routed wires and read them at both corners
# The flat names keep their slashes, so the SPEF is read with | as the divider.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exec sed -i {s:^\*DIVIDER /$:*DIVIDER |:} $spef
  sta::set_path_divider |
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}
read_routed_parasitics $::env(RESULTS_DIR)/5_eco_before.spef
set ::clock_tree_built 1
source $::env(TOP_CTS_SDC)

set ::report [open $::env(REPORTS_DIR)/top_eco_hold.rpt w]
puts $::report "Hold repair on the routed top (flow/scripts/top_eco_hold.tcl), lbist mode, ps"
proc eco_slack {stage} {
  foreach corner {slow fast} {
    set line [format "  %-7s %-4s setup %8.1f, hold %7.1f, hold tns %9.1f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
    puts $::report $line
    puts "top eco hold:$line"
  }
}
eco_slack "before"

# Repair hold with every present cell held in place
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
check_placement -verbose
puts $::report "  cells added or resized: [expr {[llength [$block getInsts]] - [dict size $masters]}] added, nets touched [dict size $touched]"

# Reroute the touched nets, and any net that the router finds without pin access
proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
destroy_wires [dict keys $touched]
global_route -end_incremental
set attempt 1
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "top eco hold: detailed route failed: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "top eco hold: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts $::report "  detailed route attempt $attempt: no access point at $pin_name; net [$net getName] rerouted"
  puts "top eco hold: no access point at $pin_name, rerouting [$net getName]"
  global_route -start_incremental
  destroy_wires [list [$net getName]]
  global_route -end_incremental
  incr attempt
}
filler_placement $::env(FILL_CELLS)
global_connect

# Time the result on its own wires
read_routed_parasitics $::env(RESULTS_DIR)/5_eco_after.spef
eco_slack "after"
close $::report

source flow/scripts/name_check.tcl
check_unique_names
write_db $::env(RESULTS_DIR)/5_route.odb
