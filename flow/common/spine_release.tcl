# ============================================================================
# spine_release.tcl
# Releases the held spine cells before repair
# ============================================================================

# Only the spine placement holds standard cells FIRM, and repair and
# detailed placement must be free to size and legalise them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "spine release: $released cells released"
