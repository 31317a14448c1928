# Tile utilization check

set target_pct 52.0
set tolerance_pct 2.0
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Sum cell areas in um2: logic cells, and every placed standard cell
proc cell_areas {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set logic 0.0
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    set placed [expr {$placed + $area}]
    if {![is_physical $master]} {
      set logic [expr {$logic + $area}]
    }
  }
  set core [$block getCoreArea]
  return [list $logic $placed [expr {[$core dx] * [$core dy] / $scale / $scale}] \
    [format "%.3f %.3f %.3f %.3f" [expr {[$core xMin] / $scale}] [expr {[$core yMin] / $scale}] \
      [expr {[$core xMax] / $scale}] [expr {[$core yMax] / $scale}]]]
}

# Measure the floorplan in a database of its own
puts "check_utilization: reading the floorplan $::env(CHECK_FLOORPLAN)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
lassign [cell_areas [[$floorplan_db getChip] getBlock]] floorplan_logic floorplan_cells floorplan_core floorplan_box
set floorplan_pct [expr {100.0 * $floorplan_cells / $floorplan_core}]
puts [format "check_utilization: floorplan core %.1f um2, logic %.1f um2, with taps %.1f um2" \
  $floorplan_core $floorplan_logic $floorplan_cells]

# Judge the floorplan's figure by the floorplan check's rule: every standard cell there, taps
# included, over the core area, within 2 points of 52%
if {abs($floorplan_pct - $target_pct) > $tolerance_pct} {
  fail [format "tile utilization at the floorplan %.1f%%, not %.0f%% within %.0f points" \
    $floorplan_pct $target_pct $tolerance_pct]
} else {
  puts [format "PASS: tile utilization at the floorplan %.1f%%, target %.0f%% within %.0f points" \
    $floorplan_pct $target_pct $tolerance_pct]
}

# Report the routed tile without judging it, because the clock tree and hold repair add cells to
# an outline that was sized before them
puts "check_utilization: reading the routed tile $::env(CHECK_DATABASE)"
read_db $::env(CHECK_DATABASE)
lassign [cell_areas [ord::get_db_block]] routed_logic routed_cells routed_core routed_box
puts [format "check_utilization: routed logic cells %.1f um2 (%.1f%% of the core), all placed cells %.1f um2 (%.1f%%)" \
  $routed_logic [expr {100.0 * $routed_logic / $routed_core}] \
  $routed_cells [expr {100.0 * $routed_cells / $routed_core}]]
puts [format "check_utilization: logic cell area grew %.1f%% from the floorplan to the routed tile" \
  [expr {100.0 * ($routed_logic / $floorplan_logic - 1.0)}]]

# Hold the routed core to the floorplan's, or the floorplan's figure says nothing about it
if {$routed_box ne $floorplan_box} {
  fail "routed core ($routed_box) differs from the floorplan's ($floorplan_box)"
} else {
  puts "PASS: routed core is the floorplan's ($routed_box um)"
}

exit [expr {$failures > 0}]
