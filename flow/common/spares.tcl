# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
if {[$block findInst spare_00_tie] ne "NULL"} {
  error "spares: the design already holds spares"
}

# ----------------------------------------------------------------------------
# Cluster make-up
# ----------------------------------------------------------------------------

# Kind, cell and count. The kit has no two-input mux, so AO22 with one of
# the inverters stands for one, and a cluster holds two.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2  NOR2xp33_ASAP7_75t_R 2
  aoi21 AOI21xp5_ASAP7_75t_R 1
  oai21 OAI21xp5_ASAP7_75t_R 1
  aoi22 AOI22xp5_ASAP7_75t_R 1
  oai22 OAI22xp5_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R   2
  xor2  XOR2xp5_ASAP7_75t_R  1
  dff   SDFHx1_ASAP7_75t_R   2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set cluster_area [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
foreach {kind cell count} $spare_kinds {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight]}]
}
set cluster_area [expr {$cluster_area / double([$block getDbUnitsPerMicron]) ** 2}]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Spares take a share of the placed standard-cell area, ties included and
# taps aside.
set spare_share [expr {[info exists ::env(LEDGER_SPARE_SHARE)] ? $::env(LEDGER_SPARE_SHARE) : 0.01}]
set cell_area   0.0
set registers   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend registers $inst
  }
}
set cell_area [expr {$cell_area / double([$block getDbUnitsPerMicron]) ** 2}]
set clusters  [expr {int(ceil($spare_share * $cell_area / $cluster_area))}]
if {![llength $registers]} {
  error "spares: no register found"
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Register positions, and those of the logic where a change is likeliest
set focus_patterns [expr {[info exists ::env(LEDGER_SPARE_FOCUS)] ? $::env(LEDGER_SPARE_FOCUS) : {}}]
set all_points   {}
set focus_points {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend all_points $point
  foreach pattern $focus_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend focus_points $point
      break
    }
  }
}
if {[llength $focus_patterns] && ![llength $focus_points]} {
  error "spares: LEDGER_SPARE_FOCUS matches no register"
}

# Cluster sites by k-means over register positions, started from points
# spread by farthest-first choice. Sites already fixed take part in the
# choice and the assignment but do not move. Each new site then moves onto
# its nearest register, so that no site falls inside a macro between two
# groups.
proc spare_sites {points count {fixed {}}} {
  set sites $fixed
  if {![llength $sites]} {
    lappend sites [lindex $points 0]
  }
  while {[llength $sites] < [llength $fixed] + $count} {
    set far_point {}
    set far_distance -1
    foreach point $points {
      set nearest [spare_nearest $sites $point]
      if {[lindex $nearest 1] > $far_distance} {
        set far_distance [lindex $nearest 1]
        set far_point    $point
      }
    }
    lappend sites $far_point
  }
  set first [llength $fixed]
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat [llength $sites] {0.0 0.0 0}]
    foreach point $points {
      set index [lindex [spare_nearest $sites $point] 0]
      lassign [lindex $sums $index] sum_x sum_y members
      lset sums $index [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
    }
    for {set index $first} {$index < [llength $sites]} {incr index} {
      lassign [lindex $sums $index] sum_x sum_y members
      if {$members} {
        lset sites $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
  }
  set snapped $fixed
  foreach site [lrange $sites $first end] {
    lappend snapped [lindex $points [lindex [spare_nearest $points $site] 0]]
  }
  return $snapped
}

proc spare_nearest {sites point} {
  lassign $point x y
  set best_index    0
  set best_distance {}
  set index 0
  foreach site $sites {
    set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best_index    $index
    }
    incr index
  }
  return [list $best_index $best_distance]
}

# The likely logic takes half the clusters first, and every register the
# rest around them.
set focus_count [expr {[llength $focus_points] ? $clusters / 2 : 0}]
set sites {}
if {$focus_count} {
  set sites [spare_sites $focus_points $focus_count]
}
set sites [spare_sites $all_points [expr {$clusters - $focus_count}] $sites]

# Two sites on one spot would make one cluster of two.
set closest {}
for {set first 0} {$first < [llength $sites]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $sites]} {incr second} {
    set gap [lindex [spare_nearest [list [lindex $sites $first]] [lindex $sites $second]] 1]
    if {$closest eq {} || $gap < $closest} {
      set closest $gap
    }
  }
}
if {$closest ne {} && $closest < 5.0} {
  error [format "spares: two cluster sites %.1f um apart" $closest]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Every input of a cluster, spare flip-flops' clock pins included, is tied
# low by the cluster's own tie cell, so that no spare switches or loads the
# clock tree. Outputs stay open. A used flip-flop's clock pin is joined to
# the nearest leaf clock net by the metal-only ECO.
set row_height [ord::dbu_to_microns [$tie_master getHeight]]
set index 0
foreach site $sites {
  set name   [format spare_%02d $index]
  set tie    [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_lo [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_lo

  set cells [list $tie]
  foreach {kind cell count} $spare_kinds {
    set master [$db findMaster $cell]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_lo
        }
      }
      lappend cells $inst
    }
  }

  # Two rows about the site, legalised by detailed placement
  lassign $site site_x site_y
  set offset {0.0 0.0}
  set half   [expr {[llength $cells] / 2}]
  set number 0
  foreach inst $cells {
    set row [expr {$number < $half ? 0 : 1}]
    set x   [expr {$site_x + [lindex $offset $row]}]
    set y   [expr {$site_y + $row * $row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lset offset $row [expr {[lindex $offset $row] + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    incr number
  }
  $tie_lo setDoNotTouch 1
  incr index
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Largest distance from a register to the nearest cluster site
set farthest 0.0
foreach point $all_points {
  set distance [lindex [spare_nearest $sites $point] 1]
  if {$distance > $farthest} {
    set farthest $distance
  }
}
set per_cluster 1
foreach {kind cell count} $spare_kinds {
  incr per_cluster $count
}
puts [format "Spares: %d clusters of %d cells, %.1f um2 (%.2f%% of %.1f um2 of placed cells), %d on focus registers" \
  $clusters $per_cluster [expr {$clusters * $cluster_area}] [expr {100.0 * $clusters * $cluster_area / $cell_area}] $cell_area $focus_count]
puts [format "Spares: farthest register %.1f um from a cluster site, closest sites %.1f um apart (Manhattan)" $farthest $closest]
