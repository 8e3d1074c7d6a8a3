# ============================================================================
# post_cts.tcl
# SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Leaf buffers drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}
if {[llength $::macro_clock_pins] && ![llength $leaves]} {
  error "post_cts: no leaf buffer of the register tree found"
}

# Each SRAM gets a copy of the leaf buffer nearest its clock pin, fed from
# the same net, so that it is clocked with the registers round it. The copy
# stands midway between that leaf and the pin, which splits the wire's delay
# and keeps the slew sharp at both ends.
set index 0
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set best    {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best} {
      set best    $distance
      set nearest $leaf
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] clkmacro_buf_$index]
  set net    [odb::dbNet_create $block clkmacro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], beside [$nearest getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LEDGER_SDC_FILE)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
