# Cell area and scheduler table cells (registers and clock gates) per 20 um of the spine channel and of the centre block
#
# Used for runs top-route-6 and top-route-7 (runs/top_route_6.rst, runs/top_route_7.rst).
# Usage: SPINE_DB=path/to/database.odb openroad -no_init -exit runs/top_spine_density.tcl
# The spine channel is the band from y 48.636 to 60.636 um (the specification's strip floorplan);
# "centre" counts the rest of the die outside the tiles. Taps, end caps and fill are left out.

read_db $::env(SPINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_y0 48.636
set spine_y1 60.636
array set area {}
array set table {}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match *FILLER* $name] || [string match DECAP* $name]} continue
  set box [$inst getBBox]
  set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 20) * 20}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {$y > $spine_y0 && $y < $spine_y1 ? "spine" : "centre"}]
  set key $band,$x
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  if {[string match "u_sched/g_table*" [$inst getName]]} {
    incr table($key)
  }
  incr counted
}
if {$counted == 0} {
  error "spine density: no standard cells in $::env(SPINE_DB)"
}
puts "spine density: $counted cells in $::env(SPINE_DB)"
foreach key [lsort -dictionary [array names area]] {
  lassign [split $key ,] band x
  puts [format "  %-6s x %3d to %3d um: cell area %6.1f um2, table cells %4d" $band $x [expr {$x + 20}] \
    $area($key) [expr {[info exists table($key)] ? $table($key) : 0}]]
}
