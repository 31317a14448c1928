# Constraints of one mode, written out whole for the hand-off

# The committed SDC sources its shared files and the port budget helper, and its budgets refer to the
# register nearest the mean clock arrival, so it is read on the routed level with its parasitics and
# written back with every object and reference pin spelled out.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Give every name the plain slash, as the views scripts do before they write the SPEF
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
sta::set_path_divider |
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)
puts "views sdc: $::env(VIEWS_MODE_SDC) written to $::env(VIEWS_SDC_OUT)"
