# ==================================================================
# fastroute.tcl
# Global routing layers and capacity adjustment
# ==================================================================

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.3
