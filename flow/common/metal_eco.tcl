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

set spare_choice    nearest
set endpoint_hold_ps {}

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
if {$spare_choice ni {nearest farthest}} {
  error "metal_eco: spare_choice is nearest or farthest, not $spare_choice"
}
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
    if {$net ne "tie" && [$block findNet $net] eq "NULL"} {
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

# Released nets that the change taps, with their worst setup before it
proc worst_through {net} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay max]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

set taps {}
foreach gate $gates {
  lassign $gate kind name inputs outputs
  foreach {pin net} $inputs {
    if {$net ne "tie" && [$block findNet $net] ne "NULL" && ![string match eco_* $net]} {
      lappend taps $net
    }
  }
}
set taps [lsort -unique $taps]
set taps_before [dict create]
foreach net $taps {
  dict set taps_before $net [worst_through $net]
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
    if {$pin eq "CLK" || $net eq "tie"} {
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

  # A change list may ask for the farthest spares, to see the stage's
  # timing gate fail.
  set best      {}
  set best_dist {}
  foreach inst [dict get $free_spares $kind] {
    lassign [center $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_dist eq {} || ($spare_choice eq "farthest" ? $distance > $best_dist : $distance < $best_dist)} {
      set best      $inst
      set best_dist $distance
    }
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  foreach {pin net} [concat $inputs $outputs] {
    if {$net ne "tie"} {
      dict lappend planned $net [center $best]
    }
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

set stitched {}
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
    if {$net eq "tie"} {
      [find_iterm $block [$inst getName] $pin] connect $tie_net
    } else {
      [find_iterm $block [$inst getName] $pin] connect [$block findNet $net]
    }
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
    if {("SI" in $named) != ("SE" in $named)} {
      error "metal_eco: $name names one scan pin of a flip-flop; name both or neither"
    }
    if {"SI" ni $named} {
      lappend stitched [list $inst [dict get $outputs QN]]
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
# Scan
# ----------------------------------------------------------------------------

# A used flip-flop joins the chain of the nearest scan flip-flop, ahead of
# it: its SI takes that flop's scan input net and its SE that flop's enable,
# and the flop's SI moves to the spare's QN. The chain so gains one
# inversion, which the chain trace counts.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm SE] getNet]
    set input  [[$inst findITerm SI] getNet]
    if {$enable ne "NULL" && $input ne "NULL" && ![string match *_tie_lo [$input getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set scan_report {}
set scan_next   {}
if {[llength $stitched]} {
  set flops [scan_flops $block]
  foreach entry $stitched {
    lassign $entry inst output
    lassign [center $inst] spare_x spare_y
    set next      {}
    set next_dist {}
    foreach flop $flops {
      lassign [center $flop] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$next_dist eq {} || $distance < $next_dist} {
        set next      $flop
        set next_dist $distance
      }
    }
    set input  [[$next findITerm SI] getNet]
    set enable [[$next findITerm SE] getNet]
    set tie_net [[$inst findITerm SI] getNet]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach pin {SI SE} net [list $input $enable] {
      [$inst findITerm $pin] disconnect
      [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [$block findNet $output]
    set line [format "%-22s before %-44s %7.2f um  SI %s, SE %s" [$inst getName] [$next getName] \
      [expr {double($next_dist) / $dbu}] [$input getName] [$enable getName]]
    lappend scan_report $line
    lappend scan_next [$next getName]
    puts "metal_eco: scan $line"
  }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# A net is routed again if its pins changed. The tie nets of the used
# spares are among them, since their wires still reach the freed inputs.
proc route_changes {block pins_before round} {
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
  puts "metal_eco: round $round, [llength $touched] nets changed, wires of $rerouted destroyed: [lsort $touched]"
  global_route -end_incremental
  set route_report $::env(REPORTS_DIR)/metal_eco_drc_$round.rpt
  detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1
  if {[file exists $route_report] && [file size $route_report] > 0} {
    error "metal_eco: detailed routing left violations, see $route_report"
  }
  return $touched
}

set changed_nets [route_changes $block $pins_before 0]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The stage's bars are the release's targets for a changed level: setup at
# the slow corner and hold at the fast one. Hold misses at the change's own
# flop inputs, and at the scan inputs that it moved, are mended on spare
# buffers and metal, never by repair that adds or moves cells.
foreach bar {LEDGER_METAL_ECO_SETUP_PS LEDGER_METAL_ECO_HOLD_PS} {
  if {![info exists ::env($bar)] || ![string is double -strict $::env($bar)]} {
    error "metal_eco: $bar is not set"
  }
}
set setup_target $::env(LEDGER_METAL_ECO_SETUP_PS)
set hold_target  $::env(LEDGER_METAL_ECO_HOLD_PS)

# A change list may hold its own flip-flop and scan inputs to a higher hold
# bar than the level's.
set mend_target $hold_target
if {$endpoint_hold_ps ne {} && $endpoint_hold_ps > $mend_target} {
  set mend_target $endpoint_hold_ps
}
puts [format "metal_eco: bars setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, %.1f ps at the change's inputs" \
  $setup_target $hold_target $mend_target]

set endpoints {}
foreach entry $mapping {
  lassign $entry name kind inst
  if {$kind eq "dff"} {
    lappend endpoints [list [$inst getName] D] [list [$inst getName] SI]
  }
}
foreach next $scan_next {
  lappend endpoints [list $next SI]
}

proc pin_hold {inst pin} {
  set name [string map {[ \\[ ] \\]} $inst/$pin]
  set slack [get_property [get_pins $name] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    error "metal_eco: no hold slack at $inst/$pin"
  }
  return $slack
}

# Three rounds of buffers at most, each measured again after its route
set hold_buffers {}
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set short {}
  foreach endpoint $endpoints {
    set slack [pin_hold {*}$endpoint]
    puts [format "metal_eco: round %d, hold %.1f ps at %s" $round $slack [join $endpoint /]]
    if {$slack < $mend_target} {
      lappend short $endpoint
    }
  }
  if {![llength $short]} {
    break
  }
  if {$round == 4} {
    error "metal_eco: hold under [format %.1f $mend_target] ps after three rounds at [join [lmap endpoint $short {join $endpoint /}] {, }]"
  }
  if {![dict exists $free_spares buf] || [llength [dict get $free_spares buf]] < [llength $short]} {
    error "metal_eco: [llength $short] hold misses and too few free spare buffers"
  }
  set pins_before [net_pins $block]
  global_route -start_incremental
  foreach endpoint $short {
    lassign $endpoint load_name load_pin
    set load [$block findInst $load_name]
    set iterm [$load findITerm $load_pin]
    set net [$iterm getNet]
    lassign [center $load] load_x load_y
    set best {}
    set best_dist {}
    foreach inst [dict get $free_spares buf] {
      lassign [center $inst] x y
      set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
      if {$best_dist eq {} || $distance < $best_dist} {
        set best      $inst
        set best_dist $distance
      }
    }
    dict set free_spares buf [lsearch -all -inline -not -exact [dict get $free_spares buf] $best]
    set delayed [odb::dbNet_create $block eco_hold_[llength $hold_buffers]]
    set tie_net [[$best findITerm A] getNet]
    $best setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    [$best findITerm Y] connect $delayed
    $best setDoNotTouch 1
    $tie_net setDoNotTouch 1
    set load_touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $delayed
    $load setDoNotTouch $load_touch
    set line [format "%-22s ahead of %s, %.2f um" [$best getName] [join $endpoint /] [expr {double($best_dist) / $dbu}]]
    lappend hold_buffers $line
    puts "metal_eco: hold buffer $line"
  }
  lappend changed_nets {*}[route_changes $block $pins_before $round]
}
set changed_nets [lsort -unique $changed_nets]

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

# The flow's report and GDS steps take this database as their filled one.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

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

# Spares used and left in each cluster, and the taps' worst setup
set report [open $::env(REPORTS_DIR)/metal_eco_spares.txt a]
puts $report "\ntap                worst setup before (ps)  after (ps)"
foreach net $taps {
  set before [dict get $taps_before $net]
  set after  [worst_through $net]
  puts $report [format "%-18s %23s %11s" $net [expr {$before eq {} ? "-" : [format %.1f $before]}] \
    [expr {$after eq {} ? "-" : [format %.1f $after]}]]
}
puts $report "\nscan"
foreach line $scan_report {
  puts $report $line
}
puts $report "\nhold buffers"
foreach line $hold_buffers {
  puts $report $line
}
set used [dict create]
set left [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  set tie_net [[[$block findInst spare_${cluster}_tie] findITerm L] getNet]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set free 0
    }
  }
  dict lappend [expr {$free ? "left" : "used"}] $cluster $kind
}
puts $report "\ncluster  used                                      left"
foreach cluster [lsort [dict keys $left]] {
  set cluster_used [expr {[dict exists $used $cluster] ? [lsort [dict get $used $cluster]] : "-"}]
  puts $report [format "%-8s %-41s %s" $cluster $cluster_used [lsort [dict get $left $cluster]]]
}
puts $report "\nnets changed: [llength $changed_nets]"
close $report

report_check_types -max_slew -max_capacitance -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "metal_eco: $violations slew and capacitance violations"
lassign $::env(CORNERS) slow_corner fast_corner
set setup [sta::worst_slack -max -corner $slow_corner]
set hold  [sta::worst_slack -min -corner $fast_corner]
set hold_slow [sta::worst_slack -min -corner $slow_corner]
puts [format "metal_eco: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner and %.1f ps at the slow one" $setup $hold $hold_slow]
if {$setup < $setup_target || $hold < $hold_target || $hold_slow < 0 || $violations > 0} {
  error [format "metal_eco: setup %.1f ps (bar %.1f), hold %.1f ps (bar %.1f) and %d electrical violations after the change" \
    $setup $setup_target $hold $hold_target $violations]
}
