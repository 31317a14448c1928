# Top floorplan check

set checks 0
set failures 0

# Run one check, whose script gives the line to print or raises the failure
proc check {title script} {
  incr ::checks
  set code [catch {uplevel #0 $script} result]
  if {$code == 1} {
    incr ::failures
    puts "FAIL: $title: $result"
  } else {
    puts "PASS: $title: $result"
  }
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Die edge that a box touches
proc box_edge {box} {
  set die [$::block getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return none
}

# Absolute y of a master shape's centre, doubled to stay in whole database units
proc doubled_centre_y {inst box} {
  set bbox [$inst getBBox]
  set sum [expr {[$box yMin] + [$box yMax]}]
  switch [$inst getOrient] {
    R0 - MY { return [expr {2 * [$bbox yMin] + $sum}] }
    MX - R180 { return [expr {2 * [$bbox yMax] - $sum}] }
  }
  error "[$inst getName] is [$inst getOrient], which the check does not handle"
}

proc signal_mterms {inst} {
  set mterms {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend mterms $mterm
    }
  }
  return $mterms
}

# Read the floorplan
check "database" {
  read_db $::env(CHECK_DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  format "%s, die %s x %s um" $::env(CHECK_DATABASE) [um [$die dx]] [um [$die dy]]
}
if {$failures > 0} {
  puts "FAIL top floorplan: the database could not be read"
  exit 1
}

# Routing layers
check "routing layers" {
  set min_layer $::env(CHECK_MIN_ROUTING_LAYER)
  set max_layer $::env(CHECK_MAX_ROUTING_LAYER)
  if {$min_layer ne "M2" || $max_layer ne "M7"} {
    error "the flow routes signals on $min_layer to $max_layer, not M2 to M7"
  }
  set power_only {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
          lappend power_only [$net getName]
        }
      }
    }
  }
  if {[llength $power_only]} {
    error "signal nets with wires on M8 or M9: [lrange [lsort -unique $power_only] 0 4]"
  }
  format "signals on %s to %s, M8 and M9 power only" $min_layer $max_layer
}

# Collect the tiles and SRAMs
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lbist_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram_* $master]} {
    lappend rams $inst
  }
}

# Tiles: north row 0 to 3 mirrored, south row 4 to 7 upright, column by number mod 4
check "tile rows" {
  if {[llength $tiles] != 8} {
    error "[llength $tiles] tiles, not 8"
  }
  set tile {}
  foreach inst $tiles {
    dict set tile [$inst getName] $inst
  }
  set problems {}
  for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $tile u_tile$index]} {
      error "no instance u_tile$index"
    }
    set inst [dict get $tile u_tile$index]
    set expected [expr {$index < 4 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend problems "u_tile$index is [$inst getOrient], not $expected"
    }
    if {![$inst isFixed]} {
      lappend problems "u_tile$index is [$inst getPlacementStatus], not fixed"
    }
  }
  set column_grid [dbu 0.432]
  for {set column 0} {$column < 4} {incr column} {
    set north_x [[[dict get $tile u_tile$column] getBBox] xMin]
    set south_x [[[dict get $tile u_tile[expr {$column + 4}]] getBBox] xMin]
    if {$north_x != $south_x} {
      lappend problems "u_tile$column at x [um $north_x] and u_tile[expr {$column + 4}] at x [um $south_x] are not one column"
    }
    foreach x [list $north_x $south_x] name [list u_tile$column u_tile[expr {$column + 4}]] {
      if {$x % $column_grid != 0} {
        lappend problems "$name at x [um $x] is off the 0.432 um column grid"
      }
    }
    if {$column > 0} {
      set west_x [[[dict get $tile u_tile[expr {$column - 1}]] getBBox] xMin]
      if {$west_x >= $north_x} {
        lappend problems "u_tile[expr {$column - 1}] is not west of u_tile$column"
      }
    }
  }
  set south_y [dbu 0.576]
  for {set index 4} {$index < 8} {incr index} {
    set y [[[dict get $tile u_tile$index] getBBox] yMin]
    if {$y != $south_y} {
      lappend problems "u_tile$index at y [um $y], not 0.576"
    }
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  set columns [lmap index {0 1 2 3} {um [[[dict get $tile u_tile$index] getBBox] xMin]}]
  format "u_tile0 to u_tile3 MX, u_tile4 to u_tile7 R0, columns at %s um, south row at 0.576 um" $columns
}

