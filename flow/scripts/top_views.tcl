# Top views of one corner from the routed database

# One corner is loaded in each session, since with several write_timing_model gives every view
# the slow corner's clock-to-output.
set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Read the lbist constraints on the built tree without their driving cells, which
# write_timing_model would count into every arc
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/lbist_top_lbist.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

puts [format "top views: %s, setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
# Name the worst hold endpoints: without driving cells the input ports switch with ideal edges
report_checks -path_delay min -group_path_count 5 -format end
set views_dir $::env(TOP_VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name lbist_top_$corner -cell_name lbist_top \
  [file join $views_dir lbist_top_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir lbist_top.lef]
}
puts "top views: the $corner corner in $views_dir"
