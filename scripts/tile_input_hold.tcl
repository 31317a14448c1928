# Hold slack at every tile input of the routed top, timed on the tiles' Liberty views
#
# The top's sign-off times the tiles through their views. This session does the same, one mode at
# one corner, and writes the worst hold slack at each input pin of each tile instance. Flat timing
# (scripts/flat_timing.tcl) writes the same table with the tiles expanded to their routed netlists,
# taken at the tile's boundary cells, and scripts/tile_input_hold.py compares the two.
#
# Inputs: HOLD_MODE, HOLD_CORNER (SS or FF), HOLD_TOP_NETLIST, HOLD_TOP_SPEF, HOLD_TILE_LIB,
# HOLD_OUT (a folder), FLOW_HOME. Output: HOLD_OUT/tile_inputs.txt, one line a pin:
# instance, port, hold slack in ps.

set start [clock seconds]
proc progress {message} {
  puts "tile input hold [expr {[clock seconds] - $::start}] s: $message"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)
file mkdir $out
if {$corner ni {SS FF}} {
  error "HOLD_CORNER is $corner, and only SS and FF are timed"
}
progress "mode $mode, corner $corner, tiles from [file tail $::env(HOLD_TILE_LIB)]"

# Standard cells of all three threshold voltages, the SRAMs and the tile's view. The sequential
# cells are read from run-time copies without the clock gates' 'when' condition, under which OpenSTA
# passes no clock through a gate whose test enable is held at 1; sign-off times those gates.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set removed 0
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [need_file $lib_dir/asap7sc7p5t_$file]
  }
  set seq [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set channel [open $seq]
  set text [read $channel]
  close $channel
  incr removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
  set copy [file join $out [file tail $seq]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
if {!$removed} {
  error "no clock gate condition was found in the sequential Liberty of $corner"
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [need_file $lib_dir/$macro.lib]
}
read_liberty [need_file $::env(HOLD_TILE_LIB)]

read_verilog [need_file $::env(HOLD_TOP_NETLIST)]
link_design lbist_top
read_spef [need_file $::env(HOLD_TOP_SPEF)]

# The mode's constraints as sign-off reads them, on the built trees
set ::clock_tree_built 1
read_sdc [need_file constraints/lbist_top_$mode.sdc]
set_propagated_clock [all_clocks]

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lbist_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "the top holds [llength $tiles] tile instances, and eight are expected"
}

# Every input pin of every tile instance that a hold check ends at
progress "hold slack at the tiles' input pins"
set table [open $out/tile_inputs.txt w]
set count 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    puts $table "$tile [get_property $pin lib_pin_name] [format %.2f $slack]"
    incr count
  }
}
close $table
if {!$count} {
  error "no tile input pin has a hold slack"
}
progress "$count tile input pins written to $out/tile_inputs.txt"
