# Strip geometry

# Margins of the strip in um
set ::strip_end_margin 4.32
set ::strip_tile_gap 4.32
set ::strip_spine 12.0
set ::strip_cluster_margin 0.54
set ::strip_ram_channel 13.0
set ::strip_ram_back_gap 2.0
set ::strip_ram_margin 3.5
# Length of the spine channel kept free of cells before the centre block at each end
set ::strip_spine_mouth 24.0

# Placement grids: sites with M3 and M5 tracks across, rows up
set ::strip_x_grid 0.432
set ::strip_y_grid 0.27

# The platform's M4 tracks, which the tiles' edge pins sit on
set ::strip_m4_pitch 0.048
set ::strip_m4_offset 0.012

proc strip_snap {value grid} {
  return [format %.3f [expr {round(ceil($value / $grid - 1e-6)) * $grid}]]
}

# Round up to the next value that lies at the given phase of the grid
proc strip_snap_phase {value grid phase} {
  set phase [expr {$phase - floor($phase / $grid) * $grid}]
  return [format %.3f [expr {round(ceil(($value - $phase) / $grid - 1e-6)) * $grid + $phase}]]
}

proc strip_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "strip: no LEF for $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Work out the outline, the tile origins and the centre block from the macros' sizes
proc strip_geometry {} {
  lassign [strip_master_size lbist_tile] tile_width tile_height
  set ram_width [lindex [strip_master_size fakeram_256x128] 0]

  # Size the centre block for three pairs of SRAMs around their pin channels
  set block_width [expr {6 * $ram_width + 3 * $::strip_ram_channel \
    + 2 * $::strip_ram_back_gap + 2 * $::strip_ram_margin}]
  set block_width [strip_snap $block_width $::strip_x_grid]

  set column_x [list [strip_snap $::strip_end_margin $::strip_x_grid]]
  lappend column_x [strip_snap [expr {[lindex $column_x 0] + $tile_width + $::strip_tile_gap}] $::strip_x_grid]
  set block_x [expr {[lindex $column_x 1] + $tile_width}]
  lappend column_x [strip_snap [expr {$block_x + $block_width}] $::strip_x_grid]
  lappend column_x [strip_snap [expr {[lindex $column_x 2] + $tile_width + $::strip_tile_gap}] $::strip_x_grid]
  set die_width [strip_snap [expr {[lindex $column_x 3] + $tile_width + $::strip_end_margin}] $::strip_x_grid]
  set block_width [expr {[lindex $column_x 2] - $block_x}]

  # Stack the two rows around the spine channel. Each tile's M4 tracks must fall on the top's, or
  # the router finds no access point on some of the tile's M4 edge pins (run top-route-1), so an
  # upright tile sits on a whole M4 pitch and a mirrored one where its tracks fold onto the top's.
  set south_y [strip_snap_phase $::strip_cluster_margin $::strip_m4_pitch 0]
  set north_phase [expr {2 * $::strip_m4_offset - $tile_height}]
  set north_y [strip_snap_phase [expr {$south_y + $tile_height + $::strip_spine}] $::strip_m4_pitch $north_phase]
  set die_height [strip_snap [expr {$north_y + $tile_height + $south_y}] $::strip_y_grid]

  return [dict create die [list 0 0 $die_width $die_height] \
    tile [list $tile_width $tile_height] columns $column_x north_y $north_y south_y $south_y \
    block [list $block_x 0 [expr {$block_x + $block_width}] $die_height] \
    spine [list 0 [expr {$south_y + $tile_height}] $die_width $north_y] \
    ram_width $ram_width]
}

# Tile N sits in column N mod 4, north row for 0 to 3 (mirrored) and south row for 4 to 7
proc strip_tile_place {geometry index} {
  set column [expr {$index % 4}]
  set x [lindex [dict get $geometry columns] $column]
  if {$index < 4} {
    return [list $x [dict get $geometry north_y] MX]
  }
  return [list $x [dict get $geometry south_y] R0]
}

proc strip_tile_index {inst} {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "strip: cannot tell the tile number of [$inst getName]"
  }
  return $index
}

proc strip_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command strip_by_name $found]
}

