# Scan chain definitions from a routed database

set level $::env(SCAN_DEFS_LEVEL)
set chain_count $::env(SCAN_DEFS_CHAINS)
set unchained [expr {[info exists ::env(SCAN_DEFS_UNCHAINED)] ? $::env(SCAN_DEFS_UNCHAINED) : ""}]
set out_dir $::env(SCAN_DEFS_OUT)
set failures 0

proc fail {message} {
  global failures level
  incr failures
  puts "FAIL: $level $message"
}

if {![file readable $::env(SCAN_DEFS_DATABASE)]} {
  puts "FAIL: $level database $::env(SCAN_DEFS_DATABASE) cannot be read"
  exit 1
}
read_db $::env(SCAN_DEFS_DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "scan defs: $level $design from $::env(SCAN_DEFS_DATABASE)"

# Sort the masters by their part in a chain
proc master_kind {master} {
  if {[$master isBlock]} {
    return block
  }
  set pins [lmap mterm [$master getMTerms] { $mterm getName }]
  if {"GCLK" in $pins} {
    return clock_gate
  }
  if {[$master isSequential]} {
    if {"SI" in $pins} {
      return scan_flop
    }
    if {"D" in $pins && "Q" in $pins && "CLK" in $pins && [regexp {^D[LH]L} [$master getName]]} {
      return latch
    }
    return register
  }
  if {[regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} [$master getName]]} {
    return inverter
  }
  return logic
}

set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $kinds [$master getName]]} {
    dict set kinds [$master getName] [master_kind $master]
  }
}

proc kind_of {inst} {
  return [dict get $::kinds [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through the tree's buffers and clock gates to its root net
set roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root "[$net getName] (undriven)"
      break
    }
    set inst [$driver getInst]
    set kind [kind_of $inst]
    if {$kind eq "clock_gate"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$kind in {buffer inverter}} {
      set net [[signal_input $inst] getNet]
    } else {
      set root "[$net getName] ([lindex [split [$inst getName] /] 0])"
      break
    }
  }
  dict set ::roots $start $root
  return $root
}

# Find the scan elements that a net reaches through buffers and inverters. Functional loads of a
# flop's output are passed over, since only SI, a latch's D, a tile's scan input or a scan_out
# port continues a chain.
proc next_elements {net} {
  set found {}
  set pending [list [list $net 0]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port NULL [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind_of $inst] {
        scan_flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $pin $inverted]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend found [list lockup $inst $pin $inverted]
          }
        }
        block {
          if {[regexp {^scan_in\[\d+\]$} $pin]} {
            lappend found [list tile $inst $pin $inverted]
          }
        }
        buffer - inverter {
          set output [signal_output $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set flip [expr {[kind_of $inst] eq "inverter" ? !$inverted : $inverted}]
            lappend pending [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]]
}

# Read the tile's own table, which gives the inside of every tile chain at the top
set tile_chains [dict create]
if {$level eq "top"} {
  set table $::env(SCAN_DEFS_TILE_TABLE)
  if {![file readable $table]} {
    puts "FAIL: top tile chain table $table cannot be read; run the tile first"
    exit 1
  }
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    if {[regexp {^summary\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain port_in port_out flops lockups last polarity]} {
      dict set tile_chains $chain [list $flops $lockups $last $polarity]
    }
  }
  close $handle
  set expected {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend expected $chain
  }
  if {[lsort -integer [dict keys $tile_chains]] ne $expected} {
    puts "FAIL: top tile chain table $table lists chains [lsort -integer [dict keys $tile_chains]], not 0 to [expr {$chain_count - 1}]"
    exit 1
  }
  puts "scan defs: top reads the tile chains from $table"
}

