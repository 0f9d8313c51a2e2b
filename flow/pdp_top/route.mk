# pdp_top routing settings

export FASTROUTE_TCL = flow/pdp_top/fastroute.tcl
# Ten extra rounds bound the run time, as for the strip's own route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
