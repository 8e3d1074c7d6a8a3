# ============================================================================
# cell_count.tcl
# Placed standard cells of every level
# ============================================================================

# Cells are counted on each level's placement after repair. Taps, fillers
# and decaps are left out, and so are macros and partitions, which the
# top's count holds as instances of their own level.
set root   $::env(LEDGER_ROOT)
set build  [expr {[info exists ::env(LEDGER_BUILD)] ? $::env(LEDGER_BUILD) : "$root/build"}]
set output $::env(CELL_COUNT_OUT)
set copies {book_lane 4 dispatch_reorder 1 ledger_top 1}

set table [open $output w]
puts $table "level,copies,cells,flops,clock_gates,total"
set total 0
foreach level {book_lane dispatch_reorder ledger_top} {
  set database $build/$level/flow/results/asap7/$level/base/3_place.odb
  if {![file exists $database]} {
    puts "FAIL cell count: no placed database $database"
    exit 1
  }
  ord::clear
  read_db $database
  set block [ord::get_db_block]

  set cells  0
  set flops  0
  set gates  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
  }
  if {$cells == 0} {
    puts "FAIL cell count: no standard cells in $database"
    exit 1
  }

  set count [dict get $copies $level]
  set level_total [expr {$count * $cells}]
  incr total $level_total
  puts $table "$level,$count,$cells,$flops,$gates,$level_total"
  puts [format "%-18s %d x %6d cells (%d flops, %d clock gates) = %7d" $level $count $cells $flops $gates $level_total]
}
puts $table "all,,,,,$total"
close $table
puts [format "%-18s %36d" total $total]
