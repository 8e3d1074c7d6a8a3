# ============================================================================
# routed_repair.tcl
# Setup and hold rounds on a partition's routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Setup and hold on extracted parasitics
# ----------------------------------------------------------------------------

# The tree stage repairs on placement estimates, and routing then took up to
# 10 ps of hold from the input paths and moved setup by as much either way.
# Sign-off reads hold up to 6 ps worse than this extraction. Setup is
# repaired first to the level's setup_margin. The inputs are then repaired
# for hold to an 18 ps margin and the register paths to 14 ps, both with
# setup kept above setup_margin less 3 ps. Outputs and the inputs in
# held_inputs are held out by temporary exceptions.
set hold_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $held_inputs} {
    lappend hold_inputs $port
  }
}
set registers [all_registers -clock_pins]
set hold_setup_margin [expr {$setup_margin - 3}]

set places_before [instance_places $block]
set pins_before   [net_pins $block]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -verbose

set_false_path -hold -to [all_outputs]
if {[llength $held_inputs]} {
  set_false_path -hold -from $held_inputs
}
set_false_path -hold -from $registers
repair_timing -hold -hold_margin 18 -setup_margin $hold_setup_margin -verbose

# The inputs in shift_inputs are taken again at a minimum delay of 0 to a
# 14 ps margin, with setup kept at setup_margin.
if {[llength $shift_inputs]} {
  set_input_delay {*}$outside -min 0 $shift_inputs
  repair_timing -hold -hold_margin 14 -setup_margin $setup_margin -verbose

  # The repair left the lane's grant endpoints store_fill[0][*] at 9 ps.
  # An endpoint still under the margin gets a hold buffer of its own before
  # the pin where its setup allows, since one costs about 30 ps there at SS.
  foreach pin [get_fanout -from $shift_inputs -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin slack_min] < 14 && [get_property $pin slack_max] > $setup_margin + 30} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin
      puts "eco: hold buffer before [get_full_name $pin]"
    }
  }
}
unset_path_exceptions -hold -from $registers
set_false_path -hold -from $hold_inputs
repair_timing -hold -hold_margin 14 -setup_margin $hold_setup_margin -verbose
unset_path_exceptions -hold -from $hold_inputs
if {[llength $held_inputs]} {
  unset_path_exceptions -hold -from $held_inputs
}
unset_path_exceptions -hold -to [all_outputs]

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
# Incremental route of the repairs
# ----------------------------------------------------------------------------

set pins_after [net_pins $block]
set touched    {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name place} [instance_places $block] {
  if {![dict exists $places_before $name]} {
    puts "eco: added $name $place"
  } elseif {[dict get $places_before $name] ne $place} {
    puts "eco: moved $name [dict get $places_before $name] to $place"
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: setup and hold rounds, [llength $touched] nets changed"

global_route -end_incremental
set route_report $::env(REPORTS_DIR)/5_eco_hold_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
if {[file size $route_report] > 0} {
  error "eco: detailed routing of the setup and hold rounds left violations, see $route_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_electrical "after the setup and hold rounds"
set remaining [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$remaining > 0} {
  error "eco: $remaining slew and capacitance violations remain after the setup and hold rounds"
}
report_slack "after the setup and hold rounds"
