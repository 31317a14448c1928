# Spine channel mouths: keep global placement out of the spine channel's last stretch before the
# centre block at each end
#
# The first and last SRAMs block M1 to M4 across the spine channel, so every spine wire climbs
# from M4 to M5 and M6 just before them. In run top-route-6 the scheduler's table registers and
# their hold buffers filled that stretch on the west side to 54% of its area, global routing
# overflowed there at the platform's layer adjustment, and every marker that detailed routing left
# lay within 24 um of the first SRAM.
#
# The blockages stand only while global placement runs (PRE_GLOBAL_PLACE_TCL here, removed at the
# start of top_global_place.tcl): the taps and row end caps inside them would otherwise fail the
# detailed placer's check that every fixed cell lies in a row.

source [file join [file dirname [info script]] top_strip.tcl]

foreach box [strip_mouth_boxes] {
  odb::dbBlockage_create [ord::get_db_block] {*}$box
  puts [format "strip: placement blockage over the spine channel from x %.3f to %.3f um" \
    [expr {[lindex $box 0] / 1000.0}] [expr {[lindex $box 2] / 1000.0}]]
}
