# Channel width check

set limit_um 12.0
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Load the top
puts "check_channels: reading $::env(CHECK_DATABASE)"
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Collect tiles and other macros as {name x0 y0 x1 y1} in um
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$inst getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  if {[$master getName] eq "lbist_tile"} {
    lappend tiles $entry
  } else {
    lappend macros $entry
  }
}
puts "check_channels: [llength $tiles] tiles and [llength $macros] other macros"
if {[llength $tiles] != 8} {
  fail "expected 8 instances of lbist_tile, found [llength $tiles]"
}

# Group tiles into rows: a tile joins a row when their vertical spans overlap
set rows {}
foreach tile [lsort -real -index 2 $tiles] {
  set last [lindex $rows end]
  if {[llength $last] > 0 && [lindex $tile 2] < [tcl::mathfunc::max {*}[lmap member $last {lindex $member 4}]]} {
    lset rows end [concat $last [list $tile]]
  } else {
    lappend rows [list $tile]
  }
}
if {[llength $rows] != 2 || [llength [lindex $rows 0]] != 4 || [llength [lindex $rows 1]] != 4} {
  fail "tiles do not form two rows of four: [lmap row $rows {llength $row}] tiles per row"
}

# Measure the gap between horizontally adjacent tiles in each row. A gap that holds SRAMs is the
# centre block, not a plain channel, and is reported without a limit.
set plain 0
foreach row $rows {
  set ordered [lsort -real -index 1 $row]
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    lassign [lindex $ordered [expr {$i - 1}]] left_name - - left_x1
    lassign [lindex $ordered $i] right_name right_x0
    set gap [expr {$right_x0 - $left_x1}]
    set inside {}
    foreach macro $macros {
      lassign $macro name x0 - x1
      if {$x0 < $right_x0 && $x1 > $left_x1} {
        lappend inside $name
      }
    }
    if {[llength $inside] > 0} {
      puts [format "check_channels: centre block %s to %s, %.3f um, holds %d macros (not a plain channel)" \
        $left_name $right_name $gap [llength $inside]]
      continue
    }
    incr plain
    if {$gap < 0} {
      fail [format "%s overlaps %s by %.3f um" $left_name $right_name [expr {-$gap}]]
    } elseif {$gap > $limit_um} {
      fail [format "channel %s to %s is %.3f um wide, above %.0f um" $left_name $right_name $gap $limit_um]
    } else {
      puts [format "PASS: channel %s to %s is %.3f um wide, at most %.0f um" $left_name $right_name $gap $limit_um]
    }
  }
}
if {$plain == 0} {
  fail "no plain channel found between tiles"
}

# Report the spine channel between the rows, which is planned at 12 um and is not a plain channel
if {[llength $rows] == 2} {
  set south_top [tcl::mathfunc::max {*}[lmap tile [lindex $rows 0] {lindex $tile 4}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap tile [lindex $rows 1] {lindex $tile 2}]]
  puts [format "check_channels: spine channel %.3f um between the rows (not a plain channel)" \
    [expr {$north_bottom - $south_top}]]
}

exit [expr {$failures > 0}]
