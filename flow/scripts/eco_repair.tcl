# ECO round on a routed database, written as 6_1_fill of the flow's variant
source $::env(SCRIPTS_DIR)/load.tcl

proc file_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc env_or { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}

# Corners, if the flow defines them, else the one default corner
proc corner_args { } {
  if { [env_var_exists_and_non_empty CORNERS] } {
    return [lmap corner $::env(CORNERS) { list -corner $corner }]
  }
  return [list {}]
}

# SPEF files as corner=file, or a bare file for every corner
proc read_parasitics { entries } {
  foreach entry $entries {
    if { [regexp {^([^=]+)=(.+)$} $entry -> corner spef] } {
      log_cmd read_spef -corner $corner $spef
    } else {
      foreach args [corner_args] {
        log_cmd read_spef {*}$args $entry
      }
    }
  }
}

# Cells of one row stretch in order: pushed right past their overlaps, then back left from
# the stretch's end. Returns each cell's new left edge.
proc pack_stretch { cells from to } {
  set edge $from
  set placed {}
  foreach cell $cells {
    lassign $cell x cell_width inst
    set x [expr { max($x, $edge) }]
    lappend placed [list $x $cell_width $inst]
    set edge [expr { $x + $cell_width }]
  }
  set edge $to
  set packed {}
  foreach cell [lreverse $placed] {
    lassign $cell x cell_width inst
    set x [expr { min($x, $edge - $cell_width) }]
    set edge $x
    lappend packed [list $x $inst]
  }
  return $packed
}

proc slack_row { stage } {
  set row {}
  foreach args [corner_args] {
    set name [expr { $args eq {} ? "-" : [lindex $args 1] }]
    lappend row [format "| %-14s | %-6s | %9.1f | %11.1f | %9.1f | %11.1f |" $stage $name \
      [worst_slack -max {*}$args] [total_negative_slack -max {*}$args] \
      [worst_slack -min {*}$args] [total_negative_slack -min {*}$args]]
  }
  return [join $row "\n"]
}

proc electrical_row { stage } {
  return [format "| %-15s | %15d | %22d |" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Pins over the slew limit, from the timer's own report
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] && $name ni $pins } {
      lappend pins $name
    }
  }
  if { [llength $pins] == 0 && [sta::max_slew_violation_count] > 0 } {
    error "[sta::max_slew_violation_count] slew violations, but none read from the report: $text"
  }
  return $pins
}

# Hold slack of one pin at one corner, empty without a path
proc hold_slack { pin corner } {
  set path [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
  if { $path eq "" } {
    return ""
  }
  return [get_property $path slack]
}

# The next inverter or buffer of the same threshold voltage with at least 1.5 times the drive
proc stronger_cell { master } {
  if { ![regexp {^(INV|BUF)x(p?)(\d+)f?_(ASAP7_75t_\w+)$} $master -> family fraction drive vt] } {
    return ""
  }
  set current [expr { $fraction eq "p" ? double("0.$drive") : double($drive) }]
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*_$vt] {
    set name [get_name $cell]
    if { ![regexp {^(INV|BUF)x(p?)(\d+)f?_} $name -> - cell_fraction cell_drive] } {
      continue
    }
    set value [expr { $cell_fraction eq "p" ? double("0.$cell_drive") : double($cell_drive) }]
    set banned 0
    foreach pattern [env_or DONT_USE_CELLS ""] {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    if { !$banned && $value >= 1.5 * $current && ($best eq "" || $value < $best_drive) } {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

# Drivers of the pins over the slew limit to a stronger inverter or buffer, a few passes
proc upsize_slew_drivers { } {
  set upsized {}
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set changed 0
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        continue
      }
      if { [get_property $pin direction] ne "output" } {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if { [llength $pin] != 1 } {
          continue
        }
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set stronger [stronger_cell $master]
      if { $stronger eq "" } {
        lappend upsized "[get_full_name $cell] ($master, no stronger cell)"
        continue
      }
      replace_cell [get_full_name $cell] $stronger
      lappend upsized "[get_full_name $cell] ($master to $stronger)"
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }
  return $upsized
}

# design, constraints and wire RC
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_DB)
set sdc [env_or ECO_INPUT_SDC [file rootname $::env(ECO_INPUT_DB)].sdc]
log_cmd read_sdc $sdc
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
log_cmd source [env_or LAYER_PARASITICS_FILE $::env(SET_RC_TCL)]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the routed design, from eco_extract.tcl or sign-off
if { ![env_var_exists_and_non_empty ECO_SPEF_FILES] } {
  error "ECO_SPEF_FILES names no parasitics of the routed design"
}
read_parasitics $::env(ECO_SPEF_FILES)
set slack_table [list [slack_row "routed"]]
puts [lindex $slack_table end]

# flat hold slack against the timer's own, at the start
# ECO_FLAT_HOLD lists corner=file, each file from flat_timing.tcl (FLAT_HOLD_ENDS) on this
# round's input, with every endpoint short of the hold margin and its slack. What the timer
# reads here above the flat slack is the views' optimism on that endpoint, which is kept for
# the mend below.
set flat_optimism [dict create]
set flat_in_slices 0
if { [env_var_exists_and_non_empty ECO_FLAT_HOLD] } {
  foreach entry $::env(ECO_FLAT_HOLD) {
    if { ![regexp {^([^=]+)=(.+)$} $entry -> corner ends_file] } {
      error "ECO_FLAT_HOLD entry $entry is not corner=file"
    }
    foreach line [split [file_text $ends_file] "\n"] {
      if { [string trim $line] eq "" } {
        continue
      }
      if { ![regexp {^(\S+) (-?[\d.]+)$} $line -> name slack] } {
        error "$ends_file: line not understood: $line"
      }
      # an exact lookup, not a pattern match
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" } {
        incr flat_in_slices
        continue
      }
      set own [hold_slack $pin $corner]
      if { $own eq "" } {
        error "$ends_file: $name has no hold path here"
      }
      dict set flat_optimism $name $corner [expr { $own - $slack }]
    }
  }
  puts "eco: flat hold lists [dict size $flat_optimism] endpoints of this level short of\
    [env_or ECO_HOLD_MARGIN 0] ps, and $flat_in_slices lines name pins inside a slice"
}

# kit cells
# Each line of ECO_BANNED_CELLS names a banned cell and, where the kit has one, its next size.
set swaps [dict create]
if { [env_var_exists_and_non_empty ECO_BANNED_CELLS] } {
  set banned_file [open $::env(ECO_BANNED_CELLS)]
  foreach line [split [read $banned_file] "\n"] {
    if { [string match "#*" $line] || [llength $line] == 0 } {
      continue
    }
    dict set swaps [lindex $line 0] [lindex $line 1]
    set_dont_use [get_lib_cells */[lindex $line 0]]
  }
  close $banned_file

  set stranded {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict exists $swaps $master] && [dict get $swaps $master] eq "" } {
      lappend stranded "[$inst getName] ($master)"
    }
  }
  if { [llength $stranded] > 0 } {
    error "[llength $stranded] instances of banned cells have no next size: [lrange $stranded 0 19]"
  }
}