# Trace every chain from its scan_in port
set on_chain [dict create]
set tile_use [dict create]
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_name "scan_in\[$chain\]"
  set bterm [$block findBTerm $in_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no connected $in_name port"
    continue
  }
  set net [$bterm getNet]
  set from $in_name
  set elements {}
  set flops 0
  set lockups 0
  set inverted 0
  set previous_clock ""
  set previous_kind port
  set end ""
  while {1} {
    set next [next_elements $net]
    if {[llength $next] == 0} {
      fail "chain $chain does not end at a scan_out port: $from reaches no scan element"
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after $from into [join [lmap item $next { expr {[lindex $item 1] eq "NULL" ? [lindex $item 2] : [[lindex $item 1] getName]} }] {, }]"
      break
    }
    lassign [lindex $next 0] kind inst pin flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} {
        fail "chain $chain does not end at scan_out\[$chain\]: $from reaches $pin"
      }
      set end $pin
      break
    }
    set name [$inst getName]
    if {[dict exists $on_chain $name] && $kind ne "tile"} {
      fail "chain $chain passes $name a second time (first in chain [dict get $on_chain $name])"
      break
    }
    switch $kind {
      flop {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_kind eq "flop" && $clock ne $previous_clock} {
          fail "chain $chain goes from $previous_clock to $clock at $name without a lockup latch"
        }
        incr flops
        set inverted [expr {!$inverted}]
        set output [$inst findITerm QN]
        lappend elements [list flop $name [[$inst getMaster] getName] $clock {*}[centre_um $inst] $flops SI QN]
        set previous_clock $clock
      }
      lockup {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous_kind eq "flop" && $clock ne $previous_clock} {
          fail "chain $chain: lockup latch $name is clocked by $clock, the flop before it by $previous_clock"
        }
        incr lockups
        set output [$inst findITerm Q]
        lappend elements [list lockup $name [[$inst getMaster] getName] $clock {*}[centre_um $inst] $flops D Q]
      }
      tile {
        regexp {\[(\d+)\]} $pin -> tile_chain
        if {$previous_kind eq "flop"} {
          fail "chain $chain enters $name chain $tile_chain from a flop without a lockup latch"
        }
        if {[dict exists $tile_use "$name $tile_chain"]} {
          fail "$name chain $tile_chain is in chains [dict get $tile_use "$name $tile_chain"] and $chain"
          break
        }
        dict set tile_use "$name $tile_chain" $chain
        lassign [dict get $tile_chains $tile_chain] tile_flops tile_lockups tile_last tile_polarity
        if {$tile_last ne "lockup"} {
          fail "tile chain $tile_chain does not end in a lockup latch, so $name cannot be left for the next segment"
        }
        set first [expr {$flops + 1}]
        incr flops $tile_flops
        set inverted [expr {$inverted ^ ($tile_polarity eq "inverted")}]
        set output [$inst findITerm "scan_out\[$tile_chain\]"]
        lappend elements [list tile $name [[$inst getMaster] getName] "tile chain $tile_chain" \
          {*}[centre_um $inst] "$first-$flops" $pin "scan_out\[$tile_chain\]" $tile_flops $tile_lockups]
        set clock ""
      }
    }
    dict set on_chain $name $chain
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "chain $chain does not end at a scan_out port: $name has no net on its scan output"
      break
    }
    set net [$output getNet]
    set from $name
    set previous_kind $kind
    set previous_clock $clock
  }
  if {$end ne "" && $previous_kind eq "flop"} {
    fail "chain $chain ends at $end without a lockup latch"
  }
  dict set chains $chain [list $end $flops $lockups [expr {$inverted ? "inverted" : "true"}] $elements]
  puts "scan defs: $level chain $chain: $in_name to [expr {$end eq "" ? "no scan_out" : $end}], $flops flops, $lockups lockup latches"
}

