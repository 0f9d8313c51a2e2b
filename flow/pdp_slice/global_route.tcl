# Global routing capacity
# At the platform's 0.25 on every layer, global routing filled M2 and M3 to about 60% of their
# tracks and left M6 at 8%, and detailed routing ended its first pass with 31,324 violations,
# most of them on M2. Less capacity on M2 and M3 moves wires up to M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.25

# Setup margin at global route
# Run S8 met setup by 7.2 ps here and missed it by 17.9 ps at sign-off with the routed wires,
# so the repair at this stage aims 30 ps above the clock.
set ::env(SETUP_SLACK_MARGIN) 30
