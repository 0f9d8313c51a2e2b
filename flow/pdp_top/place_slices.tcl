# Slice row along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pdp_slice" } {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if { [llength $slices] != 8 } {
  utl::error FLW 801 "expected 8 pdp_slice instances, found [llength $slices]"
}

# Slice origins go on a 0.144 um grid in x and 0.192 um in y, the common multiple of the
# M3 and M5 track pitches (and of M4 and M6), so the slice pins land on the top's tracks.
set grid_x 0.144
set grid_y 0.192
set master [[lindex $slices 0 1] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set pitch [expr { floor(($width + $::env(SLICE_CHANNEL)) / $grid_x) * $grid_x }]
set die_width [expr { [$die dx] / double($dbu) }]
set row_width [expr { 7 * $pitch + $width }]
set x0 [expr { round(($die_width - $row_width) / 2 / $grid_x) * $grid_x }]
set y0 [expr { ceil($::env(SLICE_SOUTH_GAP) / $grid_y) * $grid_y }]

set index 0
foreach entry $slices {
  set name [lindex $entry 0]
  set x [format %.3f [expr { $x0 + $index * $pitch }]]
  set y [format %.3f $y0]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [lindex $entry 1] setPlacementStatus FIRM
  incr index
}
utl::info FLW 802 [format "slices at pitch %.3f um, channel %.3f um, x0 %.3f um, y0 %.3f um" \
  $pitch [expr { $pitch - $width }] $x0 $y0]

# Rows only in the strip above the slices
set strip_bottom [expr { round(($y0 + $height + $::env(STRIP_HALO)) * $dbu) }]
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $strip_bottom } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 803 "removed $removed rows below the strip, [llength [$block getRows]] left"
