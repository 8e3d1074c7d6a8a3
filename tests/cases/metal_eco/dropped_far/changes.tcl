# ============================================================================
# changes.tcl
# Dropped register mapped onto the farthest spares
# ============================================================================

# The change of eco/dropped with every gate on the free spare of its kind
# farthest from its nets. Its long wires must fail the stage's timing gate.
set spare_choice farthest
source [file join [file dirname [info script]] .. .. .. .. eco dropped changes.tcl]
