# Damaged tile netlist for the clock check

# Run as: openroad -exit -no_init tests/cases/clock_fault.tcl with FAULT_IN (netlist), FAULT_LEFS
# and FAULT_OUT set
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FAULT_IN)
link_design lbist_tile
set block [ord::get_db_block]

# Put a delay cell in place of one branch buffer of the core_clk tree
set buffer [$block findInst clkbuf_5_0_0_core_clk_regs]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$buffer eq "NULL" || $delay eq "NULL" || ![$buffer swapMaster $delay]} {
  error "fault: cannot swap clkbuf_5_0_0_core_clk_regs for a delay cell"
}
puts "fault: clkbuf_5_0_0_core_clk_regs is now [[$buffer getMaster] getName]"

write_verilog $::env(FAULT_OUT)
