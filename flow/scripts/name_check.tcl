# Net and instance names
# A net that shares its name with an instance makes the written netlist illegal (Yosys: "Cannot add
# cell ... because a signal with the same name was already created") and SPEF node names such as
# NAME:24 ambiguous. check_unique_names stops the run on the first database that has one.

proc check_unique_names {} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared] > 0} {
    error "name check: [llength $shared] nets share their names with instances, such as [lrange $shared 0 2]"
  }
  puts "name check: every net name differs from every instance name"
}
