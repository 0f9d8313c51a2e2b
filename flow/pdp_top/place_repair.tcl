# Repair of the placed top, with the strip's routed wire RC

# Placement itself repairs slew and load with the platform's average RC, which sees a lane merge
# hop as 20 fF where the route makes 45 fF (run T14), so nothing before routing buffered the
# hops. We repair here again with the RC of routed strip wires and a maximum wire length, so
# that each merge cell drives at most half a slice pitch. The tree stage repairs again once
# the clocks are propagated.
source flow/pdp_top/wire_rc.tcl
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
check_placement

# supplies of the swapped and added cells
global_connect
