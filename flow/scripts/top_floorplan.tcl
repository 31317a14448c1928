# Strip macros and pins

source [file join [file dirname [info script]] top_strip.tcl]

set geometry [strip_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_y1 [lindex [dict get $geometry die] 3]
lassign [dict get $geometry block] block_x0 block_y0 block_x1

# Place the tiles with every cluster edge on the strip's outer edge
set tiles [strip_instances_of lbist_tile]
if {[llength $tiles] != 8} {
  error "strip: expected 8 tiles, found [llength $tiles]"
}
foreach inst $tiles {
  lassign [strip_tile_place $geometry [strip_tile_index $inst]] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "strip: [$inst getName] at $x $y $orient"
}

# Check that every tile pin on M4 lies on one of the top's M4 tracks
set m4_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set off_track {}
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        set bbox [$inst getBBox]
        set centre [expr {[$inst getOrient] eq "MX" ? [$bbox yMax] - $offset : [$bbox yMin] + $offset}]
        if {![dict exists $m4_tracks $centre]} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {[llength $off_track]} {
  error "strip: [llength $off_track] tile pins off the M4 tracks, such as [lrange $off_track 0 4]"
}
puts "strip: every tile pin on M4 lies on an M4 track"

# Order the SRAMs as map pair, golden pair, map pair
set maps [strip_instances_of fakeram_256x128]
set golds [strip_instances_of fakeram_256x64]
if {[llength $maps] != 4 || [llength $golds] != 2} {
  error "strip: expected 4 map and 2 golden SRAMs, found [llength $maps] and [llength $golds]"
}
set rams [concat [lrange $maps 0 1] $golds [lrange $maps 2 3]]

# Place the two SRAMs of a pair face to face across a pin channel, and the pairs back to back
set ram_width [dict get $geometry ram_width]
set x [expr {$block_x0 + $::strip_ram_margin}]
foreach {left right} $rams {
  set height [expr {double([[$left getMaster] getHeight]) / $dbu}]
  set y [strip_snap [expr {($die_y1 - $height) / 2}] 0.048]
  set x [strip_snap $x 0.054]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  set x [strip_snap [expr {$x + $ram_width + $::strip_ram_channel}] 0.054]
  place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $ram_width + $::strip_ram_back_gap}]
  foreach inst [list $left $right] {
    $inst setPlacementStatus FIRM
    puts "strip: [$inst getName] at [$inst getOrient] [expr {[lindex [$inst getLocation] 0] / double($dbu)}] $y"
  }
}

# Put each cluster port at the die edge straight over its tile pin, on the pin's layer, and keep
# the net a plain wire out of port buffering and repair
set cluster_ports 0
foreach inst $tiles {
  set north [expr {[strip_tile_index $inst] < 4}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      if {![string match cluster* [$bterm getName]]} continue
      set pin_box [$iterm getBBox]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set width [expr {double([$pin_box dx]) / $dbu}]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set length 0.3
      set y [expr {$north ? $die_y1 - $length / 2 : $length / 2}]
      place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list $x $y] -pin_size [list $width $length]
      $net setDoNotTouch 1
      incr cluster_ports
    }
  }
}
puts "strip: $cluster_ports cluster ports placed over their tile pins, each a plain wire kept from buffering"

# Keep AHB-Lite on the centre block's north edge and test access on its south edge
set north_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [string match cluster* $name]} continue
  if {[string match ahb_* $name] || $name in {hclk hresetn}} {
    lappend north_ports $name
  } else {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$block_x0 + 10}]-[expr {$block_x1 - 10}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$block_x0 + 10}]-[expr {$block_x1 - 10}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
puts "strip: [llength $north_ports] ports on the north edge, [llength $south_ports] on the south edge"

# Put the flow's dont-use list in force for the floorplan's timing repair, which runs after this
# script, so that it neither resizes a scan flop nor moves one off RVT
set_dont_use $::env(DONT_USE_CELLS)

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