remove_fillers

# starting state
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_location([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set start_pins([$net getName]) [lsort $pins]
}

# row site
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# free sites of each row, and the width that the swaps add there
# Soft blockages count as free, since the placed slice has cells inside them.
set kit_mode [env_var_exists_and_non_empty ECO_BANNED_CELLS]
if { $kit_mode } {
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend row_span($y) [list $x [expr { $x + [$row getSiteCount] * $site_width }]]
    incr row_sites($y) [$row getSiteCount]
    set row_orient($y) [$row getOrient]
    set row_used($y) 0
    set row_swaps($y) 0
    set row_added($y) 0
  }

  set tall {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend tall [$blockage getBBox]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if { [$master isBlock] || ![info exists row_span([$box yMin])] } {
      lappend tall $box
      continue
    }
    set y [$box yMin]
    incr row_used($y) [$box getDX]
    if { [dict exists $swaps [$master getName]] } {
      set larger [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
      incr row_swaps($y)
      incr row_added($y) [expr { [$larger getWidth] - [$master getWidth] }]
    }
  }
  foreach box $tall {
    foreach y [array names row_span] {
      if { $y >= [$box yMax] || $y + $row_height <= [$box yMin] } {
        continue
      }
      foreach segment $row_span($y) {
        lassign $segment row_left row_right
        set overlap [expr { min([$box xMax], $row_right) - max([$box xMin], $row_left) }]
        incr row_used($y) [expr { max($overlap, 0) }]
      }
    }
  }

  set free_total 0
  set added_total 0
  set crowded 0
  set tightest ""
  set rows_file [open $::env(REPORTS_DIR)/eco_kit_rows.rpt w]
  puts $rows_file "| row y (um) | free sites | kit swaps | sites added | sites left |"
  puts $rows_file "|------------|------------|-----------|-------------|------------|"
  foreach y [lsort -integer [array names row_span]] {
    set free [expr { $row_sites($y) - $row_used($y) / $site_width }]
    set added_sites [expr { $row_added($y) / $site_width }]
    set left [expr { $free - $added_sites }]
    incr free_total $free
    incr added_total $added_sites
    if { $left < 0 } {
      incr crowded
    }
    if { $tightest eq "" || $left < [lindex $tightest 1] } {
      set tightest [list $y $left $free $added_sites]
    }
    puts $rows_file [format "| %10.3f | %10d | %9d | %11d | %10d |" [expr { $y / double($dbu) }] $free \
      $row_swaps($y) $added_sites $left]
  }
  close $rows_file
  lassign $tightest tight_y tight_left tight_free tight_added
  set free_summary [format "%d rows hold %d free sites and the swaps add %d. The tightest row (y %.3f um)\
    has %d free and gets %d, and %d rows get more than they have free" [array size row_span] $free_total \
    $added_total [expr { $tight_y / double($dbu) }] $tight_free $tight_added $crowded]
  puts "eco: $free_summary"
}

# banned cells to the next size
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $swaps $master] } {
    replace_cell [$inst getName] [dict get $swaps $master]
    incr swapped
  }
}
puts "eco: $swapped banned cells swapped to the next size"

# Every kit round shifts rows. Without the shift, the second round on S15 sent its new cells
# to the nearest free sites, up to 14 um from where the repair put them (a port's hold buffer
# then read setup -39.4 ps). The shift moves cells under wires that stay, so kept wires over a
# moved or new cell are routed again below.
set row_shift $kit_mode

