# Damaged top floorplan for the top floorplan check

# Run as: openroad -exit -no_init tests/cases/top_floorplan_fault.tcl with FAULT_IN and FAULT_OUT set
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "fault: no instance $name"
  }
  $inst setPlacementStatus PLACED
  return $inst
}

# Turn u_map_ram1 to MY in place, so that its pins face away from its partner
set ram [find_instance u_map_ram1/u_macro]
lassign [$ram getLocation] x y
$ram setOrient MY
$ram setLocation $x $y
$ram setPlacementStatus FIRM
puts "fault: turned u_map_ram1/u_macro to MY"

# Move u_tile6 north by half an M4 pitch, off the top's tracks
set tile [find_instance u_tile6]
lassign [$tile getLocation] x y
$tile setLocation $x [expr {$y + round(0.024 * $dbu)}]
$tile setPlacementStatus FIRM
puts "fault: moved u_tile6 north by 0.024 um"

# Move u_tile1 east by 8 um, which widens its channel to u_tile0 past 12 um
set tile [find_instance u_tile1]
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 8 * $dbu}] $y
$tile setPlacementStatus FIRM
puts "fault: moved u_tile1 east by 8 um"

# Put hclk on the south edge below its place on the north edge
set port [$block findBTerm hclk]
if {$port eq "NULL"} {
  error "fault: no port hclk"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set width [expr {double([$box getDX]) / $dbu}]
set length [expr {double([$box getDY]) / $dbu}]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
place_pin -pin_name hclk -layer $layer -location [list $x [expr {$length / 2}]] -pin_size [list $width $length]
puts "fault: moved hclk to the south edge"

write_db $::env(FAULT_OUT)
