# ============================================================================
# changes.tcl
# Dropped register with a hold bar out of reach
# ============================================================================

# The change of eco/dropped, whose flip-flop and moved scan inputs must keep
# 300 ps of hold, which three rounds of spare buffers cannot give. The
# stage must stop after its last round.
set endpoint_hold_ps 300.0
source [file join [file dirname [info script]] .. .. .. .. eco dropped changes.tcl]
