# ============================================================================
# changes.tcl
# Dropped register with a raised hold bar at its inputs
# ============================================================================

# The change of eco/dropped, whose flip-flop and moved scan inputs must keep
# 30 ps of hold. The lowest of them keep 23 to 28 ps as mapped, so the
# stage's hold mending must put spare buffers ahead of them.
set endpoint_hold_ps 30.0
source [file join [file dirname [info script]] .. .. .. .. eco dropped changes.tcl]
