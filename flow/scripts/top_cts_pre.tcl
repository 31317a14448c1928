# Top clock tree preparation

# Estimate clock nets on M5
set_wire_rc -clock -layer M5

# Take the tiles' and SRAMs' clock pins off the tree
# With them on it, the tree builder makes a macro tree of tiles, SRAMs and clock gates and delays the
# register tree to match it (run top-cts-trial: 8,419 hold misses, gated and plain registers 130 ps
# apart). The top's own registers and clock gates get one tree, and the macros join it afterwards.
set ::top_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lbist_tile"} {
    set clock_pin [$inst findITerm core_clk]
  } elseif {[string match fakeram_* $master]} {
    set clock_pin [$inst findITerm clk]
  } else {
    continue
  }
  lappend ::top_macro_clocks [list [$inst getName] [[$clock_pin getMTerm] getName] $master]
  $clock_pin disconnect
}
puts "top cts: [llength $::top_macro_clocks] macro clock pins set aside"