proc strip_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Bumps repeat at 48 um both ways, with VDD and VSS columns alternating. The grid is set so that
# the middle of every tile falls as near as can be midway between a VDD and a VSS column, and so
# that the two bump rows are centred on the strip.
set ::strip_bump_pitch 48.0
set ::strip_bump_pad 16.0

proc strip_bumps {geometry} {
  lassign [dict get $geometry die] x0 y0 die_width die_height
  lassign [dict get $geometry tile] tile_width tile_height
  set pitch $::strip_bump_pitch
  set half_pad [expr {$::strip_bump_pad / 2}]

  # Average the tile middles' offsets within one bump pitch, as a vector so that the average wraps
  set sum_cos 0.0
  set sum_sin 0.0
  foreach column [dict get $geometry columns] {
    set angle [expr {2 * acos(-1) * fmod($column + $tile_width / 2, $pitch) / $pitch}]
    set sum_cos [expr {$sum_cos + cos($angle)}]
    set sum_sin [expr {$sum_sin + sin($angle)}]
  }
  set middle [expr {atan2($sum_sin, $sum_cos) * $pitch / (2 * acos(-1))}]
  set phase [expr {fmod($middle + $pitch / 2 + 2 * $pitch, $pitch)}]

  set bumps {}
  for {set row -2} {$row <= 1} {incr row} {
    set y [expr {$die_height / 2 + ($row + 0.5) * $pitch}]
    if {$y - $half_pad < 0 || $y + $half_pad > $die_height} continue
    for {set column 0} {$phase + $column * $pitch + $half_pad <= $die_width} {incr column} {
      set x [expr {$phase + $column * $pitch}]
      if {$x - $half_pad < 0} continue
      lappend bumps [list [expr {$column % 2 ? "VSS" : "VDD"}] [format %.3f $x] [format %.3f $y]]
    }
  }
  return $bumps
}

# M9 straps under each pad: three, 1.6 um wide at a 5.4 um pitch around the pad's centre line.
# pdngen laid only every other strap of five at pitches of 2.6 to 3.6 um.
set ::strip_m9_strap_width 1.6
set ::strip_m9_strap_pitch 5.4
set ::strip_m9_straps 3

proc strip_pad_straps {x} {
  set straps {}
  set half [expr {($::strip_m9_straps - 1) / 2.0}]
  for {set k 0} {$k < $::strip_m9_straps} {incr k} {
    lappend straps [expr {$x + ($k - $half) * $::strip_m9_strap_pitch}]
  }
  return $straps
}

# The IR sources of one net: on the centre line of each of a pad's straps, at the pad's centre and
# 6 um above and below it
proc strip_bump_points {bumps net} {
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    foreach strap_x [strip_pad_straps $x] {
      foreach dy {-6 0 6} {
        lappend points [list [format %.3f $strap_x] [format %.3f [expr {$y + $dy}]]]
      }
    }
  }
  return $points
}

# The two stretches of the spine channel before the centre block that global placement leaves
# free (top_mouth.tcl), in database units: from the mouth length west of the block to the first
# SRAM, and from the last SRAM to the mouth length east of it
proc strip_mouth_boxes {} {
  set geometry [strip_geometry]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $geometry block] block_x0 block_y0 block_x1
  lassign [dict get $geometry spine] spine_x0 spine_y0 spine_x1 spine_y1
  set rams [concat [strip_instances_of fakeram_256x128] [strip_instances_of fakeram_256x64]]
  if {[llength $rams] != 6} {
    error "strip mouth: expected 6 SRAMs, found [llength $rams]"
  }
  set west_x1 [lindex [lsort -integer [lmap ram $rams { [$ram getBBox] xMin }]] 0]
  set east_x0 [lindex [lsort -integer [lmap ram $rams { [$ram getBBox] xMax }]] end]
  set mouth [expr {round($::strip_spine_mouth * $dbu)}]
  set y0 [expr {round($spine_y0 * $dbu)}]
  set y1 [expr {round($spine_y1 * $dbu)}]
  return [list [list [expr {round($block_x0 * $dbu) - $mouth}] $y0 $west_x1 $y1] \
    [list $east_x0 $y0 [expr {round($block_x1 * $dbu) + $mouth}] $y1]]
}