# register clock pins over the slew limit
# S17's second kit round left one flop (ingress/hold_wr_data[286]) 50 um from the leaf buffer
# that drives it, and its clock pin at 72.4 ps of slew at TT against 60 ps. With ECO_CLOCK_SLEW
# set (ps, the worst corner loaded), each register clock pin over it moves to the nearest leaf
# buffer below the same clock root or gate, where it is nearer than its own. This comes before
# the wires are detached, because a pin moved under the global route's parasitics left them
# inconsistent (EST-0104).
set rehomed {}
if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root] } {
      dict lappend leaves $root $inst
    }
  }
  set far_sinks 0
  dict for {root root_leaves} $leaves {
    foreach leaf $root_leaves {
      set leaf_net [[$leaf findITerm Y] getNet]
      foreach iterm [$leaf_net getITerms] {
        set sink [$iterm getInst]
        if { $sink eq $leaf || ![$iterm isInputSignal] || [string match clkload* [$sink getName]] } {
          continue
        }
        set name [$sink getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if { $slew <= $::env(ECO_CLOCK_SLEW) } {
          continue
        }
        incr far_sinks
        lassign [$sink getLocation] x y
        set nearest $leaf
        lassign [$leaf getLocation] leaf_x leaf_y
        set nearest_distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        foreach other $root_leaves {
          lassign [$other getLocation] other_x other_y
          set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
          if { $distance < $nearest_distance } {
            set nearest $other
            set nearest_distance $distance
          }
        }
        if { $nearest eq $leaf } {
          lappend rehomed "$name ([format %.1f $slew] ps, no nearer leaf)"
          continue
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        lappend rehomed "$name ([format %.1f $slew] ps, [$leaf getName] to [$nearest getName],\
          [format %.1f [expr { $nearest_distance / double($dbu) }]] um)"
      }
    }
  }
  puts "eco: $far_sinks register clock pins over $::env(ECO_CLOCK_SLEW) ps: $rehomed"
}

# gate change of a functional ECO
# ECO_NETLIST_EDIT names a script of odb edits for an RTL patch in eco/. Its new cells and
# nets are placed and routed below like the repair's.
if { [env_var_exists_and_non_empty ECO_NETLIST_EDIT] } {
  log_cmd source $::env(ECO_NETLIST_EDIT)
  lappend slack_table [slack_row "gates changed"]
  puts [lindex $slack_table end]
}

# clock nets routed low
# The top's first kit round (T25 kit) routed every clock net of a swapped flop again without
# the clock's layers, and 513 leaf nets came back with more than 10 um on M2 and M3 (51 before),
# up to 140 um, with 160 ps of slew at a register. With ECO_CLOCK_LOW_WIRE (um) set, a clock net
# with more wire than that on M2 and M3 takes a new global route like a changed net.
set low_clock_nets 0
if { [env_var_exists_and_non_empty ECO_CLOCK_LOW_WIRE] } {
  set low_limit [expr { $::env(ECO_CLOCK_LOW_WIRE) * $dbu }]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    set low 0
    $path_itr begin $wire
    while { [$path_itr getNextPath $path] } {
      while { [$path_itr getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3} } {
          continue
        }
        set low [expr { $low + max([$shape getDX], [$shape getDY]) }]
      }
    }
    if { $low > $low_limit } {
      set reroute_new([$net getName]) 1
      incr low_clock_nets
    }
  }
  puts "eco: $low_clock_nets clock nets have more than $::env(ECO_CLOCK_LOW_WIRE) um of wire on M2 and M3"
}

# Wires are detached during the repair, because the resizer needs a global route of every
# net and the global router skips nets with wires (RSZ-0074). Nets that the repair leaves
# alone get their wires back later, with the guides that they were routed in.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set start_guides([$net getName]) $guides
  set start_wire([$net getName]) [$net getWire]
  [$net getWire] detach
}

# The database keeps only the signal layers of the floorplan. ECO_GLOBAL_ROUTE_TCL gives the
# level's own global-route settings (clock layers, capacity) to both routes of the round.
if { [env_var_exists_and_non_empty ECO_GLOBAL_ROUTE_TCL] } {
  log_cmd source $::env(ECO_GLOBAL_ROUTE_TCL)
}
log_cmd global_route {*}[env_or GLOBAL_ROUTE_ARGS ""]

# parasitics for the repair
# Every net takes the global route's estimate, unless ECO_REPAIR_PARASITICS is "extracted":
# then only the nets that the repair touches do. On a small trial block the estimate read setup 60 ps worse
# than extraction, so in that mode each touched net on a critical path lost slack at once and
# setup repair ended behind its start.
# Detaching the wires drops their extracted parasitics, so the SPEF is read again here.
if { [env_or ECO_REPAIR_PARASITICS global_route] eq "extracted" } {
  est::set_parasitics_src global_routing
  read_parasitics $::env(ECO_SPEF_FILES)
  lappend slack_table [slack_row "extracted"]
  puts [lindex $slack_table end]
} else {
  log_cmd estimate_parasitics -global_routing
  lappend slack_table [slack_row "estimated"]
  puts [lindex $slack_table end]
}
# Placed cells are locked during the repair and legalization. Taps and macros keep their
# own status.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# slew and capacitance
# Only with ECO_REPAIR_DESIGN set. With the extracted parasitics it visits the slice's 75,000
# nets in under a minute.
set electrical_rows [list [electrical_row "routed"]]

# ECO_REPAIR_DESIGN_ARGS can give margins (-slew_margin, -cap_margin, in percent) for the
# wires that the round routes again.
if { [env_or ECO_REPAIR_DESIGN 0] } {
  log_cmd repair_design {*}[env_or ECO_REPAIR_DESIGN_ARGS ""]
  lappend electrical_rows [electrical_row "design repaired"]
}

# The resizer left 6 drivers of slice pins over the slew limit on T25's third round, with no
# cell resized or added, so with ECO_SLEW_UPSIZE set each driver still over goes to a stronger
# inverter or buffer.
set upsized {}
if { [env_or ECO_SLEW_UPSIZE 0] } {
  set upsized [upsize_slew_drivers]
  puts "eco: drivers upsized for slew: $upsized"
  lappend electrical_rows [electrical_row "drivers upsized"]
}

set setup_margin [env_or ECO_SETUP_MARGIN 0]
set hold_margin [env_or ECO_HOLD_MARGIN 0]

