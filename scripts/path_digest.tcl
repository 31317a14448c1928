# Worst paths of the routed top by class

# Load the sign-off run's layout, parasitics and one mode's constraints at one corner
set out $::env(DIGEST_OUT)
set corner $::env(DIGEST_CORNER)
set mode $::env(DIGEST_MODE)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : "slow"}]
foreach lib $::env(DIGEST_LIBS) {
  read_liberty $lib
}
read_db $::env(DIGEST_RUN)/layout/final.odb
read_spef $::env(DIGEST_RUN)/parasitics/$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/lbist_top_$mode.sdc

# Write the 40 worst endpoints of each check, then a count by start and end group
foreach {kind delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 40 -endpoint_path_count 1 -format end > $out/$kind.end
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap} -digits 1 > $out/$kind.rpt
}
puts "path digest: $mode $corner written to $out"
