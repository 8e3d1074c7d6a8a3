# ============================================================================
# mode_sdc.tcl
# Written constraints of one mode of a routed level
# ============================================================================

set level  $::env(DESIGN_NAME)
set mode   $::env(LEDGER_SDC_MODE)
set final  [file join [file dirname $::env(WORK_HOME)] final]
file mkdir $final

# ----------------------------------------------------------------------------
# Routed level at the slow corner
# ----------------------------------------------------------------------------

foreach library $::env(WC_LIB_FILES) {
  read_liberty $library
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's SDC sources the sign-off helper for its port budgets, so it is
# read on the built tree and written out as plain SDC, with every budget's
# reference pin resolved, for integration.
set ::clock_tree_built 1
read_sdc  [file join [file dirname $::env(LEDGER_SDC_FILE)] $level.$mode.sdc]
write_sdc [file join $final $level.$mode.sdc]
