# ============================================================================
# band_rows.tcl
# Top rows in the spine band, before the taps
# ============================================================================

# Every horizontal wire of the top runs in the band on M2, M4 and M6, and
# each row there costs an M2 rail and pin access. Rows are kept only where
# the return register, the merges, the grant logic and the agent must sit:
# over the middle of the band from 32 um west of the first port of lane 0
# to the last port of lane 1, and over the whole band east of that, where
# no spine wire runs. Neither channel keeps rows level with the band
# outside that middle, because the spine wires turn and cross there.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {u_lane(\d)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
set band_y0 [[[dict get $lanes 2] getBBox] yMax]
set band_y1 [[[dict get $lanes 0] getBBox] yMin]

array unset port_x
foreach index {0 1} {
  foreach iterm [[dict get $lanes $index] getITerms] {
    if {[string match {r*\[*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend port_x($index) [$box xMin] [$box xMax]
    }
  }
}
set margin   [ord::microns_to_dbu 2.0]
set merge_x0 [expr {[tcl::mathfunc::min {*}$port_x(0)] - [ord::microns_to_dbu 32.0]}]
set merge_x1 [expr {[tcl::mathfunc::max {*}$port_x(1)] + $margin}]
set agent_x1 [expr {$merge_x1 + [ord::microns_to_dbu 84.0]}]
set middle   [expr {($band_y0 + $band_y1) / 2}]
set reach    [ord::microns_to_dbu 1.6]
set merge_y0 [expr {$middle - $reach}]
set merge_y1 [expr {$middle + $reach}]

set kept 0
set cut  0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
    continue
  }
  set keep [list [list $merge_x1 $agent_x1]]
  if {[$box yMin] >= $merge_y0 && [$box yMax] <= $merge_y1} {
    set keep [list [list $merge_x0 $agent_x1]]
  }

  set site    [$row getSite]
  set step    [$row getSpacing]
  set origin  [lindex [$row getOrigin] 0]
  set row_y   [lindex [$row getOrigin] 1]
  set orient  [$row getOrient]
  set name    [$row getName]
  set row_x1  [$box xMax]
  odb::dbRow_destroy $row
  incr cut
  set piece 0
  foreach span $keep {
    lassign $span from to
    set from  [expr {max($from, $origin)}]
    set to    [expr {min($to, $row_x1)}]
    set first [expr {($from - $origin + $step - 1) / $step}]
    set count [expr {($to - $origin) / $step - $first}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$piece $site [expr {$origin + $first * $step}] $row_y \
        $orient HORIZONTAL $count $step
      incr piece
      incr kept
    }
  }
}
puts "band rows: $cut band rows cut to $kept pieces, merge rows from x [ord::dbu_to_microns $merge_x0] to [ord::dbu_to_microns $merge_x1] um"