# Spine channel between the rows, in every column
check "spine channel" {
  set spine [dbu 12.0]
  set widths {}
  set problems {}
  for {set column 0} {$column < 4} {incr column} {
    set north [[[dict get $tile u_tile$column] getBBox] yMin]
    set south [[[dict get $tile u_tile[expr {$column + 4}]] getBBox] yMax]
    lappend widths [um [expr {$north - $south}]]
    if {$north - $south != $spine} {
      lappend problems "[um [expr {$north - $south}]] um between u_tile[expr {$column + 4}] and u_tile$column"
    }
  }
  if {[llength $problems]} {
    error "not 12.0 um: [join $problems ", "]"
  }
  format "%s um in the four columns" [join [lsort -unique $widths] ", "]
}

# Cluster edges on the strip's outer edges
check "cluster edges" {
  set limit [dbu 0.81]
  set die [$block getDieArea]
  set problems {}
  set margins {}
  foreach inst $tiles {
    set name [$inst getName]
    set iterm [$inst findITerm "obs_in\[0\]"]
    if {$iterm eq "NULL"} {
      error "$name has no pin obs_in\[0\]"
    }
    set pin [$iterm getBBox]
    set bbox [$inst getBBox]
    if {[$pin yMax] == [$bbox yMax]} {
      set side north
      set margin [expr {[$die yMax] - [$bbox yMax]}]
    } elseif {[$pin yMin] == [$bbox yMin]} {
      set side south
      set margin [expr {[$bbox yMin] - [$die yMin]}]
    } else {
      lappend problems "$name has its cluster edge on neither long edge"
      continue
    }
    set expected [expr {[string index $name end] < 4 ? "north" : "south"}]
    if {$side ne $expected} {
      lappend problems "$name faces $side, not $expected"
    } elseif {$margin < 0 || $margin > $limit} {
      lappend problems "$name's cluster edge lies [um $margin] um inside the strip's $side edge"
    }
    lappend margins [um $margin]
  }
  if {[llength $problems]} {
    error "[join $problems "; "] (at most 0.81 um)"
  }
  format "north row faces north, south row south, %s um from the strip's edge" [join [lsort -unique $margins] " and "]
}

# Plain channels between neighbouring tiles, and the centre block between columns 1 and 2
check "plain channels" {
  set limit [dbu 12.0]
  set widths {}
  set problems {}
  foreach {west east} {0 1 2 3 4 5 6 7} {
    set gap [expr {[[[dict get $tile u_tile$east] getBBox] xMin] - [[[dict get $tile u_tile$west] getBBox] xMax]}]
    lappend widths [um $gap]
    if {$gap <= 0 || $gap > $limit} {
      lappend problems "u_tile$west to u_tile$east is [um $gap] um"
    }
  }
  if {[llength $problems]} {
    error "[join $problems ", "] (more than 0 and at most 12 um)"
  }
  format "%s um, at most 12 um" [join [lsort -unique $widths] ", "]
}

