# Placed pdp_top against its floorplan and scan targets

read_db $::env(TOP_CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# targets
set strip_height 75.0
set utilization_max 0.70
set slice_count 8
set channel_max 10.0
set south_gap {2.8 3.2}
set strip_halo 2.0
set pipe_span 300.0
set clock_offset_max 5.0
set routing_layers {M2 M7}
set chain_count 12
set slice_chains 8
set chain_max $::env(SCAN_CHAIN_MAX)

# utilization
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
set cell_area 0
set macro_area 0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] eq "pdp_slice" } {
      lappend slices $inst
    }
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr { 100 * $utilization }] $cell_area $macro_area $core_area]
if { $utilization > $utilization_max } {
  fail [format "utilization %.1f%% is over %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $utilization_max }]]
}

# slices: one row along the south edge, upright, with narrow channels
if { [llength $slices] != $slice_count } {
  fail "[llength $slices] slices placed, not $slice_count"
}
set row {}
foreach inst $slices {
  lappend row [list [[$inst getBBox] xMin] $inst]
  if { [$inst getOrient] ne "R0" } {
    fail "[$inst getName] is oriented [$inst getOrient], not R0"
  }
  set gap [um [expr { [[$inst getBBox] yMin] - [$die yMin] }]]
  if { $gap < [lindex $south_gap 0] || $gap > [lindex $south_gap 1] } {
    fail [format "%s stands %.3f um from the south edge" [$inst getName] $gap]
  }
}
set row [lsort -integer -index 0 $row]
for { set i 1 } { $i < [llength $row] } { incr i } {
  set channel [um [expr { [lindex $row $i 0] - [[[lindex $row [expr { $i - 1 }] 1] getBBox] xMax] }]]
  if { $channel > $channel_max || $channel < 0 } {
    fail [format "channel of %.3f um west of %s" $channel [[lindex $row $i 1] getName]]
  }
}
puts [format "end margins %.3f and %.3f um" [um [expr { [lindex $row 0 0] - [$die xMin] }]] \
  [um [expr { [$die xMax] - [[[lindex $row end 1] getBBox] xMax] }]]]

# keep-outs: rows and cells only in the strip, at least the halo above the slices
set strip_bottom 0
foreach inst $slices {
  set strip_bottom [expr { max($strip_bottom, [[$inst getBBox] yMax]) }]
}
set strip_bottom [expr { $strip_bottom + round($strip_halo * $dbu) }]
set strip_top $strip_bottom
foreach row_object [$block getRows] {
  if { [[$row_object getBBox] yMin] < $strip_bottom } {
    fail "row [$row_object getName] reaches below the strip"
    break
  }
  set strip_top [expr { max($strip_top, [[$row_object getBBox] yMax]) }]
}
if { [um [expr { $strip_top - $strip_bottom }]] < $strip_height } {
  fail [format "the strip holds %.2f um of rows, less than %.0f um" [um [expr { $strip_top - $strip_bottom }]] $strip_height]
}
puts [format "strip of %.2f um above the slices" [um [expr { $strip_top - $strip_bottom }]]]
set low_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getBBox] yMin] < $strip_bottom } {
    incr low_cells
  }
}
if { $low_cells } {
  fail "$low_cells cells lie below the strip"
}

