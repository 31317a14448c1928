# Check of the strip's M9 grid against its bumps
#
# Stops the flow unless every IR source point of every bump lies on an M9 strap of the bump's net,
# and unless every M9 strap is at most 2 um wide (M9.W.5). In run top-route-2 the straps were laid
# 8 um off the pads and as wide as a pad, and sign-off found the first source on no wire.

source [file join [file dirname [info script]] top_strip.tcl]

proc pdn_check_m9 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bumps [strip_bumps [strip_geometry]]
  set problems {}
  set point_count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "pdn check: no net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set width [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
        if {$width > 2.0 + 1e-6} {
          lappend problems [format "%s M9 strap %.3f um wide at x %.3f um, above 2 um" $net_name $width \
            [expr {double([$box xMin]) / $dbu}]]
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $straps]} {
      lappend problems "$net_name has no M9 strap"
    }
    foreach point [strip_bump_points $bumps $net_name] {
      incr point_count
      lassign $point x y
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend problems "$net_name source at ($x, $y) lies on no M9 strap of $net_name"
      }
    }
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "pdn check: $problem"
    }
    error "pdn check: [llength $problems] problems in the M9 grid"
  }
  puts "pdn check: $point_count source points on M9 straps of their nets, every strap at most 2 um wide"
}

pdn_check_m9
