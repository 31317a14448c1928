# Strip outline

source [file join [file dirname [info script]] top_strip.tcl]

# Size the die from the tile and SRAM outlines, with the rows between the tiles' cluster edges
set geometry [strip_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry tile] tile_width tile_height
set ::env(DIE_AREA) [dict get $geometry die]

# Put the core's edges on whole rows outside the tiles, which sit on the M4 track grid
set core_y0 [format %.3f [expr {floor([dict get $geometry south_y] / $::strip_y_grid + 1e-6) * $::strip_y_grid}]]
set core_y1 [strip_snap [expr {[dict get $geometry north_y] + $tile_height}] $::strip_y_grid]
set ::env(CORE_AREA) [list $die_x0 $core_y0 $die_x1 $core_y1]

puts "strip: tile $tile_width x $tile_height um, die [lrange [dict get $geometry die] 2 3] um"
puts "strip: tile columns at [dict get $geometry columns], rows at [dict get $geometry south_y] and [dict get $geometry north_y]"
puts "strip: centre block [dict get $geometry block], spine channel [dict get $geometry spine]"
