# ============================================================================
# eco.tcl
# Slew and load repair of a routed level
# ============================================================================

set routed [file join [file dirname $::env(RESULTS_DIR)] route]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Routed level at every corner
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $routed/6_final.odb
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed/6_final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LEDGER_SDC_FILE)

proc report_slack {stage} {
  puts "eco: slack $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc report_electrical {stage} {
  puts "eco: electrical $stage, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -max_count 4
}

# The functional SDC holds scan_en low. The timer gives a net held constant
# no slew, so no repair of the flow saw the scan_en tree, while sign-off
# judges its slew in both modes. The case analysis is lifted for the repair
# alone, and slack is reported with it in place.
set scan_enable [get_ports -quiet scan_en]
report_slack before
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
}
report_electrical before

# A detailed route that leaves violations gets one more try: the nets named
# in its report lose their wires and are routed again from new guides. In
# the first rebuild of the 976.5625 MHz grade with the pin files (run r13-a),
# two nets at the west channel kept an M4 end-of-line spacing marker.
proc eco_route_again {block report} {
  if {[file size $report] == 0} {
    return
  }
  set source [open $report]
  set names  {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $source]] {
    lappend names $name
  }
  close $source
  set names [lsort -unique $names]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $names] nets with violations routed again: $names"
  set again [file rootname $report]_again.rpt
  detailed_route -output_drc $again -droute_end_iter 64 -verbose 1
  if {[file size $again] > 0} {
    error "eco: detailed routing left violations twice, see $report and $again"
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc instance_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places_before [instance_places $block]
set pins_before   [net_pins $block]

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# A tenth of each slew limit is kept in hand, so that the branches of a tree
# that stood just under the limit are taken along with those over it.
repair_design -verbose -slew_margin 10

# Cells that the repair left alone are locked while the new and resized
# ones are legalised, so that only those move.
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
# Incremental route
# ----------------------------------------------------------------------------

# A net is routed again if its pins changed, or if one of its cells is new,
# resized or moved.
set places_after [instance_places $block]
set pins_after   [net_pins $block]
set touched      [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets changed, wires of $rerouted destroyed"
foreach name [lsort [dict keys $places_after]] {
  if {![dict exists $places_before $name]} {
    puts "eco: added $name [dict get $places_after $name]"
  } elseif {[dict get $places_before $name] ne [dict get $places_after $name]} {
    puts "eco: changed $name [dict get $places_before $name] to [dict get $places_after $name]"
  }
}

global_route -end_incremental
set route_report $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
eco_route_again $block $route_report

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The sign-off steps of the flow take this database as their filled one.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $routed/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Result on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_electrical after
set remaining [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$remaining > 0} {
  error "eco: $remaining slew and capacitance violations remain"
}
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
}
report_slack after
