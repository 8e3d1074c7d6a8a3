# ============================================================================
# eco.tcl
# Top ECO with a hold round after slew repair
# ============================================================================

source $::env(LEDGER_ECO_TCL)

# ----------------------------------------------------------------------------
# Hold on extracted parasitics
# ----------------------------------------------------------------------------

# The tree's repair works on placement estimates, and routing took up to
# 10 ps of hold from the forward request paths out of the DR, so the paths
# from the partitions are repaired again on the routed database. Sign-off's
# extraction puts more delay on the deep branches of the band's tree that
# clock the forward and return registers than this one does. After the
# DR's rebalancer change a forward request path from the DR read +19.4 ps
# here and +7.0 ps at FF in sign-off, and a return path from lane 0 +21.8
# and +7.3 ps (clean-12), so the paths from the DR and the lanes are
# repaired to a 28 ps margin. Every other start point and the outputs are
# held out. Let loose on every register path, the repair put 637 buffers on
# 38 endpoints and broke the slew limit.
set top_registers {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  if {![string match {u_dispatch/clk} [get_full_name $pin]] && ![string match {u_lane[0-3]/clk} [get_full_name $pin]]} {
    lappend top_registers $pin
  }
}
set_false_path -hold -from $top_registers
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
set places_before [instance_places $block]
set pins_before   [net_pins $block]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 28 -setup_margin 25 -verbose
unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -from $top_registers

# Flat timing counts the scan inputs' budget from the mean arrival over
# every register, which lies about 48 ps ahead of a lane's registers at FF.
# The lanes' scan inputs met hold by about 20 ps through the views and
# missed it flat by 1.1 ps, and the top's own chains start at band
# registers clocked up to 67 ps after the mean. The paths from the top's
# ports into every chain are repaired to a 40 ps margin. They have half the
# period as setup budget in the functional mode, and the repair keeps a
# 25 ps setup margin.
set chain_inputs {}
set other_inputs {}
foreach port [all_inputs] {
  if {[regexp {^scan_in\[[0-9]+\]$} [get_full_name $port]]} {
    lappend chain_inputs $port
  } else {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [get_pins -quiet [all_registers -clock_pins]]
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin 40 -setup_margin 25 -verbose
unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -from $other_inputs
unset_path_exceptions -hold -from [get_pins -quiet [all_registers -clock_pins]]

# The configuration agent's result words shift between registers over short
# wires, and the tree stage's repair left one such path at 6.7 ps of hold at
# FF in clean-4. Paths between the top's own registers are repaired to a
# 12 ps margin, with the partitions, the inputs and the outputs held out.
set partition_pins {}
foreach pin [get_pins -quiet {u_dispatch/* u_lane*/*}] {
  if {[get_property $pin direction] eq "input"} {
    lappend partition_pins $pin
  }
}
set partition_clocks [get_pins -quiet {u_dispatch/clk u_lane*/clk}]
set_false_path -hold -from [all_inputs]
set_false_path -hold -from $partition_clocks
set_false_path -hold -to [all_outputs]
set_false_path -hold -to $partition_pins
repair_timing -hold -hold_margin 12 -setup_margin 25 -verbose
unset_path_exceptions -hold -to $partition_pins
unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -from $partition_clocks
unset_path_exceptions -hold -from [all_inputs]

# The configuration agent decodes the forward stations' requests of both
# streams over wires of the spine band's length. The flow's estimate after
# routing read those paths 10 ps short, so the routed database gets a setup
# round to a 20 ps margin, with hold kept. At the 1,074.21875 MHz grade
# sign-off read the return valid into the DR and the return mask paths
# 11.6 ps worse than this flow after the rebalancer change, and the round
# aims 35 ps there.
set setup_margin [expr {$::env(LEDGER_GRADE) eq "1074" ? 35 : 20}]
repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route of the hold buffers
# ----------------------------------------------------------------------------

set places_after [instance_places $block]
set pins_after   [net_pins $block]
set touched      {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [lsort [dict keys $places_after]] {
  if {![dict exists $places_before $name]} {
    puts "eco: added $name [dict get $places_after $name]"
  }
}
puts "eco: hold round, [llength $touched] nets changed"

global_route -end_incremental
set route_report $::env(REPORTS_DIR)/5_eco_hold_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
eco_route_again $block $route_report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_electrical "after the hold round"
set remaining [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$remaining > 0} {
  error "eco: $remaining slew and capacitance violations remain after the hold round"
}
report_slack "after the hold round"
