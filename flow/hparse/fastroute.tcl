# Global-route layer adjustments

# Leave some of Metal2 and Metal3 free, where detailed routing crowds. At
# 0.65 and 0.5 the block's global route did not converge.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
