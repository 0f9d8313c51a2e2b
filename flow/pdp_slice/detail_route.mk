# pdp_slice detailed-route settings, given to the flow on its command line

# First pass: the router stops after its second full iteration, and the antenna repair that
# would route again is left for the next pass. In run S7 these two iterations took 59 and
# 86 minutes at 8 threads and left 4,193 violations, and later ones could not end within the
# run's time.
SLICE_DETAIL_ROUTE = DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1