# SRAMs in one row inside the centre block: map, map, golden, golden, map, map
check "SRAM row" {
  if {[llength $rams] != 6} {
    error "[llength $rams] SRAMs, not 6"
  }
  set block_x0 [expr {max([[[dict get $tile u_tile1] getBBox] xMax], [[[dict get $tile u_tile5] getBBox] xMax])}]
  set block_x1 [expr {min([[[dict get $tile u_tile2] getBBox] xMin], [[[dict get $tile u_tile6] getBBox] xMin])}]
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
  set masters [lmap inst $row {[$inst getMaster] getName}]
  set expected {fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeram_256x64 fakeram_256x128 fakeram_256x128}
  if {$masters ne $expected} {
    error "west to east the row holds [join $masters ", "]"
  }
  set die [$block getDieArea]
  set middle [expr {[$die yMin] + [$die yMax]}]
  set problems {}
  foreach inst $row {
    set bbox [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "[$inst getName] is [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {abs([$bbox yMin] + [$bbox yMax] - $middle) > 2 * [dbu 0.048]} {
      lappend problems "[$inst getName] is centred at y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]], not on the strip's mid-height"
    }
  }
  set west_margin [expr {[[[lindex $row 0] getBBox] xMin] - $block_x0}]
  set east_margin [expr {$block_x1 - [[[lindex $row end] getBBox] xMax]}]
  foreach margin [list $west_margin $east_margin] side {west east} {
    if {$margin < [dbu 3.5]} {
      lappend problems "the row lies [um $margin] um from the tiles at its $side end, less than 3.5 um"
    }
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  format "%s in R0 or MY at mid-height, %s and %s um from the tiles" [join [lmap inst $row {$inst getName}] ", "] \
    [um $west_margin] [um $east_margin]
}

# SRAM pairs face to face across their pin channels, and back to back between pairs
check "SRAM pins" {
  set problems {}
  set sides {}
  foreach inst $row {
    set bbox [$inst getBBox]
    set side {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$bbox xMin]} {
        lappend side west
      } elseif {[$pin xMax] == [$bbox xMax]} {
        lappend side east
      } else {
        lappend side inside
      }
    }
    set side [lsort -unique $side]
    if {[llength $side] != 1 || $side eq "inside"} {
      error "[$inst getName] has signal pins on [join $side ", "]"
    }
    lappend sides $side
  }
  set channels {}
  set gaps {}
  for {set pair 0} {$pair < 3} {incr pair} {
    set left [lindex $row [expr {2 * $pair}]]
    set right [lindex $row [expr {2 * $pair + 1}]]
    if {[lindex $sides [expr {2 * $pair}]] ne "east"} {
      lappend problems "[$left getName] has its pins on the west, away from [$right getName]"
    }
    if {[lindex $sides [expr {2 * $pair + 1}]] ne "west"} {
      lappend problems "[$right getName] has its pins on the east, away from [$left getName]"
    }
    set channel [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    lappend channels [um $channel]
    if {$channel < [dbu 13.0]} {
      lappend problems "the pin channel of [$left getName] and [$right getName] is [um $channel] um, less than 13.0 um"
    }
    if {$pair > 0} {
      set gap [expr {[[$left getBBox] xMin] - [[[lindex $row [expr {2 * $pair - 1}]] getBBox] xMax]}]
      lappend gaps [um $gap]
      if {$gap < [dbu 2.0]} {
        lappend problems "the pairs before [$left getName] stand [um $gap] um apart, less than 2.0 um"
      }
    }
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  format "three pairs face to face across %s um, back to back %s um apart" [join $channels ", "] [join $gaps ", "]
}

# Tile and SRAM pins on M4 on the top's M4 tracks
check "M4 tracks" {
  set m4 [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  if {$grid eq "NULL"} {
    error "the top has no M4 track grid"
  }
  set track_y [$grid getGridY]
  if {[lindex $track_y 0] != [dbu 0.012] || [lindex $track_y 1] - [lindex $track_y 0] != [dbu 0.048]} {
    error "the M4 tracks start at [um [lindex $track_y 0]] um at a [um [expr {[lindex $track_y 1] - [lindex $track_y 0]}]] um pitch, not 0.012 and 0.048"
  }
  set tracks {}
  foreach y $track_y {
    dict set tracks [expr {2 * $y}] 1
  }
  set pins 0
  set off_track {}
  foreach inst [concat $tiles $rams] {
    foreach mterm [signal_mterms $inst] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} continue
          incr pins
          if {![dict exists $tracks [doubled_centre_y $inst $box]]} {
            lappend off_track "[$inst getName]/[$mterm getName]"
          }
        }
      }
    }
  }
  if {$pins == 0} {
    error "no tile or SRAM pin on M4 found"
  }
  if {[llength $off_track]} {
    error "[llength $off_track] of $pins pins off the tracks, such as [join [lrange $off_track 0 4] ", "]"
  }
  format "%d pins of the tiles and SRAMs on tracks at a 0.048 um pitch from 0.012 um" $pins
}

