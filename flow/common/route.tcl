# ============================================================================
# route.tcl
# Global route layer adjustments by level
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the followpin rails and the cells' pin access, so it keeps half
# its tracks. Above it the wires run straight out of the SRAM pin channels,
# where the detailed router filled a 25% reserve with no violation, so 15%
# is held back.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15

# The top's band rows and reserves replace the figures above.
source [file join [file dirname [info script]] band_layers.tcl]
