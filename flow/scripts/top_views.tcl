# Top views of one corner from the routed database

# One corner is loaded in each session, since with several write_timing_model gives every view
# the slow corner's clock-to-output.
set corner $::env(CORNERS)
set libs $::env([string toupper $corner]_LIB_FILES)
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set views_dir $::env(TOP_VIEWS_DIR)
file mkdir $views_dir

# Give every name the plain slash. The tree builder escapes the slash in the names that it makes under
# a kept module, and the SPEF reader finds only one of the two forms.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Extract the routed wires and read them back. Extraction alone leaves the timer without any wire:
# the views of run top-route-3 read hold -81.8 ps at SS where sign-off reads +12.9 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $views_dir lbist_top_$corner.spef]
write_spef $spef

# Mark | as the divider, since the flat names keep their slashes. With / the reader left 866 drivers
# of run top-route-3 without wires, the clock nets behind the gates among them.
exec sed -i {s:^\*DIVIDER /$:*DIVIDER |:} $spef
proc read_parasitics {spef} {
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
report_parasitic_annotation

# Read the lbist constraints on the built tree without their driving cells, which
# write_timing_model would count into every arc
rename set_driving_cell project_set_driving_cell
set ::dropped_driving_cells {}
proc set_driving_cell {args} {
  lappend ::dropped_driving_cells $args
}
set ::clock_tree_built 1
source constraints/lbist_top_lbist.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Read the parasitics again, since the port budgets asked for arrivals while the SDC was read and the
# timer keeps the nets' reduced models from then
read_parasitics $spef

# Write the model on freshly read parasitics. After any timing update write_timing_model keeps the
# derated delays, although it sets the derates aside, and every arc then came out 5% slow.
read_parasitics $spef
write_timing_model -library_name lbist_top_$corner -cell_name lbist_top \
  [file join $views_dir lbist_top_$corner.lib]

# Record the session's slack, its database and the tile view that it loaded, which the view check
# holds against sign-off. The driving cells are given back first, so that the record reads the
# constraints as sign-off does: without them, the session's worst hold at TT in run top-eco-4 was an
# AHB-Lite input whose ideal edge made it 10.6 ps faster (6.4 ps against sign-off's 12.3 ps).
set hold_without [worst_slack -min]
foreach arguments $::dropped_driving_cells {
  set_driving_cell {*}$arguments
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "top views: %s, setup %.1f ps, hold %.1f ps (%.1f ps without the driving cells)" $corner $setup $hold $hold_without]
report_checks -path_delay min -group_path_count 5 -format end
set record [open [file join $views_dir lbist_top_$corner.slack] w]
puts $record "setup $setup"
puts $record "hold $hold"
puts $record "odb [lindex [exec sha256sum $::env(RESULTS_DIR)/6_final.odb] 0]"
puts $record "tile_lib [lindex [exec sha256sum [lsearch -inline $libs */lbist_tile_$corner.lib]] 0]"
close $record

# Abstract and netlists once, from the slow session: one without fill and supplies for timing and
# simulation, one with every cell and the supply pins for LVS and power
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir lbist_top.lef]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : 1} }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views_dir lbist_top.v]
  write_verilog -include_pwr_gnd [file join $views_dir lbist_top_pg.v]
}
puts "top views: the $corner corner in $views_dir"
