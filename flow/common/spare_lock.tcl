# ============================================================================
# spare_lock.tcl
# Spare cells fixed after legalisation
# ============================================================================

# Later legalisation and repair must never move or resize a spare, so that
# a metal-only change finds it where the released layout has it.
set block [ord::get_db_block]
set locked 0
set clusters [dict create]
set registers {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    $inst setPlacementStatus LOCKED
    dict lappend clusters $cluster $point
    incr locked
  } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $point
  }
}
if {!$locked} {
  error "spare_lock: no spare cell found"
}

# Spread of each cluster after legalisation, and the register farthest
# from every cluster's centre
set centres {}
set widest  0.0
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  lappend centres $centre
  foreach point $points {
    set widest [expr {max($widest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
  }
}
set farthest 0.0
foreach point $registers {
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "Spares: %d cells in %d clusters locked, each within %.1f um of its centre" $locked [dict size $clusters] $widest]
puts [format "Spares: farthest register %.1f um from a cluster centre (Manhattan)" $farthest]
