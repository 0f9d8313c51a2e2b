# Flat timing of the top through every slice instance, one corner and one mode a session (sta)

set report [open $::env(FLAT_REPORT) w]
proc both {text} {
  global report
  puts $text
  puts $report $text
}
set failures 0
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc fail {message} {
  global failures
  incr failures
  both "FAIL: $message"
}

both "flat timing of $::env(FLAT_TOP), $::env(FLAT_MODE) mode, $::env(FLAT_CORNER) corner"
both "constraints $::env(FLAT_SDC)"

# libraries and netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  both "netlist $netlist"
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set instances [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
set instance_names [lsort -dictionary [lmap instance $instances {get_full_name $instance}]]
both "$::env(FLAT_BLOCK) instances: [llength $instances] ([join $instance_names {, }])"
if {[llength $instances] == 0} {
  fail "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}

# parasitics
# The top's file goes first. A slice's file read before it leaves the nets that cross into that
# slice with only their inner part.
proc read_parasitics {} {
  global instance_names
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $instance_names {
    read_spef -path $name $::env(FLAT_BLOCK_SPEF)
  }
}
both "parasitics $::env(FLAT_TOP_SPEF), and $::env(FLAT_BLOCK_SPEF) for each instance"
read_parasitics

# constraints, on the clock tree as built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The buffer macros have a typical view only. The slice's SDC gives their arcs 10%, and the top's
# never sees them, so the derate is set here.
set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

# A load set after the parasitics leaves its net timed without the wire, and the SDC sets the
# port loads, so every file is read again.
read_parasitics

# annotation
# A driver whose net has no load has no wire either (unused adder outputs, the clock tree's dummy
# loads), so it is counted but not held against the check.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set unloaded 0
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section part
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "whole"} {
    if {[has_load $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "part"} {
    lappend partial $name
  }
}
if {$section ne "part"} {
  fail "parasitic annotation report not understood"
  both $annotation
} else {
  both "loaded nets without parasitics [llength $unannotated], partly without [llength $partial],\
    unloaded drivers without parasitics $unloaded"
  if {[llength $unannotated] || [llength $partial]} {
    fail "[llength $unannotated] loaded nets without parasitics and [llength $partial] partly without,\
      for example [lindex [concat $unannotated $partial] 0]"
    foreach name [lrange $unannotated 0 19] {
      both "  without: $name"
    }
    foreach name [lrange $partial 0 19] {
      both "  partly without: $name"
    }
  }
}

# slack
set unit [sta::unit_scale_abbrev_suffix time]
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  if {$wns > 1e20} {
    fail "no constrained $check path"
    continue
  }
  set tns [total_negative_slack -$side]
  both [format "%s WNS %.1f %s, TNS %.1f %s" $check $wns $unit $tns $unit]
  if {$wns < 0} {
    fail [format "%s slack %.1f %s" $check $wns $unit]
  }
}

# hold endpoints for the top's ECO round
# With FLAT_HOLD_ENDS set, every endpoint short of FLAT_HOLD_MARGIN (in the libraries' time
# unit) is written with its slack. The slice's timing view has only late arcs, so the top's own
# repair cannot see these.
if {[info exists ::env(FLAT_HOLD_ENDS)]} {
  set margin [env_or FLAT_HOLD_MARGIN 0]
  set ends_file [open $::env(FLAT_HOLD_ENDS).part w]
  set short 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $ends_file [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr short
  }
  close $ends_file
  file rename -force $::env(FLAT_HOLD_ENDS).part $::env(FLAT_HOLD_ENDS)
  both "hold endpoints short of [env_or FLAT_HOLD_MARGIN 0] ps: $short, listed in $::env(FLAT_HOLD_ENDS)"
}

# paths across the slice boundary
set boundary {}
if {[llength $instances]} {
  set boundary [get_pins -of_objects $instances]
}
set path_count 10
foreach {side check} {max setup min hold} {
  if {![llength $boundary]} {
    break
  }
  set ends [find_timing_paths -path_delay $side -through $boundary -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "no $check path crosses a slice boundary"
    continue
  }
  both "worst $check paths across a slice boundary ($unit)"
  foreach end $ends {
    both [format "%9.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -through $boundary -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  both [sta::redirect_string_end]
}

close $report
if {$failures} {
  puts "$failures flat timing checks failed"
  exit 1
}
puts "flat timing checks passed"