# delay cells on input-port paths short of setup
# T25's third round left pipe_rx0_data[104] at setup -7.7 ps in sign-off, through two delay
# cells (hold38051, hold38052) that the clock tree stage's hold repair had put there and that
# the repair does not remove (-skip_buffer_removal). With ECO_PORT_HOLD_TRIM set (ps), such a
# cell goes where every path through it keeps that much hold slack at every corner without its
# delay. On that path, read on the third round, the first cell leaves 11.7 ps at FF and the
# second 9.1 ps, so the floor is below the round's hold margin.
set trimmed {}
set trim_floor [env_or ECO_PORT_HOLD_TRIM ""]
if { $trim_floor ne "" } {
  set candidates {}
  foreach args [corner_args] {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max {*}$args \
                    -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if { [regexp {^hold\d+$} $cell] && $cell ni $candidates } {
          lappend candidates $cell
        }
      }
    }
  }
  foreach cell $candidates {
    set keep ""
    foreach args [corner_args] {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y] {*}$args] 0]
      foreach point [get_property $path points] {
        set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
      }
      set delay [expr { $arrival($cell/Y) - $arrival($cell/A) }]
      set left [expr { [get_property $path slack] - $delay }]
      if { $left < $trim_floor } {
        set keep [format "%.1f ps of hold left" $left]
      }
    }
    if { $keep ne "" } {
      lappend trimmed "$cell kept ($keep)"
      continue
    }
    remove_buffers [get_cells $cell]
    if { [$block findInst $cell] eq "NULL" } {
      lappend trimmed "$cell removed"
      continue
    }

    # The resizer keeps a buffer next to a constrained port net (RSZ-0097), as it kept every
    # such cell on the top's first kit round, so the cell takes its fastest threshold voltage
    # instead, where the floor allows.
    set master [get_property [get_cells $cell] ref_name]
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL faster
    if { $faster eq $master || [llength [get_lib_cells -quiet */$faster]] == 0 } {
      lappend trimmed "$cell kept (removal refused)"
      continue
    }
    replace_cell $cell $faster
    set left ""
    foreach args [corner_args] {
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/Y] {*}$args] 0]
      if { $left eq "" || [get_property $path slack] < $left } {
        set left [get_property $path slack]
      }
    }
    if { $left < $trim_floor } {
      replace_cell $cell $master
      lappend trimmed [format "%s kept (removal refused, %s leaves %.1f ps of hold)" $cell $faster $left]
    } else {
      lappend trimmed "$cell to $faster (removal refused)"
    }
  }
  puts "eco: delay cells on input-port paths short of setup: $trimmed"
}

# timing repair
set repair_args [env_or ECO_REPAIR_ARGS -skip_buffer_removal]
if { [env_or ECO_SETUP_REPAIR 1] } {
  log_cmd repair_timing -setup -setup_margin $setup_margin {*}$repair_args
}
if { [env_var_exists_and_non_empty ECO_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells [lmap cell $::env(ECO_HOLD_CELLS) { string cat */ $cell }]]
}
if { [env_or ECO_HOLD_REPAIR 1] } {
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
}

# Delay cells put on a port's net can leave it over the slew limit (the slice's fourth round:
# six pins up to 342 ps against 320), so with ECO_REPAIR_DESIGN_AFTER_HOLD set slew is
# repaired once more and hold again behind it.
if { [env_or ECO_REPAIR_DESIGN_AFTER_HOLD 0] } {
  lappend electrical_rows [electrical_row "hold repaired"]
  log_cmd repair_design
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
  lappend electrical_rows [electrical_row "design repaired"]
}

# hold that repair_timing leaves (RSZ-0064)
# On T20 the repair stopped at -10.7 ps at FF, on scan links from the lane registers into the
# counters, whose clocks arrive 120 ps later. With ECO_HOLD_MEND_PASSES set, each endpoint
# still short of the hold margin gets a delay cell in front of its pin, when its setup slack
# covers the largest delay cell at SS.
set mended {}
set mend_setup [env_or ECO_HOLD_MEND_SETUP 200]
set mend_cells [env_or ECO_HOLD_CELLS ""]
for { set pass 1 } { $pass <= [env_or ECO_HOLD_MEND_PASSES 0] } { incr pass } {
  array unset short
  foreach args [corner_args] {
    foreach path [find_timing_paths -path_delay min {*}$args -slack_max $hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if { ![info exists short($name)] || $slack < $short($name) } {
        set short($name) $slack
      }
    }
  }
  set skipped 0
  set at_block 0
  set failed {}
  set inserted 0
  foreach name [array names short] {
    set pin [get_pins $name]
    if { [get_property $pin slack_max] < $mend_setup } {
      incr skipped
      continue
    }

    # A slice's pin is left to the slice, whose input band holds its delay cells.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      incr at_block
      continue
    }

    # about 10 ps of delay at FF for each step up from HB1
    set deficit [expr { $hold_margin - $short($name) }]
    set step [expr { min(int($deficit / 10.0), [llength $mend_cells] - 1) }]
    set cell [lindex [get_lib_cells */[lindex $mend_cells $step]] 0]
    lassign [$inst getLocation] x y
    set count [llength $mended]
    if { [catch { insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name mend_hold_$count \
           -net_name mend_hold_net_$count -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] } message] } {
      lappend failed "$name ($message)"
      continue
    }
    lappend mended $name
    incr inserted
  }
  puts "eco: hold mend pass $pass, [array size short] endpoints short of $hold_margin ps,\
    $inserted delay cells, $skipped left for want of setup slack, $at_block at slice pins,\
    [llength $failed] refused: [lrange $failed 0 4]"
  if { $inserted == 0 } {
    break
  }
}

# hold misses that only flat timing sees
# The slice's timing view has one arc to each output, with its latest delay, so the top's own
# timer reads hold at the arbiter's entry registers 60 ps better than flat timing does (T25's
# third round: +8.9 ps at FF through the views, -51.3 ps at SS and -24.8 ps at FF flat, from
# the slices' output bank flops). Each endpoint in ECO_FLAT_HOLD gets delay cells in front of
# its pin until its slack here, less the optimism read at the start, keeps the hold margin at
# every corner, while its setup slack keeps the setup margin.
set flat_mended {}
set flat_left {}
if { [env_var_exists_and_non_empty ECO_FLAT_HOLD] } {
  set flat_cells [lmap cell $mend_cells { lindex [get_lib_cells */$cell] 0 }]
  set count 0
  dict for {name optimism} $flat_optimism {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      lappend flat_left "$name (no longer in the database)"
      continue
    }
    set needs [dict create]
    dict for {corner extra} $optimism {
      set own [hold_slack $pin $corner]
      dict set needs $corner [expr { $hold_margin - ($own - $extra) }]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    for { set step 0 } { $step < 6 } { incr step } {
      set short 0
      dict for {corner need} $needs {
        if { $need > 0 } {
          set short [expr { max($short, $need) }]
        }
      }
      if { $short == 0 } {
        break
      }
      if { [get_property $pin slack_max] < $setup_margin + 60 } {
        lappend flat_left [format "%s (%.1f ps short, setup slack %.1f ps)" $name $short [get_property $pin slack_max]]
        break
      }
      foreach corner [dict keys $needs] {
        set before($corner) [hold_slack $pin $corner]
      }
      set cell [lindex $flat_cells [expr { min(int($short / 15.0), [llength $flat_cells] - 1) }]]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name flat_hold_$count \
        -net_name flat_hold_net_$count -location $location
      incr count
      foreach corner [dict keys $needs] {
        set after [hold_slack $pin $corner]
        dict set needs $corner [expr { [dict get $needs $corner] - ($after - $before($corner)) }]
      }
    }
    if { $step > 0 } {
      lappend flat_mended $name
    }
  }
  puts "eco: flat hold, [dict size $flat_optimism] endpoints listed, $count delay cells at\
    [llength $flat_mended] of them, [llength $flat_left] left: [lrange $flat_left 0 9]"
}

