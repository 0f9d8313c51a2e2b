# MAC and traffic-manager pins straight below their slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A slice pin that the top leaves open (a bit that the top ties off itself) still gets its
# port straight below it, found by name from the slice's other ports. Synthesis may leave such
# a pin on a net of its own that reaches nothing else.
proc place_below { port iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set shape [$iterm getBBox]
  set x [expr { ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu }]
  set length [expr { [$shape dy] / double($dbu) }]
  place_pin -pin_name $port -layer [$layer getName] -location [list $x [expr { $length / 2 }]] \
    -pin_size [list [expr { [$shape dx] / double($dbu) }] $length]
}

set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pdp_slice" } {
    continue
  }
  set port_number ""
  set open {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![regexp {^(mac|tm)_(.*)$} $pin_name -> bus field] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1) } {
      lappend open [list $bus $field $iterm]
      continue
    }
    if { [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1 } {
      utl::error FLW 811 "[$inst getName]/$pin_name is not wired straight to one top port"
    }
    set port [[lindex [$net getBTerms] 0] getName]
    regexp {^[a-z]+(\d+)_} $port -> port_number
    place_below $port $iterm
    incr placed
  }
  foreach entry $open {
    lassign $entry bus field iterm
    set port "$bus${port_number}_$field"
    if { $port_number eq "" || [$block findBTerm $port] eq "NULL" } {
      utl::error FLW 813 "no top port for the open pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    place_below $port $iterm
    incr placed
  }
}
utl::info FLW 812 "placed $placed MAC and traffic-manager pins below the slices"

# Clock at the middle of the north edge
set die [$block getDieArea]
set m5_pitch 0.048
set m5_offset 0.012
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set clock_x [expr { $m5_offset + round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch }]
set top_edge [expr { [$die yMax] / double($dbu) }]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr { $top_edge - 0.117 }]] \
  -pin_size {0.024 0.234}
