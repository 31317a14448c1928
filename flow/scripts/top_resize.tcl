# Top repair before placement: nets that the constraints hold constant
#
# repair_design leaves a net under case analysis unbuffered. In run top-route-2 the owner_mbist net
# drove 706 SRAM multiplexer pins from one INVx1 (slew 7.65 ns at 472 fF), and test_mode reached the
# test clock muxes at a slew of 0.58 ns. Each is freed here, for this step only, like scan_en: the
# later steps read the constraints again, and sign-off holds them by its modes.
source [file join [file dirname [info script]] scan_enable.tcl]

unset_case_analysis [get_ports test_mode]
set owner_pins [get_pins -of_objects [get_cells -hierarchical {*u_sched/owner_mbist* *u_sched/owner_host*}] \
  -filter "name == QN"]
if {[llength $owner_pins] != 2} {
  error "top resize: expected the QN pins of owner_mbist and owner_host, found [llength $owner_pins]"
}
unset_case_analysis $owner_pins
