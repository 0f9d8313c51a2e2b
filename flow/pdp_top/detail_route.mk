# pdp_top detailed-route settings, given to the flow on its command line

# The router runs to its own end (no violations, or its 64th iteration), with the flow's
# antenna repair after it, as for the slice. Runs T11 and T14 stopped it after two iterations,
# with 2,419 and 4,419 violations left.
TOP_DETAIL_ROUTE =
