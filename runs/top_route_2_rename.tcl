# Rename the tile clock nets of run top-route-2's routed database
# Applied once, to build/top/results/asap7/lbist_top/base/5_route.odb of run top-route-2, whose
# tree named 18 tile clock nets as the buffers that drive them. flow/scripts/top_cts.tcl now names
# them tile_clock_net_*, so a rebuild needs no rename; the wiring is left as it is.
# openroad -exit -no_init runs/top_route_2_rename.tcl

source flow/scripts/name_check.tcl
set database build/top/results/asap7/lbist_top/base/5_route.odb
read_db $database
if {![catch {check_unique_names} message]} {
  error "rename: the database has no shared names"
}
puts $message
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^tile_clock_([0-9]+_([0-9]+|delay_[0-9]+))$} $name -> suffix]} {
    $net rename tile_clock_net_$suffix
    incr renamed
  }
}
puts "rename: $renamed nets renamed"
check_unique_names
write_db $database
