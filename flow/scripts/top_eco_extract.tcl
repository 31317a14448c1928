# Top ECO: extract the routed wires of a database in a session of its own
#
# An ECO session that extracts its own database and then routes it diverged in detailed route in
# its trials (runs top-route-2 and top-route-7: 913,164 and 675,615 violations in the first
# iteration), while the same database routed with no extraction in its session stayed at a few
# hundred (runs/top_eco_2.rst). The ECO sessions therefore read the parasitics that this session
# writes and never extract. Input ECO_EXTRACT_ODB, output ECO_EXTRACT_SPEF; with
# ECO_EXTRACT_REPORT set, the worst slacks in lbist mode at both corners are appended to that file
# under the label ECO_EXTRACT_LABEL.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_EXTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)

if {[info exists ::env(ECO_EXTRACT_REPORT)]} {
  source flow/scripts/top_eco_parasitics.tcl
  eco_read_parasitics $::env(ECO_EXTRACT_SPEF)
  set ::clock_tree_built 1
  source $::env(TOP_CTS_SDC)
  set report [open $::env(ECO_EXTRACT_REPORT) a]
  foreach corner {slow fast} {
    set line [format "  %-7s %-4s setup %8.1f, hold %7.1f, hold tns %9.1f" $::env(ECO_EXTRACT_LABEL) $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
    puts $report $line
    puts "top eco extract:$line"
  }
  close $report
}
