# Clock stage delays at one corner

# Load the routed database with its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
source $::env(STAGE_SDC)

# List each clock buffer with its net's span, its own delay and the worst wire delay behind it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(STAGE_OUT) w]
puts $out "instance,master,span_um,fanout,slew_in_ps,cell_ps,wire_ps"
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUFx*_ASAP7_75t_R $master]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set name [$inst getName]
  set in_arrival [get_property [get_pins $name/A] arrival_max_rise]
  set out_arrival [get_property [get_pins $name/Y] arrival_max_rise]
  if {$in_arrival eq "" || $out_arrival eq ""} continue
  set xs {}
  set ys {}
  set wire 0.0
  set fanout 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $load arrival_max_rise]
    if {$arrival ne ""} {
      set wire [expr {max($wire, $arrival - $out_arrival)}]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set slew [get_property [get_pins $name/A] slew_max_rise]
  puts $out [format "%s,%s,%.1f,%d,%.1f,%.1f,%.1f" $name $master $span $fanout $slew \
    [expr {$out_arrival - $in_arrival}] $wire]
  incr count
}
close $out
puts "clock stage delays: $count buffers written to $::env(STAGE_OUT)"
