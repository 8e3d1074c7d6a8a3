# ============================================================================
# post_clock_tree.tcl
# Top repair after the tree, with the DR's clock pin unbuffered
# ============================================================================

source $::env(LEDGER_POST_CTS_TCL)

# ----------------------------------------------------------------------------
# DR clock pin
# ----------------------------------------------------------------------------

# The decoder inputs run from the top's ports straight to the DR's pins,
# with no top cell that could take a hold buffer, and the DR's pin buffer
# left them 1 ps short of hold at FF. The DR's clock pin goes back onto the
# band tree ahead of that buffer, about 10 ps before the top's mean, which
# the paths from the DR to the forward registers can spare.
set block  [ord::get_db_block]
set iterm  [[$block findInst u_dispatch] findITerm clk]
set net    [$iterm getNet]
set buffer [[$net getFirstOutput] getInst]
if {[string match clkpartition_buf_* [$buffer getName]]} {
  $iterm connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  puts "Clock tree: u_dispatch on [[$iterm getNet] getName], its pin buffer removed"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
