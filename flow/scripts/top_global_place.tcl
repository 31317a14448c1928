# Top scan segments

set block [ord::get_db_block]

# Lift the spine channel mouths' blockages, which stand only for global placement (top_mouth.tcl)
source [file join [file dirname [info script]] top_strip.tcl]
set mouth_boxes [strip_mouth_boxes]
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $mouth_boxes} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
if {$lifted != [llength $mouth_boxes]} {
  error "strip mouth: lifted $lifted of [llength $mouth_boxes] blockages"
}
puts "strip: $lifted spine channel blockages lifted after global placement"
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_masters [lmap {plain scan} $::env(SCAN_FLOP_MAP) { set scan }]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set clock_roots $::env(SCAN_CLOCK_ROOTS)

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers and clock gates to the tree it belongs to
proc clock_root {net roots} {
  while {[$net getName] ni $roots} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 930 "Scan: clock net [$net getName] reaches no tree root."
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc place_at {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Find the tile pin that each scan_in port reaches through any port buffer. The RTL wires each
# port straight to the first tile of its chain, and the top's segment goes in between.
set entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set entry NULL
  while {$entry eq "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 931 "Scan: scan_in\[$chain\] should reach exactly one tile pin."
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] getName] eq "lbist_tile"} {
      set entry $load
    } else {
      set net [[[$load getInst] findITerm Y] getNet]
    }
  }
  lappend entries [list $chain $net $entry]
}

# Collect the scan flops with their places and clock trees
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set root [clock_root [[$inst findITerm CLK] getNet] $clock_roots]
    lappend flops [list $inst {*}[centre_of $inst] $root]
  }
}
set flop_count [llength $flops]
puts "Scan segments: $flop_count top flops into $chain_count segments"

# Cut the flops into a north and a south half, for the chains that enter the north and south rows,
# then each half into bands of equal count from west to east
set north {}
set south {}
foreach entry $entries {
  lassign $entry chain net pin
  set tile_y [lindex [centre_of [$pin getInst]] 1]
  if {$tile_y > [[$block getDieArea] yMax] / 2} {
    lappend north $chain
  } else {
    lappend south $chain
  }
}
set by_height [lsort -integer -decreasing -index 2 $flops]
set split [expr {$flop_count * [llength $north] / $chain_count}]
set members [dict create]
foreach {chains half} [list $north [lrange $by_height 0 [expr {$split - 1}]] $south [lrange $by_height $split end]] {
  set half [lsort -integer -index 1 $half]
  set count [llength $half]
  set bands [llength $chains]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    dict set members [lindex $chains $band] [lrange $half $first $last]
  }
}

