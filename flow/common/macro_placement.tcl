# ============================================================================
# macro_placement.tcl
# Macro and partition placement by level
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Instances of one master, in instance-name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
  }}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Stacking pitch of a macro: its height and one placement grid step,
# rounded up to whole rows, because place_macro snaps each macro and
# abutted stacks would overlap after snapping.
proc stack_step {height} {
  return [expr {ceil(($height + 0.048) / 0.27) * 0.27}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

switch $::env(DESIGN_NAME) {

  book_lane {
    # ------------------------------------------------------------------------
    # Book lane
    # ------------------------------------------------------------------------

    # Macro m holds bank m[2], half m[1] and side m[0]. Bid macros stand on
    # the west, ask macros on the east, so that each side's read mux and
    # update stay in one half of the lane.
    set macros [instances_of fakeram7_64x256]
    if {[llength $macros] != 8} {
      error "book_lane: expected 8 fakeram7_64x256, found [llength $macros]"
    }
    lassign [master_size [lindex $macros 0]] width height
    set centre [expr {($core_x0 + $core_x1) / 2.0}]

    # Outer columns, pins facing inward
    set step [stack_step $height]
    foreach m {0 2 4} row {1 2 3} {
      place [lindex $macros $m] $core_x0 [expr {$core_y1 - $row * $step}] MY
    }
    foreach m {1 3 5} row {1 2 3} {
      place [lindex $macros $m] [expr {$core_x1 - $width}] [expr {$core_y1 - $row * $step}] R0
    }

    # Back-to-back pair at the north end, pins facing the columns
    place [lindex $macros 6] [expr {$centre - $width - 0.1}] [expr {$core_y1 - $step}] R0
    place [lindex $macros 7] [expr {$centre + 0.1}]          [expr {$core_y1 - $step}] MY
  }

  dispatch_reorder {
    # ------------------------------------------------------------------------
    # Dispatch and reorder
    # ------------------------------------------------------------------------

    # One column of macros along the east edge, pins facing the logic on the
    # west. The directory fills the north end and the reorder buffer the
    # south end, which leaves the middle of both long edges to the decoder
    # and spine ports.
    set directory [instances_of fakeram7_256x32]
    set reorder   [instances_of fakeregfile_64x64]
    if {[llength $directory] != 4 || [llength $reorder] != 6} {
      error "dispatch_reorder: expected 4 fakeram7_256x32 and 6 fakeregfile_64x64"
    }

    set top $core_y1
    foreach inst $directory {
      lassign [master_size $inst] width height
      set top [expr {$top - [stack_step $height]}]
      place $inst [expr {$core_x1 - $width}] $top R0
    }

    set bottom $core_y0
    foreach inst $reorder {
      lassign [master_size $inst] width height
      place $inst [expr {$core_x1 - $width}] $bottom R0
      set bottom [expr {$bottom + [stack_step $height]}]
    }
  }

  ledger_top {
    # ------------------------------------------------------------------------
    # Top
    # ------------------------------------------------------------------------

    # The DR runs along the west edge. The lanes stand round the spine band
    # and the centre channel, mirrored so that every lane's ports face the
    # band and the centre.
    set margin 2.0
    set gap    12.0
    set dispatch [instances_of dispatch_reorder]
    set lanes    [instances_of book_lane]
    if {[llength $dispatch] != 1 || [llength $lanes] != 4} {
      error "ledger_top: expected 1 dispatch_reorder and 4 book_lane"
    }

    lassign [master_size $dispatch] dr_width dr_height
    lassign [master_size [lindex $lanes 0]] lane_width lane_height
    set die_x1 [ord::dbu_to_microns [$die xMax]]
    set die_y1 [ord::dbu_to_microns [$die yMax]]
    set need_x [expr {2 * $margin + $dr_width + 2 * $gap + 2 * $lane_width}]
    set need_y [expr {2 * $margin + $gap + 2 * $lane_height}]
    if {$need_x > $die_x1 + 0.001 || $need_y > $die_y1 + 0.001} {
      error "ledger_top: partitions need $need_x x $need_y um, die is $die_x1 x $die_y1"
    }

    # Each partition is placed from the snapped edge of its neighbour, and
    # the gap is kept 0.05 um short, so that snapping never widens a channel
    # past 12 um.
    place $dispatch $margin $margin R0
    set dr_box [$dispatch getBBox]

    set west  [expr {[ord::dbu_to_microns [$dr_box xMax]] + $gap - 0.05}]
    set east  [expr {$west + $lane_width + $gap - 0.05}]
    set south [ord::dbu_to_microns [$dr_box yMin]]
    set north [expr {$south + $lane_height + $gap - 0.05}]
    foreach inst $lanes {
      if {![regexp {u_lane(\d+)$} [$inst getName] -> index]} {
        error "ledger_top: lane instance [$inst getName] has no index"
      }
      switch $index {
        0 { place $inst $west $north R0 }
        1 { place $inst $east $north MY }
        2 { place $inst $west $south MX }
        3 { place $inst $east $south R180 }
      }
    }
  }
}
