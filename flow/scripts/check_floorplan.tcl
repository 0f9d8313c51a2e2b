# Placed slice against its floorplan and scan targets, and the flow settings against the layer plan

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SLICE_STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# Utilization, cells and macros over the core: at synthesis on target, after placement bounded.
proc cell_area {block_handle} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block_handle getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
lassign [cell_area $block] placed_cells macro_area
set placed [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SLICE_SYNTH_DB)
lassign [cell_area [[$synth_db getChip] getBlock]] synth_cells synth_macros
set planned [expr {100.0 * ($synth_cells + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts [format "utilization at synthesis %.1f%% (cells %.0f, macros %.0f um2), placed %.1f%%" \
  $planned $synth_cells $macro_area $placed]
if {abs($planned - $::env(SLICE_UTILIZATION)) > 2.0} {
  fail [format "utilization at synthesis %.1f%%, planned %s%%" $planned $::env(SLICE_UTILIZATION)]
}
if {$placed > $::env(SLICE_MAX_UTILIZATION)} {
  fail [format "placed utilization %.1f%% over %s%%" $placed $::env(SLICE_MAX_UTILIZATION)]
}

# Macros: columns on the west and east edges above the south band, pins towards the centre.
set band_top [expr {[um [$core yMin]] + $::env(SLICE_SOUTH_BAND)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set escape $::env(SLICE_PIN_ESCAPE)
set columns {west {} east {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set side [expr {[um [$box xMin]] + [um [$box xMax]] < 2 * $middle ? "west" : "east"}]
  dict lappend columns $side $inst
  if {[um [$box yMin]] < $band_top} {
    fail "macro $name reaches into the south band"
  }
  if {($side eq "west" && [$box xMin] != [$core xMin]) || ($side eq "east" && [$box xMax] != [$core xMax])} {
    fail "macro $name is not flush with the $side core edge"
  }
  set expected [expr {$side eq "west" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], expected $expected in the $side column"
  }

  # every signal pin on the side facing the centre
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {($side eq "west" && $pin_x < $centre_x) || ($side eq "east" && $pin_x > $centre_x)} {
      fail "macro $name pin [[$iterm getMTerm] getName] faces away from the centre"
      break
    }
  }

  # keep-out: no row within the halo
  set keep_x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set keep_x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set keep_y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set keep_y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x1 && $keep_x0 < [$row_box xMax] && [$row_box yMin] < $keep_y1 && $keep_y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }

  # hold-buffer room: a soft blockage along the whole pin side
  set escape_x [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {![$blockage isSoft] || [$blockage_box yMin] > [$box yMin] || [$blockage_box yMax] < [$box yMax]} {
      continue
    }
    set width [um [$blockage_box getDX]]
    set touches [expr {$side eq "west" ? [$blockage_box xMin] == $escape_x : [$blockage_box xMax] == $escape_x}]
    if {$touches && $width >= $escape - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no $escape um soft blockage on its pin side"
  }
}
foreach side {west east} {
  if {[llength [dict get $columns $side]] < 4} {
    fail "the $side column holds [llength [dict get $columns $side]] macros"
  }
}
foreach inst [concat [dict get $columns west] [dict get $columns east]] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    foreach other [concat [dict get $columns west] [dict get $columns east]] {
      if {[[$other getBBox] yMin] > [[$inst getBBox] yMin] && abs([[$other getBBox] xMin] - [[$inst getBBox] xMin]) < $dbu} {
        fail "descriptor macro [$inst getName] is not at the top of its column"
        break
      }
    }
  }
}

# Pins: each interface on its edge and layers, byte lanes in order along the south edge.
set max_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set pin_edges {
  mac_* south tm_* south
  vec_* north tbl_* north stat_* north scan_* north core_clk north core_rst_n north
}
set lanes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge ""
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set expected ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$edge ne $expected} {
    fail "port $name is on the '$edge' edge, expected $expected"
  }
  if {[$layer getRoutingLevel] > $max_layer || [$layer getName] ni {M3 M5}} {
    fail "port $name is on [$layer getName]"
  }
  if {[regexp {^(mac|tm)_data\[(\d+)\]$} $name -> bus bit]} {
    dict lappend lanes [expr {$bit / 8}] [list $bus $x]
  }
}
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
if {abs([um [[$clock_pin getBBox] xCenter]] - $middle) > 2.0} {
  fail "core_clk is [format %.2f [expr {[um [[$clock_pin getBBox] xCenter]] - $middle}]] um from the north edge centre"
}
set previous -1
for {set lane 0} {$lane < 64} {incr lane} {
  set mac {}
  set tm {}
  foreach entry [dict get $lanes $lane] {
    lassign $entry bus x
    lappend $bus $x
  }
  set mac [lsort -integer $mac]
  set tm [lsort -integer $tm]
  if {[llength $mac] != 8 || [llength $tm] != 8 || [lindex $mac 0] <= $previous || [lindex $mac end] >= [lindex $tm 0]} {
    fail "byte lane $lane is not mac byte $lane then tm byte $lane, west of lane [expr {$lane + 1}]"
  }
  set previous [lindex $tm end]
}

# Scan: every flop on one of the chains, from scan_in[i] through SI and QN to scan_out[i].
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    fail "[$inst getName] ($master_name) has no scan"
  } elseif {[string match SDFH* $master_name]} {
    dict set flops [$inst getName] 0
  }
}
set chain_count $::env(SCAN_CHAINS)
set limit [expr {int(ceil([dict size $flops] / double($chain_count) * $::env(SCAN_MAX_LENGTH_SPREAD)))}]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next $inst
        break
      }
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    if {[string match SDFH* [[$next getMaster] getName]]} {
      if {![dict exists $flops [$next getName]] || [dict get $flops [$next getName]]} {
        fail "chain $chain reaches [$next getName] a second time"
        break
      }
      dict set flops [$next getName] 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Y] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set reaches_port [expr {$net ne "NULL" && [lsearch -exact [$net getBTerms] $scan_out] >= 0}]
  if {!$reaches_port} {
    fail "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
  }
  if {$last ne "" && [string match $sync_pattern [$last getName]]} {
    fail "chain $chain ends on [$last getName]"
  }
  if {$length > $limit || $length == 0} {
    fail "chain $chain has $length flops, limit $limit"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
  fail "$unchained flops are on no chain"
}
puts "scan chains: [llength $lengths], lengths $lengths, limit $limit, flops [dict size $flops]"

# Routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M2 to M6"
}

if {$failures} {
  utl::error FLW 951 "$failures floorplan checks failed on [file tail $::env(SLICE_STAGE_DB)]"
}
utl::info FLW 952 "floorplan checks passed on [file tail $::env(SLICE_STAGE_DB)]"
