# Port budget reference of the top, as sign-off times the top: the register that the constraints
# name for each clock when the tiles are hardened blocks, so that only the top's own registers count
#
# Flat timing (flat_timing.tcl) runs this in a session of its own before it reads the constraints,
# and counts the port budgets from the same registers (specification, section Clocking). The tiles are left
# as black boxes here, and the top's parasitics are read, as in flat timing. Inputs: REF_MODE,
# REF_CORNER, REF_TOP_NETLIST, REF_TOP_SPEF (or none), FLOW_HOME, REF_SEQ_DIR (the sequential cells
# as flat timing reads them); output REF_OUT, one line per clock:
# the clock's name and the full name of its reference register's clock pin, or - where the
# constraints name no register (an ideal clock). Any error or a clock without a line fails.

set mode $::env(REF_MODE)
set corner $::env(REF_CORNER)
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
  read_liberty $::env(REF_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(REF_TOP_NETLIST)
link_design lbist_top
if {[llength [get_cells -quiet -filter "ref_name == lbist_tile" *]] != 8} {
  error "port reference: the top does not hold eight tile instances"
}
if {$::env(REF_TOP_SPEF) ne "none"} {
  read_spef $::env(REF_TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/lbist_top_$mode.sdc

set channel [open $::env(REF_OUT) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {[sta::find_clock $clock] eq "NULL" || [[sta::find_clock $clock] is_virtual]} continue
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] > 1} {
    error "port reference: the constraints named [llength $chosen] registers for $clock"
  }
  if {[llength $chosen]} {
    set label [string range [lindex $chosen 0] [expr {[string length $clock] + 1}] end]
    puts $channel "$clock $label"
    puts "port reference: $clock at $label"
  } else {
    puts $channel "$clock -"
    puts "port reference: $clock names no register"
  }
}
close $channel
