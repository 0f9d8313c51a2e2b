# Placed slice: timing at the slow corner, cells, congestion and a picture

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_STAGE_DB)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(SLICE_TIMING_REPORT) w]

proc both {text} {
  global report
  puts $report $text
  puts $text
}

proc unit_of {pin_name} {
  set path [split $pin_name /]
  return [expr {[llength $path] > 2 ? [lindex $path 0] : "(top)"}]
}

# slack summary, functional mode, ideal clocks
both [format "wns %.1f ps  tns %.1f ps  hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst path of each of the worst endpoints, by unit, for the RTL owners.
set shown 0
set violating 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack < 0} {
    incr violating
  }
  if {$shown < 40} {
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path pin]]
    if {$shown == 0} {
      both [format "%9s  %-20s %-20s  %s -> %s" slack from_unit to_unit startpoint endpoint]
    }
    both [format "%9.1f  %-20s %-20s  %s -> %s" $slack [unit_of $start] [unit_of $end] $start $end]
    incr shown
  }
}
both "violating endpoints among the 2000 worst: $violating"

# worst path in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(SLICE_TIMING_REPORT).worst
close $report

# cells and SLVT share
source flow/scripts/report_cells.tcl

# Congestion: a global route on the placed cells, overflow allowed.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(SLICE_CONGESTION_REPORT) -verbose

# picture, when a display can be made
if {[info commands gui::show] ne ""} {
  set ::slice_picture $::env(SLICE_PICTURE)
  gui::show "source flow/scripts/save_picture.tcl" false
}
