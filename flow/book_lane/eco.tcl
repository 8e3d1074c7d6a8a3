# ============================================================================
# eco.tcl
# Lane ECO with setup and hold rounds
# ============================================================================

source $::env(LEDGER_ECO_TCL)

# Release 1.0 signed off with 29.0 ps of setup at SS
set setup_margin 35
set held_inputs  {}
source [file join [file dirname $::env(LEDGER_ECO_TCL)] routed_repair.tcl]