# input port buffers
# Under the functional case analysis the resizer leaves scan_en's net alone, and on T20 13
# scan-enable pins stayed on the port's own net. With ECO_PORT_BUFFERS set, every input whose
# net reaches a pin other than a buffer's or a slice's gets a buffer at the middle of those
# loads. It comes after the repair, because before it insert_buffer stopped in the placer
# (SIGFPE in pointOffMacro) and a buffer made in odb left the parasitics inconsistent (EST-0104).
set port_buffers {}
if { [env_or ECO_PORT_BUFFERS 0] } {
  set port_buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    set x_sum 0
    set y_sum 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || [regexp {^(BUF|HB)} [$master getName]] } {
        continue
      }
      lappend loads [get_pins [$iterm getName]]
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set count [llength $port_buffers]
    set location [list [expr { $x_sum / [llength $loads] / double($dbu) }] [expr { $y_sum / [llength $loads] / double($dbu) }]]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name port_buffer_eco_$count \
      -net_name port_buffer_eco_net_$count -location $location
    lappend port_buffers "$name ([llength $loads] loads)"
  }
  puts "eco: [llength $port_buffers] input ports buffered: $port_buffers"
}

if { [env_or ECO_SLEW_UPSIZE 0] } {
  set upsized [concat $upsized [upsize_slew_drivers]]
  puts "eco: drivers upsized for slew: $upsized"
  lappend electrical_rows [electrical_row "drivers upsized again"]
}

lappend slack_table [slack_row "repaired"]
puts [lindex $slack_table end]

# only new and resized cells are legalized
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_master($name)] } {
    incr added
    $inst setPlacementStatus PLACED
  } elseif { $start_master($name) ne [[$inst getMaster] getName] } {
    incr resized
    $inst setPlacementStatus PLACED
  }
}
set removed [expr { [array size start_master] + $added - [llength [$block getInsts]] }]

