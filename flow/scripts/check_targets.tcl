# Placed or routed level against the targets the sign-off command leaves to us

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set stage [expr {[info exists ::env(TARGET_STAGE)] ? $::env(TARGET_STAGE) : "route"}]
if {$stage ni {place route}} {
  utl::error FLW 970 "TARGET_STAGE is '$stage', not place or route"
}

# targets
set slvt_max 32.0
set utilization_target 56.0
set utilization_tolerance 1.0
set channel_max 10.0
set signal_top_layers {pdp_slice M6 pdp_top M7}
if {![dict exists $signal_top_layers $design]} {
  utl::error FLW 971 "no targets for the design $design"
}
set signal_top [dict get $signal_top_layers $design]
set signal_top_level [[$tech findLayer $signal_top] getRoutingLevel]

set report [open $::env(TARGET_REPORT) w]
proc both {line} {
  global report
  puts $line
  puts $report $line
}
set failures 0
proc fail {message} {
  global failures
  incr failures
  both "FAIL: $message"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

both "$design, $::env(TARGET_DB), checked as [expr {$stage eq "place" ? "placed" : "routed"}]"

# cells
# Fill, decap and tap cells carry no logic, and the platform offers fillers of every VT, so they
# stay out of the SLVT share. Taps take row space and count in the utilization, fill and decap don't.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    lappend blocks $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } elseif {$type ne "CORE_SPACER" && ![string match ENDCAP* $type]} {
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
both [format "standard cells %d without fill, decap and taps (%.0f um2), taps %.0f um2, macros and blocks %d (%.0f um2)" \
  $cells $cell_area $tap_area [llength $blocks] $macro_area]

# utilization
# The core is sized to 56% of the netlist frozen with the RTL, and rounding it to whole sites and
# rows adds 0.2 points. More than one point either way (about 200 um2 of cells) means the netlist or
# the outline has moved since the freeze. The database's own figure grows with scan, buffers and taps
# and is only reported.
if {$design eq "pdp_slice"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    fail "utilization not measured: the database has no core area"
  } else {
    both [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
    both [format "utilization of this database %.1f%%" \
      [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    set frozen_db ""
    if {[info exists ::env(TARGET_FREEZE_DB)]} {
      set frozen_db $::env(TARGET_FREEZE_DB)
    }
    if {![file readable $frozen_db]} {
      fail "utilization at RTL freeze not measured: no readable synthesized netlist ('$frozen_db')"
    } else {
      set frozen [odb::dbDatabase_create]
      odb::read_db $frozen $frozen_db
      set frozen_area 0.0
      foreach inst [[[$frozen getChip] getBlock] getInsts] {
        set frozen_area [expr {$frozen_area + [area_of [$inst getMaster]]}]
      }
      set utilization [expr {100.0 * $frozen_area / $core_area}]
      both [format "utilization at RTL freeze %.1f%% (%.0f um2 of cells and macros in %s), target %.0f%% +/- %.0f" \
        $utilization $frozen_area [file tail $frozen_db] $utilization_target $utilization_tolerance]
      if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        fail [format "utilization at RTL freeze %.1f%%, target %.0f%% +/- %.0f" \
          $utilization $utilization_target $utilization_tolerance]
      }
    }
  }
}

# SLVT share
if {$cells == 0} {
  fail "SLVT share not measured: no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  both [format "SLVT share %.1f%% (%d of %d standard cells), limit %.0f%%" $share $slvt $cells $slvt_max]
  if {$share > $slvt_max} {
    fail [format "SLVT share %.1f%% over %.0f%%" $share $slvt_max]
  }
}

# channels between neighbouring slices
# Each block is paired with the nearest block east of it that shares some of its height, and the
# nearest north of it that shares some of its width.
if {$design eq "pdp_top"} {
  if {[llength $blocks] < 2} {
    fail "channel check not run: [llength $blocks] hardened blocks placed"
  }
  set widest 0.0
  foreach inst $blocks {
    set box [$inst getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $blocks {
        set other_box [$other getBBox]
        if {$direction eq "east"} {
          set beyond [expr {[$other_box xMin] + [$other_box xMax] > [$box xMin] + [$box xMax]}]
          set beside [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
          set gap [expr {[$other_box xMin] - [$box xMax]}]
        } else {
          set beyond [expr {[$other_box yMin] + [$other_box yMax] > [$box yMin] + [$box yMax]}]
          set beside [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
          set gap [expr {[$other_box yMin] - [$box yMax]}]
        }
        if {$other ne $inst && $beyond && $beside && ($nearest eq "" || $gap < [lindex $nearest 1])} {
          set nearest [list $other $gap]
        }
      }
      if {$nearest eq ""} {
        continue
      }
      lassign $nearest other gap
      set width [um $gap]
      set widest [expr {max($widest, $width)}]
      both [format "channel %.3f um, %s of %s, to %s" $width $direction [$inst getName] [$other getName]]
      if {$width < 0} {
        fail [format "%s and %s overlap by %.3f um" [$inst getName] [$other getName] [expr {-$width}]]
      } elseif {$width > $channel_max} {
        fail [format "channel of %.3f um between %s and %s, limit %.0f um" \
          $width [$inst getName] [$other getName] $channel_max]
      }
    }
  }
  both [format "widest channel %.3f um, limit %.0f um" $widest $channel_max]
}

# port buffers
# Sign-off's electrical check wants a buffer at each port that switches and reads a hardened
# slice's pin as logic. A top port may reach a slice pin directly, since the slice's own
# sign-off holds a buffer at every slice port. Anything else at a port must be a buffer.
proc port_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]}]
}
set unbuffered {}
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  incr port_count
  foreach iterm [$net getITerms] {
    # Before the tree a clock port reaches its registers directly.
    if {$stage eq "place" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {([$bterm getIoType] eq "INPUT") != $output && ![port_buffer $iterm]} {
      lappend unbuffered "[$bterm getName] ([[$iterm getInst] getName], [[[$iterm getInst] getMaster] getName])"
      break
    }
  }
}
both "ports with a buffer or a slice pin: [expr {$port_count - [llength $unbuffered]}] of $port_count"
if {[llength $unbuffered] > 0} {
  fail "[llength $unbuffered] ports without a buffer or a slice pin, for example [lrange $unbuffered 0 4]"
}

