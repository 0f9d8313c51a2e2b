# pdp_top routing settings

export FASTROUTE_TCL = flow/pdp_top/fastroute.tcl
# Ten extra rounds bound the run time, as for the strip's own route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose

# The flow's repair at global route is left out. In run T9 it repaired 1,000 of the top's
# 46,000 nets every five minutes, which would take over three hours, and the tree stage's
# repair had already met setup and hold with placement parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