# pin sides
# Port k of the MAC and traffic-manager buses belongs to the slice that its wired pins reach.
set slice_of [dict create]
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [string match mac_* [[$iterm getMTerm] getName]] } {
      foreach bterm [$net getBTerms] {
        if { [regexp {^mac(\d+)_} [$bterm getName] -> number] } {
          dict set slice_of $number $inst
        }
      }
    }
  }
}
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set strip_bottom_um [um $strip_bottom]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box yMin] == [$die yMin] } {
    set side south
  } elseif { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box xMax] == [$die xMax] } {
    set side east
  } elseif { [$box xMin] == [$die xMin] } {
    set side west
  } else {
    set side inside
  }

  if { [regexp {^(mac|tm)(\d+)_(.*)$} $name -> bus number field] } {
    set want south
    set iterm ""
    if { [dict exists $slice_of $number] } {
      set iterm [[dict get $slice_of $number] findITerm "${bus}_$field"]
    }
    if { $iterm eq "" || $iterm eq "NULL" } {
      fail "port $name has no slice pin above it"
    } else {
      set target [$iterm getBBox]
      set pin_layer [$box getTechLayer]
      set slice_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      if { ([$target xMin] + [$target xMax]) / 2 != $x || [$pin_layer getName] ne [$slice_layer getName] } {
        fail "port $name is not straight below [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif { [string match pipe_* $name] } {
    set want north
    if { abs([um [expr { $x - $middle }]]) > $pipe_span / 2 } {
      fail [format "port %s is %.1f um from the middle of the north edge" $name [um [expr { $x - $middle }]]]
    }
  } elseif { $name eq "core_clk" } {
    set want north
    if { abs([um [expr { $x - $middle }]]) > $clock_offset_max } {
      fail "core_clk is not at the middle of the north edge"
    }
  } elseif { [string match h* $name] } {
    set want east
    if { [um $y] < $strip_bottom_um } {
      fail "port $name is below the strip"
    }
  } else {
    set want north
  }
  if { $side ne $want } {
    fail "port $name is on the $side edge, not $want"
  }
}

# routing layers
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
if { $settings ne $routing_layers } {
  fail "signal routing layers are $settings, not $routing_layers"
}
set top_level [[[ord::get_db_tech] findLayer [lindex $routing_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level } {
        fail "port [$bterm getName] has a pin on [$layer getName]"
      }
    }
  }
}

# scan chains: trace each from its input port to its output port
# Port buffers and repair buffers may sit between two links, so the trace runs through them.
proc scan_loads { net } {
  set found {}
  set ports {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ($pin eq "SI" && [string match SDFH* $master]) || ($master eq "pdp_slice" && [string match scan_in* $pin]) } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

set on_chain [dict create]
set chains 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set slices_passed {}
  while { 1 } {
    lassign [scan_loads $net] next ports
    if { [llength $next] == 0 } {
      if { "scan_out\[$chain\]" ni $ports } {
        fail "chain $chain does not reach scan_out\[$chain\] after [llength $slices_passed] slices and $flops flops"
      }
      break
    }
    if { [llength $next] != 1 } {
      fail "chain $chain forks after [llength $slices_passed] slices and $flops flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if { [dict exists $on_chain [$inst getName]] && [[$inst getMaster] getName] ne "pdp_slice" } {
      fail "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
      break
    }
    dict set on_chain [$inst getName] $chain
    if { [[$inst getMaster] getName] eq "pdp_slice" } {
      set pin [[[lindex $next 0] getMTerm] getName]
      if { $pin ne "scan_in\[$chain\]" } {
        fail "chain $chain enters [$inst getName] at $pin"
      }
      lappend slices_passed [$inst getName]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    } else {
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
    if { $net eq "NULL" } {
      fail "chain $chain stops at [$inst getName]"
      break
    }
  }
  if { $chain < $slice_chains && [llength $slices_passed] != $slice_count } {
    fail "chain $chain passes [llength $slices_passed] slices"
  }
  if { $chain >= $slice_chains && ($flops == 0 || $flops > $chain_max) } {
    fail "chain $chain holds $flops flops, outside 1 to $chain_max"
  }
  puts "chain $chain: [llength $slices_passed] slices, $flops flops"
}
if { $chains != $chain_count } {
  fail "$chains scan chains, not $chain_count"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] && ![dict exists $on_chain [$inst getName]] } {
    fail "scan flop [$inst getName] is on no chain"
  }
  if { [string match DFF* $master] } {
    fail "flop [$inst getName] ($master) was not swapped for a scan flop"
  }
}

if { [llength $failures] } {
  utl::error FLW 861 "[llength $failures] floorplan and scan checks failed"
}
puts "floorplan and scan checks passed"
