# ============================================================================
# check_slvt.tcl
# SLVT share of a level's standard cells
# ============================================================================

if {$argc != 3} {
  puts stderr "usage: tclsh check_slvt.tcl LEVEL NETLIST LIMIT_PERCENT"
  exit 2
}
lassign $argv level netlist limit

if {![file readable $netlist]} {
  puts "FAIL $level slvt: no netlist $netlist"
  exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Every instance of a kit cell counts; macros and partitions do not.
set counts {L 0 R 0 SL 0}
foreach {whole vt} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_(L|R|SL)\s+\S+\s*\(} $text] {
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL $level slvt: no standard cells read from $netlist"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set ok    [expr {$share <= $limit}]
puts [format "%s %s slvt: %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %s%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $level $share $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $limit]
exit [expr {!$ok}]
