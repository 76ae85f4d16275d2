# Global routing layers and capacity (FASTROUTE_TCL)
#
# Metal2 and Metal3 give up most capacity to pin access over the rows, so
# they are derated more than the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
