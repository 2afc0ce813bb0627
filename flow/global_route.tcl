# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# CAPACITY
# A quarter of M2 to M7 is held back for detailed routing, as in placement.
set_global_routing_layer_adjustment M2-M7 0.25
