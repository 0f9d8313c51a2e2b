# pdp_top routing settings

# The flow sources FASTROUTE_TCL only at the floorplan, where the layer settings go into the
# database, so the global route sources it again and a change takes effect from there.
export FASTROUTE_TCL = flow/pdp_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/pdp_top/fastroute.tcl
# Run T10 went from 55,264 overflow at its fifth extra round to 5 after twenty, so the router
# gets thirty.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The flow's repair at global route is left out. In run T9 it repaired 1,000 of the top's
# 46,000 nets every five minutes, which would take over three hours, and the tree stage's
# repair had already met setup and hold with placement parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = flow/pdp_top/final_report.tcl
