# --------------------------------------------------------------
# route_adjust.tcl    Global-route capacity by layer
# --------------------------------------------------------------

# Metal2 carries the cells' pin access and Metal3 most of the vias, so
# they give up the most capacity, which keeps the detailed router out
# of crowded Metal2. The placer never sees these values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