# Order each segment by clock tree, then from east to west towards the tiles. A lockup latch
# follows the last flop of each clock tree's group, so no group ends on a stage of any
# synchronizer (SCAN_AVOID_LAST, a list of name patterns): sign-off's crossings check requires a
# first stage to feed one flop of its own clock and nothing else, and on run top-route-10 the first
# group of chain 0 ended on the TAP crossing's first stage, ahead of scan_lockup_0_0. Second stages
# are kept off the group ends too.
set ::scan_avoid_last $::env(SCAN_AVOID_LAST)
proc avoid_match {name} {
  foreach pattern $::scan_avoid_last {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc avoid_last_order {group} {
  set last [llength $group]
  while {$last > 1 && [avoid_match [[lindex $group [expr {$last - 1}] 0] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    return $group
  }
  return [concat [lrange $group 0 [expr {$last - 2}]] [lrange $group $last end] \
    [list [lindex $group [expr {$last - 1}]]]]
}
set stages [llength [lmap flop $flops { if {![avoid_match [[lindex $flop 0] getName]]} continue; set flop }]]
puts "Scan segments: $stages of the top flops are synchronizer stages ($::scan_avoid_last), kept off the group ends"
dict for {chain band} $members {
  set ordered {}
  foreach root $clock_roots {
    set group {}
    foreach flop $band {
      if {[lindex $flop 3] eq $root} {
        lappend group $flop
      }
    }
    lappend ordered {*}[avoid_last_order [lsort -integer -decreasing -index 1 $group]]
  }
  dict set members $chain $ordered
}

# Drive every scan flop's SE from a buffer on scan_en
set enable_port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set enable_net [new_net "$::env(SCAN_ENABLE_PORT)_scan"]
set enable_buffer [odb::dbInst_create $block $buffer_master "$::env(SCAN_ENABLE_PORT)_scan_buffer"]
[$enable_buffer findITerm A] connect $enable_port_net
[$enable_buffer findITerm Y] connect $enable_net
set enable_pin [[lindex [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getBPins] 0] getBBox]
place_at $enable_buffer [list [$enable_pin xMin] [expr {[$enable_pin yMin] + 2000}]]
foreach flop $flops {
  [[lindex $flop 0] findITerm SE] connect $enable_net
}

# Add a lockup latch on a clock tree's root, between two nets
proc add_lockup {name root from_net near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect [$block findNet $root]
  place_at $latch $near
  set out [new_net "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# The flow stops if a group still ends on a synchronizer stage
proc check_group_end {chain inst} {
  if {[avoid_match [$inst getName]]} {
    utl::error FLW 933 "Scan: a clock tree's group of segment $chain ends on the synchronizer stage [$inst getName]."
  }
}

# Wire each segment: the net from scan_in to the flops QN to SI, a lockup latch at each change of
# clock tree and at the end, and on into the tile pin
set definitions [dict create]
foreach entry $entries {
  lassign $entry chain in_net tile_pin
  $tile_pin disconnect
  set previous $in_net
  set previous_root ""
  set latches 0
  set listing {}
  foreach flop [dict get $members $chain] {
    lassign $flop inst x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      check_group_end $chain $previous_inst
      set previous [add_lockup "scan_lockup_${chain}_$latches" $previous_root $previous [list $x $y]]
      lappend listing "lockup scan_lockup_${chain}_$latches $previous_root"
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set previous_root $root
    set previous_inst $inst
    lappend listing "  [$inst getName]"
  }
  check_group_end $chain $previous_inst
  set previous [add_lockup "scan_lockup_${chain}_$latches" $previous_root $previous \
    [centre_of [$tile_pin getInst]]]
  lappend listing "lockup scan_lockup_${chain}_$latches $previous_root"
  $tile_pin connect $previous
  dict set definitions $chain [list [llength [dict get $members $chain]] [expr {$latches + 1}] $listing $tile_pin]
}
global_connect

# Follow each chain through the tiles to its scan_out port
proc tile_route {tile_pin} {
  set route {}
  while {1} {
    set inst [$tile_pin getInst]
    regexp {\[(\d+)\]} [[$tile_pin getMTerm] getName] -> tile_chain
    lappend route "tile [$inst getName] chain $tile_chain"
    set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    set next NULL
    while {$next eq "NULL" && [llength [$net getBTerms]] == 0} {
      set load NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      if {$load eq "NULL"} {
        utl::error FLW 932 "Scan: [$net getName] leads to no tile and no port."
      }
      if {[[[$load getInst] getMaster] getName] eq "lbist_tile"} {
        set next $load
      } else {
        set net [[[$load getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return [list $route [lmap bterm [$net getBTerms] { $bterm getName }]]
    }
    set tile_pin $next
  }
}

# Report the segments and write the chain definitions
set lengths {}
file mkdir [file dirname $::env(SCAN_DEFINITION_FILE)]
set file [open $::env(SCAN_DEFINITION_FILE) w]
puts $file "# Scan chains of [$block getName], written by flow/scripts/top_global_place.tcl"
puts $file "# Each chain is its top segment (QN to SI, lockup latches named with their clock) and then one chain of each tile."
foreach chain [lsort -integer [dict keys $definitions]] {
  lassign [dict get $definitions $chain] length latches listing tile_pin
  lassign [tile_route $tile_pin] route outputs
  lappend lengths $length
  puts "  chain $chain: $length top flops, $latches lockup latches, then [llength $route] tiles to [join $outputs]"
  puts $file "chain $chain in scan_in\[$chain\] out [join $outputs] segment $length"
  puts $file [join $listing "\n"]
  foreach hop $route {
    puts $file "  $hop"
  }
}
close $file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "Scan segments: %d to %d flops, a spread of %.2f%%; definitions in %s" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $::env(SCAN_DEFINITION_FILE)]
