# LAYER ADJUSTMENT
# The platform reserves 25% of every routing layer. With that, the incremental route after the slew
# repair at global route left five gcells with one track over (GRT-0116) in the channels, and the router
# asked for 22%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
