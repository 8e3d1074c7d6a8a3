# ============================================================================
# eco.tcl
# Lane ECO with setup and hold rounds
# ============================================================================

source $::env(LEDGER_ECO_TCL)

# Release 1.0 signed off with 29.0 ps of setup at SS
set setup_margin 35
set held_inputs  {}

# The grants take 20 ps at least in both modes. They are repaired once more
# as if at 0, since sign-off read their hold at FF down to 9 ps.
set shift_inputs [get_ports {rsp*_grant}]
source [file join [file dirname $::env(LEDGER_ECO_TCL)] routed_repair.tcl]
