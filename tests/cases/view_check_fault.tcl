# Tile view without wires, for the view check's fault target

# Write the slow view as the views of run tile-route-2 were written: the wires are extracted but
# never read into the timer.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_db $::env(FAULT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Read the constraints without driving cells, as the views do
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/lbist_tile_lbist.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell
write_timing_model -library_name lbist_tile_slow -cell_name lbist_tile $::env(FAULT_LIB)
puts "view check fault: tile view without wires in $::env(FAULT_LIB)"
