# Global routing layers and capacity, and the margins of the repair that
# follows (PRE_GLOBAL_ROUTE_TCL)
#
# Metal2 and Metal3 give up most capacity to pin access over the rows, so
# they are derated more than the upper layers. A revision's settings may take
# less off them and off Metal4 (METAL2_ADJUSTMENT, METAL3_ADJUSTMENT,
# METAL4_ADJUSTMENT).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(METAL2_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
} else {
    set_global_routing_layer_adjustment Metal2 0.65
}
if {[info exists ::env(METAL3_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
} else {
    set_global_routing_layer_adjustment Metal3 0.5
}
if {[info exists ::env(METAL4_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment Metal4 $::env(METAL4_ADJUSTMENT)
    set_global_routing_layer_adjustment Metal5 0.15
} else {
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}

# The repair after global routing is the last one before extraction, which
# read up to 10% more load on long nets than the global routes (a flop driving
# 0.33 pF against its 0.30), so it keeps capacitance and slew 20% under their
# limits. Placement keeps none: the same margins there gave a placement that
# routed 0.37 ns worse.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