# kit legalization: shifts along each row first
# Most rows get wider flops. In the south band of run S15's routed slice the rows are 95%
# full, and there the detailed placer's nearest-site search pushed the last cells up to 22 um
# away. So in kit mode each stretch of row between fixed cells keeps its cells in order and
# shifts them just enough to close the overlaps, which moves a cell only as far as the
# nearest gaps. The repair's new cells join the nearest row first. Where a stretch still
# overflows, its new cells go to the nearest free sites as in an ordinary round, and cells of
# the start that find no room go to the detailed placer with the cells around them unlocked.
# Macros, taps and endcaps never move. A move of 2 um adds at most about 0.4 fF of M2 wire to
# each net of the cell at the kit's capacitance, so that is the bound on each axis, as the
# detailed placer's -max_displacement counts it. On the slice's last ECO round the placer, held
# to 2 um, moved one cell 2.862 um counted over both axes, which a bound on the sum stopped.
if { $row_shift } {
  set window_sites [env_or ECO_KIT_WINDOW_SITES 8]
  set window_rows [env_or ECO_KIT_WINDOW_ROWS 1]
  set max_move [env_or ECO_KIT_MAX_MOVE 2]
  foreach name $locked {
    set was_placed($name) 1
  }
  set fixed_boxes {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend fixed_boxes [$blockage getBBox]
    }
  }
  set rows_y [lsort -integer [array names row_span]]

  # With ECO_KIT_FIXED_CLOCK set, cells that drive a clock net keep their places, so the
  # tree's nets above the registers keep their pins, wires and guides. The top's first kit
  # round (T25 kit) shifted 116 of them, and a trunk net whose buffer moved 0.9 um was routed
  # again from new guides at 2.4 times its length (hold -113.2 ps at FF after the reroute).
  if { [env_or ECO_KIT_FIXED_CLOCK 0] } {
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set clock_driver([[$iterm getInst] getName]) 1
        }
      }
    }
  }

  set left_over {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]

    # The repair's new cells go to the nearest row and site, in the row's orientation.
    if { ![info exists start_location($name)] && [$inst getPlacementStatus] eq "PLACED"
         && ![$master isBlock] && [$box getDY] == $row_height } {
      set y [lindex $rows_y 0]
      foreach row_y $rows_y {
        if { abs($row_y - [$box yMin]) < abs($y - [$box yMin]) } {
          set y $row_y
        }
      }
      set origin [lindex $row_span($y) 0 0]
      set x [expr { $origin + round(double([$box xMin] - $origin) / $site_width) * $site_width }]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      lappend row_cells($y) [list $x [[$inst getBBox] getDX] $inst]
      continue
    }

    if { [$master isBlock] || ![info exists was_placed($name)] || [info exists clock_driver($name)]
         || [regexp {^(CORE_WELLTAP|ENDCAP)} [$master getType]] } {
      if { [$inst getPlacementStatus] eq "PLACED" && ![$master isBlock] } {
        lappend [expr { [info exists start_location($name)] ? "left_over" : "spilled" }] $inst
      } else {
        lappend fixed_boxes $box
      }
      continue
    }
    if { ![info exists row_span([$box yMin])] } {
      lappend left_over $inst
      continue
    }
    lappend row_cells([$box yMin]) [list [$box xMin] [$box getDX] $inst]
  }

  # stretches of each row between fixed cells, macros and hard blockages
  foreach box $fixed_boxes {
    if { [$box getDY] == $row_height && [info exists row_span([$box yMin])] } {
      lappend row_fixed([$box yMin]) [list [$box xMin] [$box xMax]]
      continue
    }
    foreach y [array names row_span] {
      if { $y < [$box yMax] && $y + $row_height > [$box yMin] } {
        lappend row_fixed($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set shifted_cells {}
  set spilled {}
  foreach y [array names row_cells] {
    set stretches {}
    foreach segment $row_span($y) {
      lassign $segment from to
      set fixed [expr { [info exists row_fixed($y)] ? [lsort -integer -index 0 $row_fixed($y)] : {} }]
      foreach blocked $fixed {
        lassign $blocked blocked_from blocked_to
        if { $blocked_to <= $from || $blocked_from >= $to } {
          continue
        }
        if { $blocked_from > $from } {
          lappend stretches [list $from $blocked_from]
        }
        set from [expr { max($from, $blocked_to) }]
      }
      if { $from < $to } {
        lappend stretches [list $from $to]
      }
    }

    # each cell to the stretch that holds its left edge, else the nearest one
    array unset members
    if { [llength $stretches] == 0 } {
      foreach cell $row_cells($y) {
        set inst [lindex $cell 2]
        if { [info exists start_location([$inst getName])] } {
          lappend left_over $inst
        } else {
          lappend spilled $inst
        }
      }
      continue
    }
    foreach cell $row_cells($y) {
      set x [lindex $cell 0]
      set best ""
      set best_gap ""
      foreach stretch $stretches {
        lassign $stretch from to
        set gap [expr { $x < $from ? $from - $x : ($x >= $to ? $x - $to + 1 : 0) }]
        if { $best_gap eq "" || $gap < $best_gap } {
          set best $stretch
          set best_gap $gap
        }
      }
      lappend members($best) $cell
    }

    # each stretch's cells packed in their order
    foreach stretch [array names members] {
      lassign $stretch from to
      set cells [lsort -integer -index 0 $members($stretch)]
      set width 0
      foreach cell $cells {
        incr width [lindex $cell 1]
      }

      # Where a stretch overflows, the repair's new cells leave it first, then the narrowest.
      if { $width > $to - $from } {
        set new_cells {}
        set old_cells {}
        foreach cell [lsort -integer -index 1 $cells] {
          if { [info exists start_location([[lindex $cell 2] getName])] } {
            lappend old_cells $cell
          } else {
            lappend new_cells $cell
          }
        }
        foreach cell [concat $new_cells $old_cells] {
          if { $width <= $to - $from } {
            break
          }
          set inst [lindex $cell 2]
          if { [info exists start_location([$inst getName])] } {
            lappend left_over $inst
          } else {
            lappend spilled $inst
          }
          set evicted($inst) 1
          incr width -[lindex $cell 1]
        }
        set cells [lmap cell $cells { expr { [info exists evicted([lindex $cell 2])] ? [continue] : $cell } }]
      }
      set packed [pack_stretch $cells $from $to]

      # New cells also leave a stretch whose shift would carry a cell of the start past the
      # bound. The second kit round on S15 pushed 19 cells of the start up to 2.484 um to fit
      # its new cells in full rows.
      set too_far 0
      foreach entry $packed {
        lassign $entry x inst
        if { [info exists start_location([$inst getName])] && abs($x - [[$inst getBBox] xMin]) > $max_move * $dbu } {
          set too_far 1
          break
        }
      }
      if { $too_far } {
        set kept {}
        foreach cell $cells {
          set inst [lindex $cell 2]
          if { [info exists start_location([$inst getName])] } {
            lappend kept $cell
          } else {
            lappend spilled $inst
          }
        }
        if { [llength $kept] < [llength $cells] } {
          set cells $kept
          set packed [pack_stretch $cells $from $to]
        }
      }

      foreach entry $packed {
        lassign $entry x inst
        if { $x != [[$inst getBBox] xMin] } {
          set status [$inst getPlacementStatus]
          lassign [$inst getLocation] old_x old_y
          $inst setPlacementStatus PLACED
          $inst setLocation [expr { $old_x + $x - [[$inst getBBox] xMin] }] $old_y
          $inst setPlacementStatus $status
        }
        lappend shifted_cells $inst
      }
    }
  }
  # what the shifts placed stays put
  set relock {}
  foreach inst [concat $shifted_cells $left_over] {
    set name [$inst getName]
    if { [info exists start_location($name)] && $start_location($name) ne [$inst getLocation]
         && $start_master($name) eq [[$inst getMaster] getName] } {
      set unlocked($name) 1
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend relock $inst
    }
  }

  # The new cells that found no room go to the nearest free sites, as in an ordinary round.
  if { [llength $spilled] > 0 } {
    log_cmd detailed_placement
  }

  # Cells of the start that found no room may move up to the bound, and so may their neighbours.
  set bin_width [expr { 40 * $site_width }]
  foreach inst [concat $shifted_cells $spilled] {
    set box [$inst getBBox]
    for { set bin [expr { [$box xMin] / $bin_width }] } { $bin <= [$box xMax] / $bin_width } { incr bin } {
      lappend lockable([$box yMin],$bin) $inst
    }
  }
  foreach inst $spilled {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend relock $inst
    }
  }
  set window_cells {}
  foreach inst $left_over {
    set name [$inst getName]
    if { $start_master($name) eq [[$inst getMaster] getName] } {
      set unlocked($name) 1
    }
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    set left [expr { [$box xMin] - $window_sites * $site_width }]
    set right [expr { [$box xMax] + $window_sites * $site_width }]
    for { set row [expr { -$window_rows }] } { $row <= $window_rows } { incr row } {
      set y [expr { [$box yMin] + $row * $row_height }]
      for { set bin [expr { $left / $bin_width }] } { $bin <= $right / $bin_width } { incr bin } {
        if { ![info exists lockable($y,$bin)] } {
          continue
        }
        foreach other $lockable($y,$bin) {
          set other_box [$other getBBox]
          if { [$other_box xMax] > $left && [$other_box xMin] < $right
               && [$other getPlacementStatus] eq "LOCKED" } {
            $other setPlacementStatus PLACED
            lappend window_cells $other
            if { [info exists start_master([$other getName])]
                 && $start_master([$other getName]) eq [[$other getMaster] getName] } {
              set unlocked([$other getName]) 1
            }
          }
        }
      }
    }
  }
  set legalized_summary "[llength $shifted_cells] cells stayed in row stretches that fit them,\
    [llength $spilled] new cells went to the nearest free sites, and [llength $left_over] cells of the\
    start went to the detailed placer with [llength $window_cells] neighbours within $window_sites\
    sites and $window_rows rows"
  puts "eco: $legalized_summary"
  if { [llength $left_over] > 0 } {
    log_cmd detailed_placement -max_displacement $max_move
  }
  foreach inst $relock {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
} else {
  log_cmd detailed_placement
}
check_placement -verbose
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

set moved 0
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_location($name)] || $start_location($name) eq [$inst getLocation] } {
    continue
  }
  incr moved
  if { $start_master($name) eq [[$inst getMaster] getName] && ![info exists unlocked($name)] } {
    lappend strays $name
  }
}
if { [llength $strays] > 0 } {
  error "detailed placement moved [llength $strays] unchanged cells: [lrange $strays 0 19]"
}

