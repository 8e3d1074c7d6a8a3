# ============================================================================
# flat_timing.tcl
# Top and partitions timed flat, one corner and mode
# ============================================================================

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design ledger_top

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The top's own nets first, then each partition instance from its level's
# file.
proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF_ledger_top)
  set partitions 0
  foreach level {book_lane dispatch_reorder} {
    foreach instance [get_cells -filter "ref_name == $level" *] {
      read_spef -path [get_full_name $instance] $::env(FLAT_SPEF_$level)
      incr partitions
    }
  }
  if {$partitions != 5} {
    error "flat timing: $partitions partition instances found, 5 expected"
  }
}

# The SDC finds the mean clock arrival from the parasitics, and its port
# loads are timed only once the parasitics are read again, so they are read
# on both sides of it. The clock propagates once the tree is built; placed
# netlists have none and are timed with ideal clocks.
read_parasitics
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
read_parasitics

# With its test enable held at 1, the kit's clock gate passes no edge in
# static timing, so the shift mode would leave every gated register and the
# chain links through it untimed. The gates' test enables are set to 0: the
# enable is then free, and the gate's delay is the same.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# A loaded net without parasitics would time as an ideal wire, so a file
# that does not fit its netlist stops the run. Nets without loads (left by
# repair) and constant nets from tie cells carry no timing, and pass.
set annotation $out_dir/$corner.$mode.annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] \n]
close $channel
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  error "flat timing: unread annotation report $annotation"
}
set unannotated 0
foreach line [lrange $lines 1 $listed] {
  set pin [get_pins [string trim $line]]
  set net [get_nets -of_objects $pin]
  set loads  [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  set inputs [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
  if {$loads > 0 && $inputs > 0} {
    incr unannotated
    puts "no parasitics: [get_full_name $pin]"
  }
}
if {![regexp {^Found (\d+) partially} [lindex $lines [expr {$listed + 1}]] -> partial]} {
  error "flat timing: unread annotation report $annotation"
}
incr unannotated $partial
if {$unannotated > 0} {
  error "flat timing: $unannotated loaded nets lack parasitics in whole or in part, listed in $annotation"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Every register must be timed, so an unconstrained endpoint fails the run.
set unconstrained $out_dir/$corner.$mode.unconstrained
with_output_to_variable text {check_setup -unconstrained_endpoints}
set channel [open $unconstrained w]
puts $channel $text
close $channel
set endpoints 0
foreach line [split $text \n] {
  if {[regexp {/(D|SI|SE|ENA)$} [string trim $line]]} {
    incr endpoints
  }
}
if {$endpoints > 0} {
  error "flat timing: $endpoints register endpoints unconstrained, listed in $unconstrained"
}

# Setup at the corners that FLAT_SETUP_CORNERS lists (SS alone unless it
# is set), hold at SS and FF.
set report $out_dir/$corner.$mode.rpt
set setup_corners [expr {[info exists ::env(FLAT_SETUP_CORNERS)] && $::env(FLAT_SETUP_CORNERS) ne "" ? $::env(FLAT_SETUP_CORNERS) : "SS"}]
set checks [expr {$corner in $setup_corners ? {max min} : {min}}]
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report

set failed 0
set summary {}
foreach check $checks {
  set slack [worst_slack -$check]
  set tns   [total_negative_slack -$check]
  set name  [expr {$check eq "max" ? "setup" : "hold"}]
  set ok    [expr {$slack >= 0.0}]
  if {!$ok} {
    set failed 1
  }
  lappend summary [format "%-5s %-6s %-5s %10.1f %10.1f  %s" $corner $mode $name $slack $tns [expr {$ok ? "PASS" : "FAIL"}]]
}

set channel [open $out_dir/$corner.$mode.summary w]
foreach line $summary {
  puts $line
  puts $channel $line
}
close $channel
puts "flat timing $corner $mode: report in $report"
exit $failed
