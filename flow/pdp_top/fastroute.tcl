# Global routing layers and capacity

# The strip was sized for 70% use of each layer. Run T10 stopped with 5 gcells one track over
# at that setting (GRT-0704 asked for 27%), so signals get 73%.
set_global_routing_layer_adjustment M2-M7 0.27
set_routing_layers -signal M2-M7 -clock M4-M7