# displacement of the kit's legalization, new cells aside
if { $row_shift } {
  set shifted 0
  set total_move 0
  set largest_move 0
  set largest_cell ""
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists start_location($name)] || $start_location($name) eq [$inst getLocation] } {
      continue
    }
    lassign $start_location($name) x y
    lassign [$inst getLocation] new_x new_y
    set move [expr { abs($new_x - $x) + abs($new_y - $y) }]
    set axis_move [expr { max(abs($new_x - $x), abs($new_y - $y)) }]
    set total_move [expr { $total_move + $move }]
    if { $move > $largest_move } {
      set largest_move $move
      set largest_cell $name
    }
    if { [info exists unlocked($name)] } {
      incr shifted
    }
    if { $axis_move > $max_move * $dbu } {
      lappend far [format "%s (%.3f um)" $name [expr { $move / double($dbu) }]]
    }
  }
  set mean_move [expr { $moved > 0 ? $total_move / double($moved) / $dbu : 0.0 }]
  set move_summary [format "%d cells of the start moved (%d of them unchanged), largest %.3f um (%s),\
    mean %.3f um, bound %s um on each axis" $moved $shifted [expr { $largest_move / double($dbu) }] $largest_cell \
    $mean_move $max_move]
  puts "eco: $move_summary"
  if { [llength $far] > 0 } {
    error "detailed placement moved [llength $far] cells more than $max_move um: [lrange $far 0 19]"
  }
}

# Every net is routed again. The incremental route after detailed placement did not end on
# the slice (runs S9, S10 and the first ECO try on S12), and a full route takes 71 seconds
# there. Nets that the repair left alone get their own guides back below.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}[env_or GLOBAL_ROUTE_ARGS ""]

# wires back, or destroyed where pins changed or moved
# With ECO_REROUTE_ALL set, every net keeps its guides and loses its wires. On S15 eco5 the
# second kit round kept the wires of the nets that it left alone, and its router stalled at
# 489 violations between kept and new wires in the analyzers, where the first round, which
# routed 49,626 of the nets again, ended clean.
set reroute_all [env_or ECO_REROUTE_ALL 0]

# nets in the input's route violations
# The top's second round on T25 stopped on pin access, and its second route attempt kept 1,003
# violations to the router's last iteration. The wires of every signal net that the input's
# violation report names are routed again inside their guides.
set violation_nets 0
if { [env_var_exists_and_non_empty ECO_INPUT_DRC] } {
  foreach { line name } [regexp -all -inline {net:(\S+)} [file_text $::env(ECO_INPUT_DRC)]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && ![info exists reroute_net($name)] } {
      set reroute_net($name) 1
      incr violation_nets
    }
  }
  puts "eco: $violation_nets signal nets in the input's route violations are routed again"
}
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    lappend pins $cell/[[$iterm getMTerm] getName]
    if { ![info exists start_master($cell)] || $start_master($cell) ne [[$inst getMaster] getName]
         || $start_location($cell) ne [$inst getLocation] } {
      set touched 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  if { $touched || ![info exists start_pins($name)] || $start_pins($name) ne [lsort $pins]
       || [info exists reroute_new($name)] } {
    incr changed
  } elseif { [info exists start_wire($name)] } {
    if { !$reroute_all && ![info exists reroute_net($name)] } {
      $start_wire($name) attach $net
      unset start_wire($name)
    }
    $net clearGuides
    foreach guide $start_guides($name) {
      lassign $guide layer via_layer box congested on_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsConnectedToTerm $on_term
      $copy setIsJumper $jumper
    }
  }
}
foreach name [array names start_wire] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    $start_wire($name) attach $net
  }
  odb::dbWire_destroy $start_wire($name)
  incr destroyed
}

