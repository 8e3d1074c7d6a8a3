# ============================================================================
# cts.tcl
# Clock tree structure of the partitions and the top
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so it is estimated with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Left on the clock net, the SRAMs would get a tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here, and
# post_cts.tcl hangs each one on the register tree beside it.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins off [$clock_net getName]"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival, so the skew bound of 25 ps keeps
# every port register within 30 ps of it. The flow's tree step reads its
# options from CTS_ARGS after this hook.
set ::env(CTS_ARGS) [list \
  -root_buf                     BUFx16f_ASAP7_75t_L \
  -buf_list                     {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 30 \
  -max_skew                     25]
