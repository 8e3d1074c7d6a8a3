# ============================================================================
# route.tcl
# Global route layer adjustments by level
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the followpin rails, so it keeps half its tracks for signals.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
