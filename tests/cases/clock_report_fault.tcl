# Late tile report for the top's clock check

# Run as: openroad -exit -no_init tests/cases/clock_report_fault.tcl with FAULT_IN and FAULT_OUT set
set handle [open $::env(FAULT_IN)]
set lines [split [string trim [read $handle]] \n]
close $handle

# Delay the spine-edge registers by 300 ps, as a tile rebuilt with a deeper tree would have them
set output [open $::env(FAULT_OUT) w]
foreach line $lines {
  if {[lindex $line 0] eq "spine_edge"} {
    lassign $line kind corner low mean high count
    set line [format "%s %s %.2f %.2f %.2f %d" $kind $corner [expr {$low + 300}] [expr {$mean + 300}] \
      [expr {$high + 300}] $count]
    puts "fault: $line"
  }
  puts $output $line
}
close $output
