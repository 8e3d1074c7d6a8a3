# ============================================================================
# route_layers.tcl
# Top routing layers and band reserve before global route
# ============================================================================

# The ECO sources this hook at global scope, where the band reserve's loop
# over row blocks would overwrite the ECO's own block variable. The shared
# layer script therefore runs inside a procedure of its own.
proc top_route_layers {script} {
  source $script
}
top_route_layers $::env(LEDGER_ROUTE_LAYERS_TCL)
