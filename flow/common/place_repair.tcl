# ============================================================================
# place_repair.tcl
# Setup repair of the placed netlist before legalisation
# ============================================================================

# The placement stages repair only slew and capacitance, which leaves x1
# drivers on nets of 10 to 15 fF across the DR's control logic. Setup is
# repaired here against the ideal clock, and detailed placement then
# legalises the resized and added cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_worst_slack -max

# Spares come after repair, so that it never sizes or buffers them
source [file join [file dirname [info script]] spares.tcl]
