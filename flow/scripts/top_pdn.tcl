# Strip power grid

source [file join [file dirname [info script]] top_strip.tcl]

set geometry [strip_geometry]
set bumps [strip_bumps $geometry]
set pad $::strip_bump_pad

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and the stock M5 and M6 mesh in the top's own rows
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Run M7 over the top's own area
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# Lay three M9 straps of a pad's net under every pad, 1.6 um wide at a 5.4 um pitch, so that they
# span 12.4 um of the 16 um pad. M9 takes no wire wider than 2 um (M9.W.5): the single strap as wide as
# a pad broke it 14 times in run top-route-2. pdngen's offset places a strap's centre line.
set pitch $::strip_bump_pitch
foreach net {VDD VSS} {
  set first_x {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net && ($first_x eq {} || $x < $first_x)} {
      set first_x $x
    }
  }
  foreach strap_x [strip_pad_straps $first_x] {
    add_pdn_stripe -grid strip -layer M9 -width $::strip_m9_strap_width -spacing 1.0 \
      -pitch [expr {2 * $pitch}] -offset [format %.3f $strap_x] -nets $net
  }
}

# Cover the strip with M8 straps of alternating nets, 1.6 um wide, since the layer allows no strap
# as wide as a pad (2 um at most). Every pad then has straps of its own net under its whole width.
add_pdn_stripe -grid strip -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 0.5

# Connect the layers, with V6 and V8 cuts at the closest pitches that the deck allows
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# Run M7 over the tiles twice as dense, in VDD and VSS pairs that straddle the middle of the tiles'
# M6 straps, because the drop analysis feeds a macro's whole current in at the middle of each pin shape
set tile_master [[ord::get_db] findMaster lbist_tile]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_x0 1e9
set strap_x1 -1e9
foreach box [[lindex [[$tile_master findMTerm VDD] getMPins] 0] getGeometry] {
  set strap_x0 [expr {min($strap_x0, [$box xMin])}]
  set strap_x1 [expr {max($strap_x1, [$box xMax])}]
}
set strap_middle [expr {($strap_x0 + $strap_x1) / 2.0 / $dbu}]
define_pdn_grid -name tile_power -voltage_domains CORE -macro -cells lbist_tile -halo {0 0 0 0}
add_pdn_stripe -grid tile_power -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 \
  -offset [format %.3f [expr {fmod($strap_middle - 0.512, 5.4)}]]
add_pdn_connect -grid tile_power -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile_power -layers {M7 M8}

# Pick up the SRAMs' M4 rails with M5, and run M7 four times as dense over the SRAM row
define_pdn_grid -name ram_power -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram_power -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid ram_power -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.6
add_pdn_connect -grid ram_power -layers {M4 M5}
add_pdn_connect -grid ram_power -layers {M5 M6}
add_pdn_connect -grid ram_power -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ram_power -layers {M7 M8}

# Write the bumps as sign-off's IR sources: on each of a pad's straps, three points along the pad
set bump_file [open $::env(WORK_HOME)/lbist_top_bumps.toml w]
puts $bump_file "# Bump sources of the strip top, written by flow/scripts/top_pdn.tcl"
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [strip_bump_points $bumps $net] {
    lassign $point x y
    lappend points [format {["M9", %.3f, %.3f]} $x $y]
  }
  puts $bump_file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $bump_file
puts "strip: [llength $bumps] bumps, tile straps centred [format %.3f $strap_middle] um from the tile's edge"