# Every register must sit on a chain, except those listed with a reason
set missing {}
set excused {}
set pattern_used [dict create]
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind ni {scan_flop latch register}} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $on_chain $name]} {
    continue
  }
  set listed 0
  foreach pattern $unchained {
    if {[string match $pattern $name]} {
      set listed 1
      dict set pattern_used $pattern 1
    }
  }
  if {$listed} {
    lappend excused "$name ([[$inst getMaster] getName])"
    continue
  }
  lappend missing $inst
}
foreach pattern $unchained {
  if {![dict exists $pattern_used $pattern]} {
    fail "off-chain pattern $pattern matches no register"
  }
}

# Report each missing register, and where a broken chain piece starts instead of a scan_in port
foreach inst $missing {
  set name [$inst getName]
  if {[kind_of $inst] eq "latch"} {
    fail "latch $name ([[$inst getMaster] getName]) is missing from every chain"
    continue
  }
  if {[kind_of $inst] ne "scan_flop"} {
    fail "register $name ([[$inst getMaster] getName]) is missing from every chain and has no scan input"
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source "nothing"
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source "nothing"
      break
    }
    set driver_inst [$driver getInst]
    if {[kind_of $driver_inst] in {buffer inverter}} {
      set net [[signal_input $driver_inst] getNet]
      continue
    }
    set source "[$driver_inst getName]/[[$driver getMTerm] getName]"
    if {[kind_of $driver_inst] in {scan_flop latch block}} {
      set source ""
    }
    break
  }
  if {$source ne ""} {
    fail "a chain piece starts at $name, whose SI is driven by $source, not at a scan_in port"
  }
  fail "register $name is missing from every chain"
}

# At the top, every tile chain belongs to exactly one top chain
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "block" || [[$inst getMaster] findMTerm "scan_in\[0\]"] eq "NULL"} {
      continue
    }
    for {set tile_chain 0} {$tile_chain < $chain_count} {incr tile_chain} {
      if {![dict exists $tile_use "[$inst getName] $tile_chain"]} {
        fail "[$inst getName] chain $tile_chain belongs to no top chain"
      }
    }
  }
}

# Write the scan DEF
file mkdir $out_dir
set def_file [file join $out_dir "${design}_scan.def"]
set handle [open $def_file w]
puts $handle "# Scan chains of $design, traced from [file tail $::env(SCAN_DEFS_DATABASE)] by scripts/scan_defs.tcl"
if {$level eq "top"} {
  puts $handle "# Each tile chain is one element with its flop count as BITS; its order is in the tile's own scan DEF."
}
puts $handle "VERSION 5.8 ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DESIGN $design ;"
puts $handle "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $handle ""
puts $handle "SCANCHAINS [dict size $chains] ;"
dict for {chain entry} $chains {
  lassign $entry end flops lockups polarity elements
  puts $handle "- chain_$chain"
  puts $handle "  + PARTITION chain_$chain"
  puts $handle "  + START PIN scan_in\[$chain\]"
  puts $handle "  + ORDERED"
  foreach element $elements {
    lassign $element kind name cell clock x y position in_pin out_pin bits
    set line "    $name ( IN $in_pin ) ( OUT $out_pin )"
    if {$kind eq "tile"} {
      append line " ( BITS $bits )"
    }
    puts $handle $line
  }
  puts $handle "  + STOP PIN [expr {$end eq "" ? "scan_out\[$chain\]" : $end}] ;"
}
puts $handle "END SCANCHAINS"
puts $handle ""
puts $handle "END DESIGN"
close $handle

