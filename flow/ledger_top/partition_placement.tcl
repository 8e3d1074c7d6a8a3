# ============================================================================
# partition_placement.tcl
# Top partitions shifted off the west and south edges
# ============================================================================

source $::env(LEDGER_MACRO_PLACEMENT_TCL)

# ----------------------------------------------------------------------------
# Port buffer strips
# ----------------------------------------------------------------------------

# The shared script leaves 2 um margins, which the 1 um halo and the core
# inset fill. Every partition moves by the same whole number of placement
# steps (0.432 um in x, 2.16 um in y, common to the sites, rows and macro
# grid), so that the channels keep their width after snapping. A shift of
# one step in y put an M6 strap of the core grid 0.2 um below the north
# lanes' pins, and 125 pin access violations stayed after detailed routing.
# Two steps leave the straps 2.4 um from the pin edges of both lane rows.
set shift_x 4.320
set shift_y 4.320

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {[ord::dbu_to_microns [$box xMin]] + $shift_x}]
  set y   [expr {[ord::dbu_to_microns [$box yMin]] + $shift_y}]
  set orientation [$inst getOrient]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Partition %-10s at %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}
