# pdp_slice routing settings

export PRE_GLOBAL_ROUTE_TCL = flow/pdp_slice/global_route.tcl

# repair with global-route parasitics
# The flow's repair is skipped, and global_route_repair.tcl repairs and routes every net again.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/scripts/global_route_repair.tcl

# Run S17's route after the repair kept 46 gcells one or two tracks over, all in the south band
# under the east macro column, where the band's nets leave westward under the macros. It stayed
# between 21 and 27 overflowing gcells from the fifth extra iteration on, so the route ends with
# them and the detailed router clears them, as on the top.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
