# Global routing layers and capacity

# A 0.3 adjustment leaves 70% of each layer to signals, the use that sized the strip.
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7 -clock M4-M7
