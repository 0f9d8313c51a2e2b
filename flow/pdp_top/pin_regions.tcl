# Pin regions for place_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# vector lanes at the middle of the north edge
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set half_span [expr { $::env(PIPE_PIN_SPAN) / 2.0 }]
set lanes [format "top:%.3f-%.3f" [expr { $middle - $half_span }] [expr { $middle + $half_span }]]
set_io_pin_constraint -region $lanes -pin_names [get_ports {pipe_rx*}]

# pipe_tx in the order of vec_tx along a slice's north edge
# Each lane bit leaves the merge bus at the x of its slice pin, so the pins take the same order
# (data 0 to 255, tag, port and valid, data 256 to 511) with the two lanes side by side, and
# the bus reaches them without crossing itself. They are spread over the span on even M5
# tracks, which leaves place_pins's slots between them to pipe_rx.
proc lane_bits { lane } {
  set names {}
  for { set bit 0 } { $bit < 256 } { incr bit } {
    lappend names "pipe_tx${lane}_data\[$bit\]"
  }
  for { set bit 0 } { $bit < 6 } { incr bit } {
    lappend names "pipe_tx${lane}_tag\[$bit\]"
  }
  for { set bit 0 } { $bit < 3 } { incr bit } {
    lappend names "pipe_tx${lane}_port\[$bit\]"
  }
  lappend names pipe_tx${lane}_valid
  for { set bit 256 } { $bit < 512 } { incr bit } {
    lappend names "pipe_tx${lane}_data\[$bit\]"
  }
  return $names
}

set ordered {}
foreach first [lane_bits 0] second [lane_bits 1] {
  lappend ordered $first $second
}
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin tracks pitch
set first_track [expr { 2 * int(ceil((($middle - $half_span) * $dbu - $origin) / $pitch / 2.0)) }]
set last_track [expr { 2 * int(floor((($middle + $half_span) * $dbu - $origin) / $pitch / 2.0)) }]
set y [expr { [$die yMax] / double($dbu) - 0.117 }]
set count [llength $ordered]
set index 0
foreach name $ordered {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 814 "no port $name"
  }
  set track [expr { $first_track + 2 * round($index * ($last_track - $first_track) / 2.0 / ($count - 1)) }]
  set x [expr { ($origin + $track * $pitch) / double($dbu) }]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.234}
  incr index
}
utl::info FLW 815 [format "pipe_tx pins from %.3f to %.3f um" \
  [expr { ($origin + $first_track * $pitch) / double($dbu) }] $x]

# AHB-Lite on the east edge, level with the strip
set strip_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pdp_slice" } {
    set strip_bottom [expr { max($strip_bottom, [[$inst getBBox] yMax] / double($dbu) + $::env(STRIP_HALO)) }]
  }
}
set east [format "right:%.1f-%.1f" $strip_bottom [expr { [$die yMax] / double($dbu) }]]
set_io_pin_constraint -region $east -pin_names [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]

# reset and scan along the north edge
set_io_pin_constraint -region top:* -pin_names [get_ports {core_rst_n scan_en scan_in* scan_out*}]
