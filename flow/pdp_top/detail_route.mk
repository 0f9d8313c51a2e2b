# pdp_top detailed-route settings, given to the flow on its command line

# First pass, as for the slice: the router stops after its second full iteration, and the
# antenna repair that would route again is left for the next pass.
TOP_DETAIL_ROUTE = DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1
