# ============================================================================
# clock_tree.tcl
# Top clock trunk and band tree, with trunk nets renamed
# ============================================================================

source $::env(LEDGER_CTS_TCL)

# ----------------------------------------------------------------------------
# Trunk net names
# ----------------------------------------------------------------------------

# Each trunk net is named after the repeater that drives it. The nodes of
# such a net in a SPEF (clk_trunk_3:36) then read as pins of that repeater,
# so timing from extracted parasitics left the trunk's wires out. The nets
# take names of their own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_trunk_(\d+)$} $name -> index]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] eq $name} {
    $net rename clk_trunk_net_$index
  }
}
