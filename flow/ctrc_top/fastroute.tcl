# Top global routing layers

# Give the global router M8 with no capacity, so that M7 stays open over the slices. With M7 as
# its top layer, the router blocks the top layer over any macro that obstructs the layer below
# it, and M7 is the only layer on which the south ports can cross the south slices. Detailed
# routing keeps to MAX_ROUTING_LAYER (M7).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1
set_global_routing_layer_adjustment M8 1.0