# routing layers
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set decoder [odb::dbWireDecoder]
proc net_layers {net} {
  global decoder
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        lappend layers [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers {*}[via_layers [$decoder getTechVia]]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers {*}[via_layers [$decoder getVia]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend layers {*}[via_layers $via]
      } else {
        lappend layers [[$sbox getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}
proc by_level {layers} {
  return [lsort -command {apply {{a b} {
    expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}
  }}} $layers]
}

set layer_nets {}
set supply_layers {}
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  set layers [net_layers $net]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  incr signal_nets
  if {[llength $layers]} {
    incr wired_nets
  }
  foreach layer $layers {
    dict lappend layer_nets $layer [$net getName]
  }
}
set used [by_level [dict keys $layer_nets]]
set supply_layers [by_level [lsort -unique $supply_layers]]
both "signal nets $signal_nets, with wires $wired_nets, on [expr {[llength $used] ? [join $used {, }] : "no layer"}]"
both "supply nets on [expr {[llength $supply_layers] ? [join $supply_layers {, }] : "no layer"}]"

if {$wired_nets == 0 && $stage eq "route"} {
  fail "routing layer check not run: no signal net has a wire"
} elseif {$wired_nets == 0} {
  both "routing layer check of wires not run at placement, the flow's settings checked instead"
}
foreach layer $used {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > $signal_top_level} {
    set nets [dict get $layer_nets $layer]
    fail "[llength $nets] signal nets have wires on $layer, above $signal_top, for example [lindex $nets 0]"
  }
}

# At placement the router's limits must keep to the same layers.
if {$stage eq "place"} {
  set low $::env(MIN_ROUTING_LAYER)
  set high $::env(MAX_ROUTING_LAYER)
  both "routing layer settings $low to $high, signal layers M1 to $signal_top"
  if {[[$tech findLayer $low] getRoutingLevel] < 1 || [[$tech findLayer $high] getRoutingLevel] > $signal_top_level} {
    fail "routing layer settings $low to $high, signal layers M1 to $signal_top"
  }
}

close $report
if {$failures} {
  utl::error FLW 972 "$failures target checks failed on [file tail $::env(TARGET_DB)]"
}
utl::info FLW 973 "target checks passed on [file tail $::env(TARGET_DB)]"
