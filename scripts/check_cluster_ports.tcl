# Cluster port wiring check

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc read_lines {path} {
  if {[catch {open $path} channel]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Read the sizes from the package
set sizes [dict create]
foreach line [read_lines $root/rtl/pkg/lbist_pkg.sv] {
  if {[regexp {^\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} $line -> name value]} {
    dict set sizes $name $value
  }
}

# List the cluster port bits from the top's port list
set expected [dict create]
set clusters {}
set in_ports 0
foreach line [read_lines $root/rtl/top/lbist_top.sv] {
  if {[regexp {^module\s+lbist_top\M} $line]} {
    set in_ports 1
  } elseif {$in_ports && [regexp {^\s*\);} $line]} {
    break
  }
  if {!$in_ports || ![regexp {\mcluster\d} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output)\s+logic\s+(?:\[(\w+)-1:0\])?\s*(cluster(\d+)_\w+)\s*,?\s*$} $line -> - size port cluster]} {
    fail "cannot parse RTL port line: [string trim $line]"
    continue
  }
  lappend clusters $cluster
  if {$size eq ""} {
    dict set expected $port $cluster
    continue
  }
  if {![dict exists $sizes $size]} {
    fail "unknown width $size of port $port"
    continue
  }
  for {set bit 0} {$bit < [dict get $sizes $size]} {incr bit} {
    dict set expected "$port\[$bit\]" $cluster
  }
}
set clusters [lsort -unique -integer $clusters]
set total [dict size $expected]
puts "check_cluster_ports: the RTL lists $total cluster port bits of [llength $clusters] clusters"
if {$total == 0 || [llength $clusters] != [dict get $sizes TILES]} {
  fail "expected cluster ports of [dict get $sizes TILES] clusters, found [llength $clusters]"
}

# Load the top
if {![file readable $::env(CHECK_DATABASE)]} {
  fail "cannot read $::env(CHECK_DATABASE)"
  exit 1
}
puts "check_cluster_ports: reading $::env(CHECK_DATABASE)"
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Judge each cluster port's net. Detail lines stop at 20, and the counts cover every port.
set counts [dict create unknown 0 unconnected 0 wrong 0 shared 0]
set good [dict create {*}[concat {*}[lmap cluster $clusters {list $cluster 0}]]]
set unseen $expected
set found 0
set shown 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match cluster* $port]} {
    continue
  }
  incr found
  dict unset unseen $port
  set kind ""
  if {![dict exists $expected $port]} {
    set kind unknown
    set detail "port $port is not a cluster port of the RTL"
  } else {
    set cluster [dict get $expected $port]
    set want "u_tile$cluster/[string range $port [string first _ $port]+1 end]"
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      set kind unconnected
      set detail "port $port is not connected to its tile"
    } else {
      set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      set others [lsearch -all -inline -not -exact [lmap other [$net getBTerms] {$other getName}] $port]
      if {[llength $pins] > 1 || [llength $others] > 0} {
        set kind shared
        set detail "net [$net getName] of port $port holds [join [lsort [concat $pins $others]] {, }]"
      } elseif {[lindex $pins 0] ne $want} {
        set kind wrong
        set detail "port $port reaches [lindex $pins 0], not $want"
      }
    }
  }
  if {$kind eq ""} {
    dict incr good $cluster
    continue
  }
  dict incr counts $kind
  if {[incr shown] <= 20} {
    fail $detail
  }
}

# Report each cluster and the totals
foreach cluster $clusters {
  set bits [llength [lsearch -all [dict values $expected] $cluster]]
  puts "check_cluster_ports: cluster$cluster, [dict get $good $cluster] of $bits ports wired to u_tile$cluster alone"
}
puts "check_cluster_ports: found $found cluster ports in the netlist, the RTL lists $total"
if {$found != $total} {
  fail "found $found cluster ports, the RTL lists $total"
}
if {[dict size $unseen] > 0} {
  fail "[dict size $unseen] cluster ports of the RTL are missing from the netlist, such as [lindex [dict keys $unseen] 0]"
}
set bad [tcl::mathop::+ {*}[dict values $counts]]
if {$bad > 0} {
  fail "$bad of $total cluster ports miswired: [dict get $counts unconnected] unconnected,\
    [dict get $counts wrong] on a wrong pin, [dict get $counts shared] sharing their net,\
    [dict get $counts unknown] not in the RTL"
} elseif {$failures == 0} {
  puts "PASS: $total cluster ports, each wired to exactly one pin of its own tile and nothing else"
}

exit [expr {$failures > 0}]
