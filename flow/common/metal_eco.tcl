# ============================================================================
# metal_eco.tcl
# Metal-only change of a routed level on its spares
# ============================================================================

set start   $::env(LEDGER_METAL_ECO_START)
set changes $::env(LEDGER_METAL_ECO_CHANGES)
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Released level at every corner
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $start/6_final.odb
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(LEDGER_SDC_FILE)

proc report_slack {stage} {
  puts "metal_eco: slack $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

report_slack before

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places_before [instance_places $block]
set pins_before   [net_pins $block]

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input is on its cluster's tie net.
set spare_kinds {inv buf nand2 nor2 aoi21 oai21 aoi22 oai22 ao22 xor2 dff}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind number] || $kind ni $spare_kinds} {
    continue
  }
  set tie [$block findInst spare_${cluster}_tie]
  if {$tie eq "NULL"} {
    error "metal_eco: [$inst getName] has no tie cell spare_${cluster}_tie"
  }
  set tie_net [[$tie findITerm L] getNet]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  }
}
foreach kind $spare_kinds {
  set count [expr {[dict exists $free_spares $kind] ? [llength [dict get $free_spares $kind]] : 0}]
  puts "metal_eco: $count free spares of kind $kind"
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# The list is read whole before any edit, so that the spares are chosen
# with every net of the change known.
set gates       {}
set disconnects {}
set connects    {}

proc spare {kind name inputs outputs} {
  lappend ::gates [list $kind $name $inputs $outputs]
}

proc disconnect {inst pin} {
  lappend ::disconnects [list $inst $pin]
}

proc connect {inst pin net} {
  lappend ::connects [list $inst $pin $net]
}

source $changes
puts "metal_eco: [llength $gates] gates, [llength $disconnects] pins disconnected and [llength $connects] connected by $changes"

proc find_iterm {block inst pin} {
  set instance [$block findInst $inst]
  if {$instance eq "NULL"} {
    error "metal_eco: no instance $inst"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst has no pin $pin"
  }
  return $iterm
}

# Nets that a gate drives may be new. Every other net must exist.
foreach gate $gates {
  lassign $gate kind name inputs outputs
  foreach {pin net} $outputs {
    if {[$block findNet $net] eq "NULL"} {
      odb::dbNet_create $block $net
      puts "metal_eco: new net $net"
    }
  }
}
foreach gate $gates {
  lassign $gate kind name inputs outputs
  foreach {pin net} $inputs {
    if {[$block findNet $net] eq "NULL"} {
      error "metal_eco: no net $net for $name/$pin"
    }
  }
}
foreach change $connects {
  lassign $change inst pin net
  if {[$block findNet $net] eq "NULL"} {
    error "metal_eco: no net $net for $inst/$pin"
  }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# Each gate takes the nearest free spare of its kind to the mean of the
# centres of its nets' pins, each net weighted once. Pins of spares taken
# earlier in the list count, tie nets and clocks do not.
proc net_point {block net_name planned} {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[dict exists $planned $net_name]} {
    foreach point [dict get $planned $net_name] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set planned [dict create]
foreach change $connects {
  lassign $change inst pin net
  dict lappend planned $net [center [[find_iterm $block $inst $pin] getInst]]
}

set mapping {}
foreach gate $gates {
  lassign $gate kind name inputs outputs
  if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
    error "metal_eco: no free spare of kind $kind for $name"
  }
  set points {}
  foreach {pin net} [concat $inputs $outputs] {
    if {$pin eq "CLK"} {
      continue
    }
    set point [net_point $block $net $planned]
    if {[llength $point]} {
      lappend points $point
    }
  }
  if {![llength $points]} {
    error "metal_eco: $name has no placed pin on any of its nets"
  }
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set best      {}
  set best_dist {}
  foreach inst [dict get $free_spares $kind] {
    lassign [center $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_dist eq {} || $distance < $best_dist} {
      set best      $inst
      set best_dist $distance
    }
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  foreach {pin net} [concat $inputs $outputs] {
    dict lappend planned $net [center $best]
  }
  lappend mapping [list $name $kind $best $target_x $target_y $best_dist]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Leaf nets of the register tree, reached from the clock port through
# buffers alone, so that a used spare flip-flop is never clocked behind a
# clock gate.
proc leaf_clock_nets {block} {
  set leaves  {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst   [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && ![string match spare_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$load getMTerm] getName] eq "CLK"} {
        lappend leaves $net
      }
    }
  }
  return [lsort -unique $leaves]
}

proc nearest_leaf {block leaves inst} {
  lassign [center $inst] spare_x spare_y
  set best      {}
  set best_dist {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best_dist eq {} || $distance < $best_dist} {
        set best      $net
        set best_dist $distance
      }
    }
  }
  return $best
}

