# Damaged top copy for the channel check

# Run as: openroad -exit -no_init tests/cases/channel_fault.tcl with FAULT_IN and FAULT_OUT set
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move tile 1 east by 8 um, which widens its channel to tile 0 past 12 um
set tile [$block findInst u_tile1]
if {$tile eq "NULL"} {
  error "fault: no instance u_tile1"
}
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 8 * $dbu}] $y
$tile setPlacementStatus FIRM
puts "fault: moved u_tile1 east by 8 um"

write_db $::env(FAULT_OUT)
