# ============================================================================
# congestion.tcl
# Global route of a placed level for its congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Layers and adjustments of the route step, with the top's band reserve
source [file join [file dirname [info script]] route.tcl]

# The route is judged, not kept, so overflow is reported rather than fatal.
global_route \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt \
  -allow_congestion \
  -verbose
write_guides $::env(RESULTS_DIR)/3_place.guide
