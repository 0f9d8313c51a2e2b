# Pin regions for place_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# vector lanes at the middle of the north edge
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set half_span [expr { $::env(PIPE_PIN_SPAN) / 2.0 }]
set lanes [format "top:%.1f-%.1f" [expr { $middle - $half_span }] [expr { $middle + $half_span }]]
set_io_pin_constraint -region $lanes -pin_names [get_ports {pipe_tx* pipe_rx*}]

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
