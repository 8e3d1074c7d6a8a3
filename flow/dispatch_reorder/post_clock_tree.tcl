# ============================================================================
# post_clock_tree.tcl
# DR repair after the tree, decoder inputs on their own
# ============================================================================

# The decoder inputs are held out of the common round's hold margin.
set decoder_inputs [get_ports {dec*_valid dec*_event[*]}]
set_false_path -hold -from $decoder_inputs

source $::env(LEDGER_POST_CTS_TCL)

# ----------------------------------------------------------------------------
# Hold on the decoder inputs
# ----------------------------------------------------------------------------

# Every other start point is held out by a temporary exception.
unset_path_exceptions -hold -from $decoder_inputs
set registers    [all_registers -clock_pins]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $decoder_inputs} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from $registers
set_false_path -hold -from $other_inputs
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(LEDGER_DECODER_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -from $other_inputs
unset_path_exceptions -hold -from $registers
detailed_placement
check_placement -verbose

# The route step repairs hold again to the DR's margin and would pad these
# paths back to it, so their nets, from the port through its buffers to the
# entry register, are kept from repair from here on.
set block [ord::get_db_block]
set kept  0
foreach port $decoder_inputs {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr kept
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set cell [[lindex $loads 0] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm Y] getNet]
  }
}
puts "Decoder inputs: hold repaired to $::env(LEDGER_DECODER_HOLD_MARGIN) ps, $kept nets kept from repair"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
