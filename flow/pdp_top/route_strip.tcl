# Global route of the placed top, ahead of the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/top_placed_setup.rpt
report_checks -path_delay max -fields {slew cap fanout input_pins} -digits 1 >> $::env(REPORTS_DIR)/top_placed_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/top_placed_hold.rpt
report_checks -path_delay min -fields {slew cap fanout input_pins} -digits 1 >> $::env(REPORTS_DIR)/top_placed_hold.rpt

# Without -allow_congestion the router stops with an error on any overflow that it cannot
# clear, so the strip fails here when it is too small. Ten rounds bound the run time.
pin_access
set failed [catch { global_route -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt } message]
if { $failed } {
  write_db $::env(RESULTS_DIR)/top_grt-failed.odb
} else {
  write_guides $::env(RESULTS_DIR)/top_route.guide
  write_db $::env(RESULTS_DIR)/top_grt.odb
}

# congestion over the strip, also of a failed route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
  set strip_bottom [expr { min($strip_bottom, [[$row getBBox] yMin]) }]
}
set die [$block getDieArea]
set options {}
foreach control {Layers/* Nets/* Instances/* {Shape Types/*} Misc/* Tracks/* Rows/*} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {{Heat Maps/Routing Congestion} true}
save_image -area [list 0 [expr { $strip_bottom / double($dbu) }] [expr { [$die xMax] / double($dbu) }] \
  [expr { [$die yMax] / double($dbu) }]] -width 1000 {*}$options $::env(WORK_HOME)/pdp_top_strip_congestion.png

if { $failed } {
  utl::error FLW 881 "global route of the strip failed: $message"
}

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/top_grt_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/top_grt_setup.rpt
