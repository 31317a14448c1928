# Damaged floorplan copy for the utilization check

# Run as: openroad -exit -no_init tests/cases/utilization_fault.tcl with FAULT_IN and FAULT_OUT set
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Remove every fourth logic cell, as if the outline had been drawn for a larger netlist
set removed 0
set turn 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [incr turn] % 4} {
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "fault: removed $removed cells"

write_db $::env(FAULT_OUT)