# Signal pins of the ports, tiles and SRAMs on the routing layers
check "pin layers" {
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < 2 || $level > 7} {
          lappend problems "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach inst [concat $tiles $rams] {
    set top_level [expr {[[$inst getMaster] getName] eq "lbist_tile" ? 6 : 7}]
    foreach mterm [signal_mterms $inst] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr count
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level < 2 || $level > $top_level} {
            lappend problems "[$inst getName]/[$mterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] pin shapes off their layers, such as [join [lrange $problems 0 4] ", "]"
  }
  format "%d pin shapes on M2 to M7, the tiles' on M2 to M6" $count
}

# Cluster ports on the die edge over their own tile's pin, on its layer
check "cluster ports" {
  set count 0
  set problems {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^cluster(\d)_} $name -> cluster]} continue
    incr count
    set expected [expr {$cluster < 4 ? "north" : "south"}]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      lappend problems "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set edge [box_edge $box]
    if {$edge ne $expected} {
      lappend problems "$name on the $edge edge, not $expected"
      continue
    }
    set tile_pin ""
    if {[$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getName] eq "u_tile$cluster"} {
          set tile_pin $iterm
        }
      }
    }
    if {$tile_pin eq ""} {
      lappend problems "$name reaches no pin of u_tile$cluster"
      continue
    }
    set pin [$tile_pin getBBox]
    set x2 [expr {[$box xMin] + [$box xMax]}]
    if {$x2 < 2 * [$pin xMin] || $x2 > 2 * [$pin xMax]} {
      lappend problems "$name at x [um [expr {$x2 / 2}]] is not over u_tile$cluster/[[$tile_pin getMTerm] getName]"
    }
    set pin_layer [[lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$box getTechLayer] ne $pin_layer} {
      lappend problems "$name on [[$box getTechLayer] getName], its tile pin on [$pin_layer getName]"
    }
  }
  if {$count != 8 * 1665} {
    lappend problems "$count cluster ports, not [expr {8 * 1665}]"
  }
  if {[llength $problems]} {
    error "[llength $problems] of $count ports wrong, such as [join [lrange $problems 0 4] "; "]"
  }
  format "%d ports, clusters 0 to 3 north and 4 to 7 south, each over its tile pin" $count
}

# Other ports on the centre block's edges: AHB-Lite north, test access south
check "centre block ports" {
  set north 0
  set south 0
  set problems {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match cluster* $name]} continue
    set expected [expr {[string match ahb_* $name] || $name in {hclk hresetn} ? "north" : "south"}]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      lappend problems "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set edge [box_edge $box]
    if {$edge ne $expected} {
      lappend problems "$name on the $edge edge, not $expected"
      continue
    }
    if {[$box xMin] < $block_x0 || [$box xMax] > $block_x1} {
      lappend problems "$name at x [um [$box xMin]] lies outside the centre block"
    }
    if {[[$box getTechLayer] getName] ne "M5"} {
      lappend problems "$name on [[$box getTechLayer] getName], not M5"
    }
    incr $edge
  }
  if {$north == 0 || $south == 0} {
    lappend problems "$north ports on the north edge and $south on the south edge"
  }
  if {[llength $problems]} {
    error "[llength $problems] of [expr {$north + $south + [llength $problems]}] ports wrong, such as [join [lrange $problems 0 4] "; "]"
  }
  format "%d north and %d south, on M5 between x %s and %s um" $north $south [um $block_x0] [um $block_x1]
}

if {$failures > 0} {
  puts "FAIL top floorplan: $failures of $checks checks failed"
  exit 1
}
puts "PASS top floorplan: $checks checks"
exit 0
