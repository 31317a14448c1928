# Top ECO: time the tile columns in one mode at one corner, for round 1's column choice
#
# Round 1 once timed the columns in its own session, in lbist mode with both corners loaded, and
# chose on that alone. In shift and capture, sign-off names another reference register for the
# cluster ports' budgets, and there the end columns' cluster inputs were the worst hold paths of
# the top (+3.1 ps at FF in run top-eco-4, against +7.1 ps in lbist). Each session here loads one
# corner and one mode's constraints, as sign-off does, and writes a table (eco_columns_measure in
# top_eco_columns.tcl).
#
# The kit's clock gate cells carry a 'when' condition on their clock arcs, under which OpenSTA
# passes no clock while scan_en is held at 1: in shift and capture every register behind a clock
# gate would have no clock, and the reference register, taken at the registers' mean arrival, came
# out 15.2 ps early at FF (u_tap/u_crossing/bus_wdata[6] at 324.9 ps, against sign-off's
# u_sched/g_wide_golden.lower_half[60] at 340.1 ps, on run top-eco-4). The session reads run-time
# copies of the kit's sequential Liberty without that condition, as sign-off times the gates; the
# kit's files are not changed.
#
# Inputs ECO_MODE, ECO_CORNER (slow or fast), ECO_INPUT and ECO_SPEF (in the results folder) and
# ECO_TABLES (a folder); output ECO_TABLES/MODE_CORNER.txt.

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set tables $::env(ECO_TABLES)
set liberty [file join $tables liberty_${mode}_$corner]
file mkdir $liberty

define_corners $corner
set removed 0
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *SEQ* [file tail $lib]]} {
    set copy [file join $liberty [regsub {\.gz$} [file tail $lib] {}]]
    set text [exec zcat -f $lib]
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    incr removed $count
    set lib $copy
  }
  read_liberty -corner $corner $lib
}
if {!$removed} {
  error "top eco measure: no clock gate condition found in the sequential Liberty of $corner"
}
puts "top eco measure: $removed clock gate conditions left out of the $corner sequential Liberty"

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set ::clock_tree_built 1
source constraints/lbist_top_$mode.sdc
set_propagated_clock [all_clocks]

source flow/scripts/top_eco_columns.tcl
eco_columns_measure $mode $corner [file join $tables ${mode}_$corner.txt]
puts "top eco measure: $mode at $corner in [file join $tables ${mode}_$corner.txt]"