# Read the DEF back with the flow's reader and compare every chain's order
if {[catch {read_def -incremental $def_file} message]} {
  fail "scan DEF $def_file is not read by read_def: $message"
} else {
  set read_back [dict create]
  foreach scan_chain [[$block getDft] getScanChains] {
    set names {}
    foreach partition [$scan_chain getScanPartitions] {
      foreach scan_list [$partition getScanLists] {
        foreach scan_inst [$scan_list getScanInsts] {
          lappend names "[[$scan_inst getInst] getName] [$scan_inst getBits]"
        }
      }
    }
    dict set read_back [$scan_chain getName] $names
  }
  set matched 0
  dict for {chain entry} $chains {
    set expected {}
    foreach element [lindex $entry 4] {
      lassign $element kind name
      lappend expected "$name [expr {$kind eq "tile" ? [lindex $element 9] : 1}]"
    }
    if {![dict exists $read_back chain_$chain]} {
      fail "scan DEF read back without chain_$chain"
    } elseif {[dict get $read_back chain_$chain] ne $expected} {
      set got [dict get $read_back chain_$chain]
      set index 0
      while {[lindex $got $index] eq [lindex $expected $index]} {
        incr index
      }
      fail "scan DEF chain_$chain reads back as [lindex $got $index] at element [expr {$index + 1}], traced as [lindex $expected $index]"
    } else {
      incr matched
    }
  }
  puts "scan defs: $level scan DEF read back by read_def, $matched of [dict size $chains] chains in the traced order"
}

# Write the table: one summary line per chain, then every chain in order
set table_file [file join $out_dir "${design}_scan.txt"]
set handle [open $table_file w]
puts $handle "# Scan chains of $design, traced from [file tail $::env(SCAN_DEFS_DATABASE)] by scripts/scan_defs.tcl"
puts $handle "# Shift with test_mode 1 and scan_en 1 on core_clk. Every flop passes its data on from QN to the next SI,"
puts $handle "# and polarity is that of scan_out against scan_in. A lockup latch is transparent while its clock is low."
if {$level eq "top"} {
  puts $handle "# A tile row stands for one chain of that tile; its flops and lockup latches are in the tile's own table."
}
puts $handle ""
puts $handle [format "%-7s %5s  %-12s %-12s %6s %8s  %-7s %s" "" chain scan_in scan_out flops lockups last polarity]
set lengths {}
set latch_total 0
dict for {chain entry} $chains {
  lassign $entry end flops lockups polarity elements
  incr latch_total $lockups
  set last [lindex [lindex $elements end] 0]
  lappend lengths $flops
  puts $handle [format "summary %5d  %-12s %-12s %6d %8d  %-7s %s" $chain "scan_in\[$chain\]" \
    [expr {$end eq "" ? "none" : $end}] $flops $lockups $last $polarity]
}
dict for {chain entry} $chains {
  lassign $entry end flops lockups polarity elements
  puts $handle ""
  puts $handle "chain $chain: scan_in\[$chain\] to [expr {$end eq "" ? "none" : $end}], $flops flops, $lockups lockup latches, $polarity"
  puts $handle [format "  %5s  %-9s  %-7s  %-52s %-24s %-24s %9s %9s" order bit kind element cell clock "x (um)" "y (um)"]
  set order 0
  foreach element $elements {
    lassign $element kind name cell clock x y position
    incr order
    if {$kind eq "lockup"} {
      set position "after $position"
    }
    if {$kind eq "tile"} {
      set name "$name chain [regsub {.*\[(\d+)\]} [lindex $element 7] {\1}]"
      set clock "core_clk"
    }
    puts $handle [format "  %5d  %-9s  %-7s  %-52s %-24s %-24s %9s %9s" $order $position $kind $name $cell $clock $x $y]
  }
}
if {[llength $excused] > 0} {
  puts $handle ""
  puts $handle "registers off the chains:"
  foreach entry $excused {
    puts $handle "  $entry"
  }
}
close $handle

# Report
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "scan defs: %s %d chains, %d to %d flops (spread %.2f%%), %d lockup latches, %d registers off the chains" \
    $level [dict size $chains] $shortest $longest [expr {100.0 * ($longest - $shortest) / max($longest, 1)}] \
    $latch_total [llength $excused]]
}
puts "scan defs: $level wrote $def_file and $table_file"
if {$failures > 0} {
  puts "FAIL: $level scan chain definitions: $failures errors"
  exit 1
}
puts "PASS: $level scan chain definitions"
