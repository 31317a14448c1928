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

# Keep the test clock muxes whole
# The tree builder clones a clock gate whose loads lie far apart, and takes each cell of the
# lbist_clock_mux wrapper for one: in run top-route-7 it cloned the hclk mux's AO22x2 for one far
# lockup latch, so the mux's select inverter drove both copies over a long wire (0.68 ns of slew at
# SS) and chain 7's lockup latch took its clock from the copy. The tree builder clones no cell whose
# placement is fixed, so the wrapper's cells stay FIRM through the tree step; the repair after it
# sets them back to PLACED.
set ::top_clock_mux_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_(hclk|tck)_mux/(mux_cell|select_inverter)$} [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  lappend ::top_clock_mux_cells [$inst getName]
}
if {[llength $::top_clock_mux_cells] != 4} {
  error "top cts: expected the 4 cells of the two test clock muxes, found [llength $::top_clock_mux_cells]: $::top_clock_mux_cells"
}
puts "top cts: [join $::top_clock_mux_cells {, }] held in place through the tree step"
