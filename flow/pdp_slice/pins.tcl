# Slice pins: frame buses on the south edge, vector, table, scan and clock on the north edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_depth 0.192

# Place pins at even spacing between two x positions, each on the nearest free track of its layer.
proc spread_pins {names layer_name edge x_from x_to} {
  upvar die_bottom die_bottom die_top die_top pin_depth pin_depth
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set y [expr {$edge eq "south" ? $die_bottom + $pin_depth / 2 : $die_top - $pin_depth / 2}]
  set count [llength $names]
  set step [expr {($x_to - $x_from) / double($count)}]
  if {$step < 2 * $pitch} {
    utl::error FLW 911 "[lindex $names 0] and [expr {$count - 1}] more need [expr {2 * $pitch * $count}] um on $layer_name, have [expr {$x_to - $x_from}]"
  }
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $pin_depth]
    incr index
  }
}

proc bits {name high {low 0}} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# South edge: byte lane j holds mac byte j on M3 beside tm byte j on M5, so both run straight
# north to the bank of region j / 32. The frame controls sit between the two regions.
set control_width 4.0
set lane_left [expr {$die_left + 1.0}]
set lane_right [expr {$die_right - 1.0}]
set middle [expr {($die_left + $die_right) / 2}]
set half_width [expr {$middle - $control_width / 2 - $lane_left}]
set lane_width [expr {$half_width / 32}]
for {set byte 0} {$byte < 64} {incr byte} {
  if {$byte < 32} {
    set x0 [expr {$lane_left + $byte * $lane_width}]
  } else {
    set x0 [expr {$middle + $control_width / 2 + ($byte - 32) * $lane_width}]
  }
  set split [expr {$x0 + $lane_width * 0.45}]
  spread_pins [bits mac_data [expr {8 * $byte + 7}] [expr {8 * $byte}]] M3 south $x0 $split
  spread_pins [bits tm_data [expr {8 * $byte + 7}] [expr {8 * $byte}]] M5 south $split [expr {$x0 + $lane_width}]
}
set mac_control [concat mac_valid [bits mac_sop 1] [bits mac_eop 1] [bits mac_bytes 11]]
set tm_control [concat tm_valid [bits tm_sop 1] [bits tm_eop 1] [bits tm_bytes 11]]
spread_pins $mac_control M3 south [expr {$middle - $control_width / 2}] [expr {$middle + $control_width / 2}]
spread_pins $tm_control M5 south [expr {$middle - $control_width / 2}] [expr {$middle + $control_width / 2}]

# North edge, M5: the vector data across the whole edge, its handshake and the clock in the middle.
set handshake_width 2.0
set vector_west [bits vec_tx_data 255]
set vector_east [bits vec_tx_data 511 256]
set handshake [concat [bits vec_tx_tag 3] core_clk [bits vec_tx_tag 5 4] vec_tx_valid vec_tx_ready]
spread_pins $vector_west M5 north $lane_left [expr {$middle - $handshake_width / 2}]
spread_pins $handshake M5 north [expr {$middle - $handshake_width / 2}] [expr {$middle + $handshake_width / 2}]
spread_pins $vector_east M5 north [expr {$middle + $handshake_width / 2}] $lane_right

# North edge, M3: scan in at the west end and out at the east end, so that chains run on from one
# slice to its neighbour. The returned fields spread between them, with the table, statistics and
# reset in the middle, nearest the match table and the vector builder.
set control [concat scan_en core_rst_n tbl_wr [bits tbl_addr 3] [bits tbl_wdata 24] [bits tbl_rdata 24] \
  [bits stat_drop 1] [bits stat_error 1]]
set control_half 8.0
set returned [concat vec_rx_valid [bits vec_rx_tag 5] [bits vec_rx_data 150]]
set returned_half [expr {[llength $returned] / 2}]
spread_pins [concat [bits scan_in 7] [lrange $returned 0 [expr {$returned_half - 1}]]] M3 north \
  $lane_left [expr {$middle - $control_half}]
spread_pins $control M3 north [expr {$middle - $control_half}] [expr {$middle + $control_half}]
spread_pins [concat [lrange $returned $returned_half end] [bits scan_out 7]] M3 north \
  [expr {$middle + $control_half}] $lane_right

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 912 "port [$bterm getName] has no pin"
  }
}
