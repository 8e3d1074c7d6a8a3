# ============================================================================
# eco.tcl
# DR ECO with setup and hold rounds
# ============================================================================

source $::env(LEDGER_ECO_TCL)

# Release 1.0 signed off with 38.7 ps of setup at SS. The decoder inputs
# keep the tree stage's repair, whose nets are kept from later repair. Each
# hold buffer there costs the top's decoder setup at SS about 2.5 times its
# delay at FF.
set setup_margin 45
set held_inputs  [get_ports {dec*_valid dec*_event[*]}]
set shift_inputs {}
source [file join [file dirname $::env(LEDGER_ECO_TCL)] routed_repair.tcl]