# Kept wires on M1 and M2 over a moved or new cell are destroyed and routed again. The second
# kit round on S15 kept them and its router ended with 183 violations, shorts of such wires
# with the shifted cells among them. On S15 eco5 it ended with 489 this way, and with 1,308
# when M3 wires went as well, so M3 stays.
# ECO_LOW_WIRE_CLEARANCE (um) widens the test around each new cell and turns it on outside the
# kit rounds. The top's round on T23 placed 3,168 delay cells beside the strip's registers and
# its router stopped three times on a register pin whose kept wire ended where the new
# neighbour left no access point (DRT-1231), each time on another pin.
set crossed 0
set clearance [env_or ECO_LOW_WIRE_CLEARANCE 0]
if { $row_shift || $clearance > 0 } {
  set bloat [expr { max([[[ord::get_db_tech] findLayer M2] getSpacing], round($clearance * $dbu)) }]
  set bin_width [expr { 40 * $site_width }]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] || ([info exists start_location($name)]
         && $start_location($name) eq [$inst getLocation] && $start_master($name) eq [[$inst getMaster] getName]) } {
      continue
    }
    set box [$inst getBBox]
    set cell_box [list [expr { [$box xMin] - $bloat }] [expr { [$box yMin] - $bloat }] \
      [expr { [$box xMax] + $bloat }] [expr { [$box yMax] + $bloat }]]
    for { set bin [expr { [lindex $cell_box 0] / $bin_width }] } { $bin <= [lindex $cell_box 2] / $bin_width } { incr bin } {
      lappend cell_bins([expr { [$box yMin] / $row_height }],$bin) $cell_box
    }
  }
  set low_layers {M1 M2}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    set hit 0
    $path_itr begin $wire
    while { !$hit && [$path_itr getNextPath $path] } {
      while { [$path_itr getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          set layer [expr { $via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer] }]
        } else {
          set layer [$shape getTechLayer]
        }
        if { [lsearch -exact $low_layers [$layer getName]] < 0 } {
          continue
        }
        set x_min [$shape xMin]
        set y_min [$shape yMin]
        set x_max [$shape xMax]
        set y_max [$shape yMax]
        for { set row [expr { $y_min / $row_height - 1 }] } { !$hit && $row <= $y_max / $row_height + 1 } { incr row } {
          for { set bin [expr { $x_min / $bin_width }] } { !$hit && $bin <= $x_max / $bin_width } { incr bin } {
            if { ![info exists cell_bins($row,$bin)] } {
              continue
            }
            foreach cell_box $cell_bins($row,$bin) {
              lassign $cell_box left bottom right top
              if { $x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom } {
                set hit 1
                break
              }
            }
          }
        }
        if { $hit } {
          break
        }
      }
    }
    if { $hit } {
      odb::dbWire_destroy $wire
      incr crossed
      incr changed
    }
  }
  puts "eco: $crossed kept wires ran over a moved or new cell on [join $low_layers { or }] and were destroyed"
}
puts "eco: $added cells added, $resized resized ($swapped by the kit swap), $removed removed,\
  $moved moved, $changed nets to route ($destroyed had wires, $crossed crossed a moved cell)"

# wire encodings, to count the nets that the router changes
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed_wire([$net getName]) "[[$net getWire] count] [[$net getWire] length]"
  }
}

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args ECO_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did
# not touch. That net's wires are destroyed as well and the route is run again. The top's
# round on T23 (3,168 new cells) stopped three times this way, so up to five restarts are allowed.
set route_log $::env(LOG_DIR)/eco_detailed_route.log
file delete $route_log
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { tee -file $route_log -append [list detailed_route {*}$route_args] } message] } {
    break
  }
  set blocked {}
  foreach { line pin } [regexp -all -inline {Pin (\S+) does not have access point} [file_text $route_log]] {
    set iterm [$block findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      lappend blocked [[$iterm getNet] getName]
    }
  }
  if { $attempt >= 6 || [llength $blocked] == 0 } {
    error "detailed route failed: $message"
  }
  puts "eco: route attempt $attempt stopped on pin access, wires of [lsort -unique $blocked] destroyed"
}

set rerouted 0
foreach net [$block getNets] {
  if { [info exists routed_wire([$net getName])] && ([$net getWire] eq "NULL"
       || $routed_wire([$net getName]) ne "[[$net getWire] count] [[$net getWire] length]") } {
    incr rerouted
  }
}
set violations [regexp -all -line {^\s*violation type} [file_text $::env(REPORTS_DIR)/eco_route_drc.rpt]]
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "the ECO route left unrouted nets"
}

# fill and supplies
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# timing of the routed result, extracted after the database is written (see eco_extract.tcl)
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/eco_rerouted.spef
read_parasitics $::env(RESULTS_DIR)/eco_rerouted.spef
lappend slack_table [slack_row "rerouted"]
puts [lindex $slack_table end]
lappend electrical_rows [electrical_row "rerouted"]

set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "ECO round on $::env(ECO_INPUT_DB)"
puts $report "constraints $sdc, setup margin $setup_margin, hold margin $hold_margin,\
  repair parasitics [env_or ECO_REPAIR_PARASITICS global_route]\n"
puts $report "| stage          | corner |     setup |   setup TNS |      hold |    hold TNS |"
puts $report "|----------------|--------|-----------|-------------|-----------|-------------|"
puts $report [join $slack_table "\n"]
puts $report ""
puts $report "| stage           | slew violations | capacitance violations |"
puts $report "|-----------------|-----------------|------------------------|"
puts $report [join $electrical_rows "\n"]
puts $report ""
puts $report "| cells added | cells resized | kit swaps | cells removed | cells moved | nets routed | other nets rerouted | route violations |"
puts $report "|-------------|---------------|-----------|---------------|-------------|-------------|---------------------|------------------|"
puts $report [format "| %11d | %13d | %9d | %13d | %11d | %11d | %19d | %16d |" $added $resized $swapped \
  $removed $moved $changed $rerouted $violations]
if { [llength $mended] > 0 } {
  puts $report "\nHold mend: [llength $mended] delay cells in front of endpoints that the repair left short."
}
if { [llength $port_buffers] > 0 } {
  puts $report "\nInput ports buffered: [join $port_buffers {, }]."
}
if { $kit_mode } {
  puts $report "\nBefore legalization, $free_summary. Each row is listed in eco_kit_rows.rpt."
}
if { $row_shift } {
  puts $report "In legalization $legalized_summary. $move_summary."
}
close $report
puts [file_text $::env(REPORTS_DIR)/eco.rpt]
