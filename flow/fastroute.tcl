# CAPACITY
# Metal2 carries most pin access, so the router is kept off it in favour of the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# LAYERS
# The clock trunks, the nets that reach no register or macro pin, keep to the two upper layers, whose
# resistance is a quarter of Metal2's, so that their repeaters can stand 400 um apart.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
