# ============================================================================
# eco.tcl
# DR ECO with setup and hold rounds
# ============================================================================

source $::env(LEDGER_ECO_TCL)

# Release 1.1 signed off with 59.2 ps of setup at SS, and a margin of 45
# here gave 48.5 to 55.0 ps with spares in place. The decoder inputs keep
# the tree stage's repair, whose nets are kept from later repair. Each hold
# buffer there costs the top's decoder setup at SS about 2.5 times its delay
# at FF.
set setup_margin 60
set held_inputs  [get_ports {dec*_valid dec*_event[*]}]
set shift_inputs {}
source [file join [file dirname $::env(LEDGER_ECO_TCL)] routed_repair.tcl]
