# Outline from the slice abstract: eight slices with a channel between each pair and at each
# end, and the logic strip above them

set master NULL
foreach lib [[ord::get_db] getLibs] {
  if { [set found [$lib findMaster pdp_slice]] ne "NULL" } {
    set master $found
  }
}
if { $master eq "NULL" } {
  utl::error FLW 805 "no pdp_slice abstract is loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# Slices step on the 0.144 um grid that keeps their pins on the top's tracks (see the slice
# placement), rows on 0.27 um and sites on 0.054 um.
set channel $::env(SLICE_CHANNEL)
set pitch [expr { floor(($width + $channel) / 0.144) * 0.144 }]
set die_width [expr { ceil((7 * $pitch + $width + 2 * $channel) / 0.054) * 0.054 }]

set margin 1.08
set slice_bottom [expr { ceil($::env(SLICE_SOUTH_GAP) / 0.192) * 0.192 }]
set strip_bottom [expr { $slice_bottom + $height + $::env(STRIP_HALO) }]
set strip_rows [expr { int(ceil($::env(STRIP_HEIGHT) / 0.27)) }]
set first_row [expr { int(ceil(($strip_bottom - $margin) / 0.27 - 1e-6)) }]
set die_height [expr { $margin + ($first_row + $strip_rows) * 0.27 + $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
utl::info FLW 806 [format "slice %.3f x %.3f um, die %.3f x %.3f um, strip %d rows" \
  $width $height $die_width $die_height $strip_rows]
