# Layout picture

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "placed"}]
if {$stage eq "routed"} {
  load_design 6_final.odb 6_final.sdc
} else {
  load_design 3_place.odb 3_place.sdc
}

# Show cells, macros and pins, with the supply nets hidden
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole die, 2400 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set picture $::env(WORK_HOME)/lbist_top_$stage.png
save_image -area $area -width 2400 $picture
puts "top: picture in $picture"
