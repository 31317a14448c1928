# Damaged tile for the scan chain definitions

# Run as: openroad -exit -no_init tests/cases/scan_defs_fault.tcl with FAULT_IN and FAULT_OUT set
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Cut one chain between two flops
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    $si disconnect
    puts "fault: cut a chain at [$inst getName]"
    break
  }
}

# Swap the nets of two scan outputs
set first [$block findBTerm "scan_out\[6\]"]
set second [$block findBTerm "scan_out\[7\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "fault: swapped the nets of scan_out\[6\] and scan_out\[7\]"

write_db $::env(FAULT_OUT)
