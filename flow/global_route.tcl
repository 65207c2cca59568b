# At a tap-table column M2 and M4 are blocked over the macro, so every net that crosses it runs on M6, and the
# pin nets reach its edge on M4. Both horizontal layers hold back less of their capacity than the rest.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
