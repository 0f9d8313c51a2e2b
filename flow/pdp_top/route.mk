# pdp_top routing settings

# The flow sources FASTROUTE_TCL only at the floorplan, where the layer settings go into the
# database, so the global route sources it again and a change takes effect from there.
export FASTROUTE_TCL = flow/pdp_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/pdp_top/fastroute.tcl
# Run T10 went from 55,264 overflow at its fifth extra round to 5 after twenty, so the router
# gets thirty. The route is resistance-aware, so that long nets and the clock trunk get the
# low-resistance layers: on run T12's tree database that took setup with global-route
# parasitics from -726 to -179 ps and hold from -203 to -13 ps, for 51 minutes in the router
# instead of 23. The ECO round routes with these arguments too.
# Its tenth extra iteration in T14 took 46 of the stage's 71 minutes to clear one gcell beside
# the lane registers, so a route that still overflows after the thirtieth goes on to the
# detailed router, which clears a few tracks over far sooner.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -resistance_aware -allow_congestion

# No repair at this stage
# The flow's own repair repaired 1,000 of the top's 46,000 nets every five minutes (run T9),
# and our repair hook with global-route parasitics got through 3,000 in 16 minutes (run T12).
# Both read each net's global route again for every net that they visit. So the top goes to
# the detailed route as its tree left it, and the repair runs on the routed top with its
# extracted parasitics (flow/eco.mk), where untouched nets keep their real wires.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/pdp_top/global_route_report.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/pdp_top/final_report.tcl
