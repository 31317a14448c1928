# Flat timing faults

set fault $::env(FLAT_FAULT)
puts "fault: $fault"

# Read the SPEF meant for u_tile5 into u_tile6 (path), so copy 5 keeps no parasitics
rename read_spef fault_read_spef
proc read_spef {args} {
  set index [lsearch -exact $args -path]
  if {$::fault eq "path" && $index >= 0 && [lindex $args $index+1] eq "u_tile5"} {
    lset args $index+1 u_tile6
    puts "fault: parasitics of u_tile5 read into u_tile6"
  }
  fault_read_spef {*}$args
}

# Give 10 ns to the last cell of the worst register path inside u_tile3 (slack), once the clocks are propagated
rename set_propagated_clock fault_set_propagated_clock
proc set_propagated_clock {args} {
  fault_set_propagated_clock {*}$args
  if {$::fault ne "slack"} {
    return
  }
  set clock_pins [lmap pin [all_registers -clock_pins] { expr {[string match u_tile3/* [get_full_name $pin]] ? $pin : [continue]} }]
  set data_pins [lmap pin [all_registers -data_pins] { expr {[string match u_tile3/* [get_full_name $pin]] ? $pin : [continue]} }]
  set end [lindex [find_timing_paths -path_delay max -from $clock_pins -to $data_pins] 0]
  if {$end eq ""} {
    error "fault: no register path inside u_tile3"
  }
  # The path's pins run from the endpoint back to the clock source.
  set pins [[$end path] pins]
  set from [lindex $pins 2]
  set to [lindex $pins 1]
  if {[$from instance] ne [$to instance]} {
    error "fault: [get_full_name $from] and [get_full_name $to] are not one cell's pins"
  }
  set_assigned_delay -cell -from $from -to $to 10000
  puts "fault: [get_full_name $from] to [get_full_name $to] set to 10 ns"
}

# Run the port reference session with a program that only fails (reference), so that no register
# is named for the port budgets
if {$fault eq "reference"} {
  set ::env(FLAT_REFERENCE_STA) false
  puts "fault: the port reference session runs false"
}

source scripts/flat_timing.tcl
