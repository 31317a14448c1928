# SLVT share check

set limit_pct 32.0
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)

# Load the database
puts "check_slvt $level: reading $database"
read_db $database
set block [ord::get_db_block]

# Count logic cells by threshold voltage. The share is of the level's own logic cells, so macros
# (tiles, SRAMs) and the physical-only taps, fillers and decaps are left out.
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create macro 0 physical 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr skipped macro
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr skipped physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
}

set failures 0
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "check_slvt %s: %d logic cells, RVT %d, LVT %d, SLVT %d; left out %d macros and %d taps, fillers and decaps" \
  $level $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [dict get $skipped macro] [dict get $skipped physical]]

# Refuse cells of no known threshold voltage
if {[llength $unknown] > 0} {
  incr failures
  puts "FAIL: $level has [llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
}

# Judge the share
if {$total == 0} {
  incr failures
  puts "FAIL: $level has no logic cells to count"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $limit_pct} {
    incr failures
    puts [format "FAIL: %s SLVT share %.1f%% of %d logic cells, above %.0f%%" $level $share $total $limit_pct]
  } else {
    puts [format "PASS: %s SLVT share %.1f%% of %d logic cells, at most %.0f%%" $level $share $total $limit_pct]
  }
}

exit [expr {$failures > 0}]
