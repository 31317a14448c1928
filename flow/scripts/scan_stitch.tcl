# Scan stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_masters [lmap {plain scan} $::env(SCAN_FLOP_MAP) { set scan }]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
# Name patterns of the synchronizer stages, which no chain may end on
# (a list; the flow sources this script inside a procedure, so the list is global)
set ::scan_avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]
proc avoid_match {name} {
  foreach pattern $::scan_avoid_last {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point inside the core, for detailed placement to legalize
proc place_near {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [lindex $point 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [lindex $point 1]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Remove cells left driving nothing, such as the tie cells that held scan_out low
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops [list $inst {*}[instance_centre $inst]]
  }
}
set flop_count [llength $flops]
puts "Scan stitch: $flop_count scan flops into $chain_count chains"
set stages [llength [lmap flop $flops { if {![avoid_match [[lindex $flop 0] getName]]} continue; set flop }]]
puts "Scan stitch: $stages of them are synchronizer stages ($::scan_avoid_last), kept off the chain ends"

# Order the chains by the height of their scan_in pins, and cut the flops into as many bands
# of equal count from south to north
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [list $chain {*}[pin_centre "scan_in\[$chain\]"]]
}
set chains [lsort -integer -index 2 $chains]
set flops [lsort -integer -index 2 $flops]
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
set definitions {}
for {set band 0} {$band < $chain_count} {incr band} {
  lassign [lindex $chains $band] chain in_x in_y
  set first [expr {$band * $flop_count / $chain_count}]
  set last [expr {($band + 1) * $flop_count / $chain_count - 1}]

  # Run along the band away from the scan_in pin
  set order [expr {$in_x < $die_centre ? "-increasing" : "-decreasing"}]
  set members [lmap flop [lsort -integer $order -index 1 [lrange $flops $first $last]] { lindex $flop 0 }]

  # Keep every synchronizer stage off the end of the chain, where the lockup latch follows it:
  # sign-off's crossings check requires a first stage to feed one flop of its own clock and
  # nothing else
  if {[llength $::scan_avoid_last]} {
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
      if {![avoid_match [[lindex $members $index] getName]]} {
        break
      }
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]
    if {[avoid_match [[lindex $members end] getName]]} {
      utl::error FLW 921 "Scan stitch: chain $chain ends on the synchronizer stage [[lindex $members end] getName]."
    }
  }
  dict set definitions $chain $members
}

# Put a buffer on the scan enable port, then drive every scan flop's SE from it
set enable_port_net [port_net $::env(SCAN_ENABLE_PORT)]
set enable_net [odb::dbNet_create $block "$::env(SCAN_ENABLE_PORT)_scan"]
set enable_buffer [odb::dbInst_create $block $buffer_master "$::env(SCAN_ENABLE_PORT)_scan_buffer"]
[$enable_buffer findITerm A] connect $enable_port_net
[$enable_buffer findITerm Y] connect $enable_net
place_near $enable_buffer [pin_centre $::env(SCAN_ENABLE_PORT)]
foreach iterm [$enable_port_net getITerms] {
  if {[$iterm getInst] ne $enable_buffer} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach flop $flops {
  [[lindex $flop 0] findITerm SE] connect $enable_net
}

# Wire each chain: scan_in, an input buffer, the flops QN to SI, a lockup latch on the
# ungated clock, an output buffer, scan_out
set clock_net [port_net $::env(SCAN_CLOCK_PORT)]
dict for {chain members} $definitions {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"

  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [port_net $in_name]
  place_near $in_buffer [pin_centre $in_name]
  set previous [output_net $in_buffer Y]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect $clock_net
  place_near $lockup [instance_centre [lindex $members end]]

  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect [output_net $lockup Q]
  place_near $out_buffer [pin_centre $out_name]
  set out_bterm [$block findBTerm $out_name]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dangling $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_bterm connect $out_net
  [$out_buffer findITerm Y] connect $out_net
}
global_connect

# Report the chains and write their definitions
set lengths [lmap {chain members} $definitions { llength $members }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Scan stitch: chain lengths %d to %d flops, a spread of %.2f%%" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
file mkdir [file dirname $::env(SCAN_DEFINITION_FILE)]
set file [open $::env(SCAN_DEFINITION_FILE) w]
puts $file "# Scan chains of [$block getName], written by flow/scripts/scan_stitch.tcl"
puts $file "# Each flop passes its data on inverted, from QN to the next SI. Each chain ends in a lockup latch."
foreach chain [lsort -integer [dict keys $definitions]] {
  set members [dict get $definitions $chain]
  puts "  chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  puts $file "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length [llength $members] lockup scan_lockup_$chain"
  foreach flop $members {
    puts $file "  [$flop getName]"
  }
}
close $file
puts "Scan stitch: definitions in $::env(SCAN_DEFINITION_FILE)"
