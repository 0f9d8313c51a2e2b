# Global route of the placed top, ahead of the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

# Without -allow_congestion the router stops with an error on any overflow that it cannot
# clear, so the strip fails here when it is too small. Ten rounds bound the run time.
pin_access
set failed [catch { global_route -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt } message]

# pictures, also of a failed route
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins false}} {
  lappend options -display_option $option
}
save_image -width 1000 {*}$options $::env(WORK_HOME)/pdp_top_layout.png
save_image -width 1000 {*}$options -display_option {{Shape Types/Routing} false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(WORK_HOME)/pdp_top_congestion.png

if { $failed } {
  write_db $::env(RESULTS_DIR)/top_grt-failed.odb
  utl::error FLW 881 "global route of the strip failed: $message"
}

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/top_grt_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/top_grt_setup.rpt

write_guides $::env(RESULTS_DIR)/top_route.guide
write_db $::env(RESULTS_DIR)/top_grt.odb
