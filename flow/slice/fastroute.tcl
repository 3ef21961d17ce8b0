# Slice global routing layers

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a 15% margin on every layer, not the platform's 25%
# The address memories' write bus crosses all four address macros along the
# north edge, where 25% left six horizontal tracks per cell. The first route
# then needed all of its extra iterations, and the incremental route after the
# timing repair stopped with one to three tracks over in 123 cells above the
# way 1 macro (GRT-0232). The detailed router has the real tracks there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
