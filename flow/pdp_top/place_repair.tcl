# Setup repair of the placed top
# Placement itself repairs only slew and load. In run T7 that left the lane registers 85 ps
# late at their pipe_tx pins (an x1 scan flop driving the pin's wire) and the grant flops
# 70 ps late, and one setup pass here mends both with Vt swaps and sizing. The tree stage
# repairs again once the clocks are propagated.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
check_placement

# supplies of the swapped and added cells
global_connect
