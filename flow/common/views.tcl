# ============================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ============================================================================

set level   $::env(DESIGN_NAME)
set corner  $::env(LEDGER_VIEW_CORNER)
set views   [file join [file dirname $::env(WORK_HOME)] views]
file mkdir $views

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------

set libraries [dict get {slow WC_LIB_FILES fast BC_LIB_FILES typical TC_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The view is timed from the SDC without its set_driving_cell lines, since
# write_timing_model would count the clock port's driver into every arc.
set source [open $::env(LEDGER_SDC_FILE)]
set lines  [split [read $source] \n]
close $source
set sdc_file [file join $views ${level}_$corner.sdc]
set sdc      [open $sdc_file w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sdc

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner [file join $views ${level}_$corner.lib]

# The abstract is the same at every corner, so the typical session writes it.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
