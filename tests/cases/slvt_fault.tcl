# Damaged copy for the SLVT share check

# Run as: openroad -exit -no_init tests/cases/slvt_fault.tcl with FAULT_IN and FAULT_OUT set
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every other RVT or LVT logic cell to its SLVT twin
set swapped 0
set turn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    continue
  }
  if {[incr turn] % 2} {
    continue
  }
  set twin [$db findMaster "${stem}SL"]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: swapped $swapped cells to SLVT"

write_db $::env(FAULT_OUT)
