# Every signal layer keeps the platform's reserve of a quarter of its capacity for the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
