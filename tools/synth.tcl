# ============================================================================
# synth.tcl
# gatesyn script for one level at the slow corner
# ============================================================================

set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The make include lists the slow corner's files, LVT first and macros last.
foreach lib $env(LIBERTY) {
    read_liberty $lib
}

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# tree adds nothing at the ports.
set_layout_estimate -figures {latency 0}

# The scan swap needs a twin with a scan input for every flop, and DFFHQx4
# and the falling-edge, set and reset flops have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and values for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top is built around its partitions, which are hardened apart.
if {$level eq "ledger_top"} {
    read_rtl -blackbox book_lane -blackbox dispatch_reorder
}
read_rtl -top $level -ignore_assertions $sources

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_estimate
report_checks -path_count 4
report_check_types

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$level.v
file copy -force constraints/$level.func.sdc $out_dir/$level.sdc
# Cell counts
set usage {}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr usage $name
    dict lappend areas $name [get_property $cell area]
}
set counts {L 0 R 0 SL 0 other 0}
set flops 0
set total 0
set area 0.0
set table [open $out_dir/$level.cells.txt w]
foreach name [lsort [dict keys $usage]] {
    set count [dict get $usage $name]
    set cell_area [lindex [dict get $areas $name] 0]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    puts $table [format "%8d %12.3f  %s" $count [expr {$count * $cell_area}] $name]
    incr total $count
    set area [expr {$area + $count * $cell_area}]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        set vt other
    }
    dict incr counts $vt $count
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops $count
    }
}
close $table

# Summary
set summary [open $out_dir/$level.summary.txt w]
puts $summary [format "%-16s %s"   level          $level]
puts $summary [format "%-16s %d"   cells          $total]
puts $summary [format "%-16s %d"   flops          $flops]
puts $summary [format "%-16s %.1f" area_um2       $area]
puts $summary [format "%-16s %.1f" lvt_percent    [expr {100.0 * [dict get $counts L] / $total}]]
puts $summary [format "%-16s %.1f" rvt_percent    [expr {100.0 * [dict get $counts R] / $total}]]
puts $summary [format "%-16s %.1f" slvt_percent   [expr {100.0 * [dict get $counts SL] / $total}]]
puts $summary [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-16s %.1f" tns_ps         [total_negative_slack -max]]
close $summary
