# ============================================================================
# post_clock_tree.tcl
# Top repair after the tree and on input port paths
# ============================================================================

source $::env(LEDGER_POST_CTS_TCL)

# The DR's clock pin keeps the buffers that bring it to the top's mean.
# Taking its pin buffer out, for the decoder inputs' hold at FF before they
# were repaired inside the DR, left the DR 10 to 17 ps early with spares in
# place and cost the decoder inputs 24 ps of setup at SS.

# ----------------------------------------------------------------------------
# Hold on the top's input registers
# ----------------------------------------------------------------------------

# Flat timing counts the port budgets from the mean arrival over every
# register, and the partitions' registers pull that mean about 100 ps ahead
# of the top's registers at SS and 65 ps at FF. The paths from rst_n and
# the top's scan inputs into the top's own registers therefore read up to
# 100 ps worse flat than by the views, which count from the top's mean.
# Those paths are repaired again to a 110 ps hold margin, with every other
# start point held out by a temporary exception, so that the band's paths
# and the decoder inputs keep the flow's 10 ps. Both inputs have half the
# period as setup budget, and a setup margin of 25 ps guards the rest.
set top_inputs {rst_n scan_in[20] scan_in[21] scan_in[22] scan_in[23]}
set registers  [all_registers -clock_pins]
set others     {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [list clk {*}$top_inputs]} {
    lappend others $port
  }
}
set_false_path -hold -from $registers
set_false_path -hold -from $others
estimate_parasitics -placement
repair_timing -hold -hold_margin 110 -setup_margin 25 -verbose
unset_path_exceptions -hold -from $others
unset_path_exceptions -hold -from $registers
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold from the DR to the forward registers
# ----------------------------------------------------------------------------

# With the DR's clock pin ahead of the mean, the forward request paths out
# of the DR end on the forward registers beside its pins with no wire to
# speak of. Sign-off read them 0.2 ps short of hold at FF where the flow's
# estimate left 5.7 ps, so they are repaired again to a 15 ps hold margin.
# Every other start point and the output ports are held out as above.
set top_registers  {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  if {[get_full_name $pin] ne "u_dispatch/clk"} {
    lappend top_registers $pin
  }
}
set_false_path -hold -from $top_registers
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -setup_margin 25 -verbose
unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -from $top_registers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
