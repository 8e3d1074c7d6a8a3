# ============================================================================
# port_placement.tcl
# Top ports, opened to one buffer each
# ============================================================================

source $::env(LEDGER_PIN_PLACEMENT_TCL)

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------

# The shared port script keeps each straight port net from repair, because
# the margins once held no rows. The widened west, south and north margins
# now hold rows beside the partition pins, so the nets are released for
# buffer_ports and for hold repair after the tree.
set released 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "Port nets released for buffering: $released"