set leaves [leaf_clock_nets $block]
if {![llength $leaves]} {
  error "metal_eco: no leaf clock net found"
}

proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return {}
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

foreach change $disconnects {
  lassign $change inst pin
  [find_iterm $block $inst $pin] disconnect
}

set report [open $::env(REPORTS_DIR)/metal_eco_spares.txt w]
puts $report [format "%-16s %-6s %-22s %9s %9s %9s  %s" gate kind spare x_um y_um dist_um clock]
foreach entry $mapping gate $gates {
  lassign $entry name kind inst target_x target_y distance
  lassign $gate kind name inputs outputs
  set tie_net [[[$block findInst [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] _tie]] findITerm L] getNet]

  # Inputs leave the tie net for the change's nets. A spare flip-flop keeps
  # its scan pins tied and takes the nearest leaf clock unless one is named.
  # Spares and tie nets are dont_touch, which is lifted for the edit alone.
  set named [dict keys [concat $inputs $outputs]]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  foreach {pin net} $inputs {
    [find_iterm $block [$inst getName] $pin] connect [$block findNet $net]
  }
  set clock {}
  if {$kind eq "dff"} {
    if {"CLK" ni $named} {
      set clock [nearest_leaf $block $leaves $inst]
      [$inst findITerm CLK] connect $clock
      set clock [$clock getName]
    }
    foreach pin {SE SI} {
      if {$pin ni $named} {
        [$inst findITerm $pin] connect $tie_net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal_eco: $name leaves input [[$iterm getMTerm] getName] of [$inst getName] open"
    }
  }
  foreach {pin net} $outputs {
    set output_net [$block findNet $net]
    set driver [driven $output_net]
    if {$driver ne {}} {
      error "metal_eco: $name would drive $net, which $driver drives"
    }
    [find_iterm $block [$inst getName] $pin] connect $output_net
  }
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch 1

  set line [format "%-16s %-6s %-22s %9.2f %9.2f %9.2f  %s" $name $kind [$inst getName] \
    [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [expr {double($distance) / $dbu}] $clock]
  puts $report $line
  puts "metal_eco: $line"
}
close $report

foreach change $connects {
  lassign $change inst pin net
  [find_iterm $block $inst $pin] connect [$block findNet $net]
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# A net is routed again if its pins changed. The tie nets of the used
# spares are among them, since their wires still reach the freed inputs.
set pins_after [net_pins $block]
set touched    {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "metal_eco: [llength $touched] nets changed, wires of $rerouted destroyed: [lsort $touched]"

# Instances are listed if anything but the change list moved or added
# them, which the frozen check of sign-off then judges.
set places_after [instance_places $block]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    puts "metal_eco: added $name $place"
  } elseif {[dict get $places_before $name] ne $place} {
    puts "metal_eco: moved $name [dict get $places_before $name] to $place"
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts "metal_eco: removed $name $place"
  }
}

global_route -end_incremental
set route_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
if {[file size $route_report] > 0} {
  error "metal_eco: detailed routing left violations, see $route_report"
}

# The flow's report and GDS steps take this database as their filled one.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Result on extracted parasitics
# ----------------------------------------------------------------------------

# A miss is mended by a further change on spare buffers or inverters and
# metal, never by repair that adds or moves cells, so the stage stops here.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_slack after
foreach entry $mapping gate $gates {
  lassign $gate kind name inputs outputs
  foreach {pin net} $outputs {
    puts "metal_eco: worst paths through $net"
    report_checks -path_delay max -through [get_nets $net] -format end
    report_checks -path_delay min -through [get_nets $net] -format end
  }
}
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "metal_eco: $violations slew and capacitance violations"
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {$setup < 0 || $hold < 0 || $violations > 0} {
  error "metal_eco: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps and $violations electrical violations after the change"
}
