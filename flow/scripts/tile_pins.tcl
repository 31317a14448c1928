# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $::env(TILE_KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Return the bits of a bus in index order
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Find the M5 strap columns, which a vertical pin must stay clear of
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_spans [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
      }
    }
  }
}
set strap_spans [lsort -unique $strap_spans]

# Tell whether a vertical pin at x keeps clear of every strap
proc clear_of_straps {x spans} {
  foreach span $spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# List the cluster edge slots from the keep-out eastwards: M3 on every fourth track and M5 on
# every third, offset by half a slot, for one pin every 72 nm on average
set south_slots {}
for {set x [expr {$keepout_x1 + 0.2}]} {$x < $die_width - 0.2} {set x [expr {$x + 0.144}]} {
  set m3_x [expr {0.009 + 0.144 * ceil(($x - 0.009) / 0.144)}]
  set m5_x [expr {0.060 + 0.144 * ceil(($x - 0.060) / 0.144)}]
  if {$m3_x < $die_width - 0.2} {
    lappend south_slots [list $m3_x M3]
  }
  if {$m5_x < $die_width - 0.2 && [clear_of_straps $m5_x $strap_spans]} {
    lappend south_slots [list $m5_x M5]
  }
}
# The denser M5 straps leave fewer M5 slots: where they no longer reach, M3 takes every second
# track as well
set pin_total [llength [concat [port_bits {obs_in\[*\]}] [port_bits {cp_out\[*\]}] [port_bits {chan_out\[*\]}] chan_se]]
if {[llength $south_slots] < $pin_total + 32} {
  for {set x [expr {$keepout_x1 + 0.2 + 0.072}]} {$x < $die_width - 0.2} {set x [expr {$x + 0.144}]} {
    set m3_x [expr {0.081 + 0.144 * ceil(($x - 0.081) / 0.144)}]
    if {$m3_x < $die_width - 0.2} {
      lappend south_slots [list $m3_x M3]
    }
  }
}
set south_slots [lsort -unique -real -index 0 $south_slots]

# Spread the cluster ports evenly over those slots: observation, control points, then channels
set south_pins [concat [port_bits {obs_in\[*\]}] [port_bits {cp_out\[*\]}] [port_bits {chan_out\[*\]}] chan_se]
set slot_count [llength $south_slots]
set pin_count [llength $south_pins]
if {$pin_count > $slot_count} {
  utl::error FLW 910 "The cluster edge has $slot_count slots for $pin_count pins."
}
for {set index 0} {$index < $pin_count} {incr index} {
  lassign [lindex $south_slots [expr {$index * $slot_count / $pin_count}]] x layer
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name [lindex $south_pins $index] -layer $layer -location [list $x 0] \
    -pin_size [list $width 0.3] -force_to_die_boundary
}
puts "Pins: $pin_count on the cluster edge in $slot_count slots from x = [format %.2f [expr {$keepout_x1 + 0.2}]] um"

# Place a group of spine pins on M5, every other slot, centred at a fraction of the width
proc place_spine_group {pins centre die_width die_height spans} {
  set x [expr {0.060 + 0.144 * round(($centre * $die_width - [llength $pins] * 0.144) / 0.144)}]
  foreach pin $pins {
    while {![clear_of_straps $x $spans]} {
      set x [expr {$x + 0.144}]
    }
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.3} -force_to_die_boundary
    set x [expr {$x + 0.288}]
  }
}

# Place the spine edge: map bus, commands and controls at the centre, then readout
set map_pins [concat map_valid [port_bits {map_index\[*\]}] [port_bits {map_data\[*\]}]]
set command_pins [concat cmd_valid [port_bits {cmd_op\[*\]}] [port_bits {cmd_arg\[*\]}]]
set control_pins {core_clk core_rst_n scan_en test_mode}
set readout_pins [concat sig_valid [port_bits {sig_data\[*\]}]]
place_spine_group $map_pins 0.25 $die_width $die_height $strap_spans
place_spine_group $command_pins 0.46 $die_width $die_height $strap_spans
place_spine_group $control_pins 0.54 $die_width $die_height $strap_spans
place_spine_group $readout_pins 0.75 $die_width $die_height $strap_spans
puts "Pins: [expr {[llength $map_pins] + [llength $command_pins] + [llength $control_pins] + [llength $readout_pins]}] on the spine edge"

# Place the scan pins on the short edges. Chains 0 to 7 enter on the west and 8 to 15 on the east,
# interleaved from south to north, so that each chain runs along its own band between its two pins.
set low [expr {$keepout_y1 + 1.0}]
set pitch [expr {($die_height - 1.0 - $low) / 16}]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach {pair west_pin east_pin} [list 0 "scan_in\[$chain\]" "scan_out\[$chain\]" \
                                         1 "scan_out\[[expr {$chain + 8}]\]" "scan_in\[[expr {$chain + 8}]\]"] {
    set y [expr {$low + (2 * $chain + $pair + 0.5) * $pitch}]
    place_pin -pin_name $west_pin -layer M4 -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
    place_pin -pin_name $east_pin -layer M4 -location [list $die_width $y] -pin_size {0.3 0.024} -force_to_die_boundary
  }
}

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 911 "Ports without a pin: [join $unplaced]"
}
