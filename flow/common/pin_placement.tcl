# ============================================================================
# pin_placement.tcl
# Port placement by level, facing each neighbour
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# A partition's ports get ranges and orders here, and the flow's place_pins
# puts them on the layers that the level's settings give, once the cells
# have a first placement. The top's ports are placed outright.

# Port names matching each pattern in turn, bits in ascending order
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "pin_placement: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc edge_group {edge from to args} {
  set_io_pin_constraint -region $edge:[format %.3f $from]-[format %.3f $to] \
    -pin_names [port_names {*}$args] -group -order
}

proc edge_range {edge from to args} {
  set_io_pin_constraint -region $edge:[format %.3f $from]-[format %.3f $to] \
    -pin_names [port_names {*}$args]
}

# A partition keeps the pins of its release at every speed grade. At the
# released grade the pin placer puts them from the ranges below and the
# released netlist, which gives exactly those pins. At another grade the
# netlist differs, and the placer moved 1,162 of the DR's 1,183 pins, so
# each pin is placed where the partition's pin file says and no range is
# set, and the flow's place_pins finds nothing left to place.
# The four-level derivative keeps the lanes' band pins too, from pin files
# written for its outlines by scripts/derived_pins.py.
set grade    [expr {[info exists ::env(LEDGER_GRADE)] ? $::env(LEDGER_GRADE) : 976}]
set levels   [expr {[info exists ::env(LEDGER_LEVELS)] ? $::env(LEDGER_LEVELS) : 3}]
set pin_file [file join [file dirname [info script]] .. pins $::env(DESIGN_NAME)[expr {$levels == 4 ? "_levels4" : ""}].pins]
set pinned   0
if {$::env(DESIGN_NAME) ne "ledger_top" && ($grade ne "976" || $levels == 4)} {
  if {![file exists $pin_file]} {
    error "pin_placement: no pin file $pin_file for grade $grade"
  }
  set source [open $pin_file]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line name layer x y pin_width pin_height
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin_placement: $name of $pin_file is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] -force_to_die_boundary
    incr pinned
  }
  close $source
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      error "pin_placement: [$bterm getName] has no place in $pin_file"
    }
  }
  puts "pin_placement: $pinned pins from $pin_file"
}

switch [expr {$pinned ? "pinned" : $::env(DESIGN_NAME)}] {

  pinned {
  }

  book_lane {
    # ------------------------------------------------------------------------
    # Book lane
    # ------------------------------------------------------------------------

    # The lane is drawn as the north-west copy: the band lies south and the
    # centre east. Along the east half of the south edge the ports run from
    # the forward registers' end to the arbiter's end, and the mirrored
    # copies line up bit for bit across the band for the pair merges.
    set start [expr {$width / 2.0}]
    set end   [expr {$width - 2.0}]
    set step  [expr {($end - $start) / 100.0}]

    edge_group bottom $start                        [expr {$start + 2 * $step}]  clk rst_n
    edge_group bottom [expr {$start + 2 * $step}]   [expr {$start + 38 * $step}] req0_valid req0_data* req1_valid req1_data*
    edge_group bottom [expr {$start + 38 * $step}]  [expr {$start + 40 * $step}] req0_credit req1_credit
    edge_group bottom [expr {$start + 40 * $step}]  [expr {$start + 98 * $step}] rsp0_valid rsp0_data* rsp1_valid rsp1_data*
    edge_group bottom [expr {$start + 98 * $step}]  $end                         rsp0_grant rsp1_grant

    # Scan ports leave by the outer edge, which is a top edge in every copy.
    edge_group top [expr {$width * 0.375}] [expr {$width * 0.5}] scan_en scan_in* scan_out*
  }

  dispatch_reorder {
    # ------------------------------------------------------------------------
    # Dispatch and reorder
    # ------------------------------------------------------------------------

    # Decoder and spine windows are centred on the spine band. The directory
    # above and the reorder buffer below leave 33 um of the east edge free.
    # A pin group keeps to one layer at two tracks a pin, which the spine
    # and retire buses overfill, so they are held to their ranges only.
    set spine [expr {$height / 2.0}]

    edge_group left  $spine                 [expr {$spine + 24.0}] dec0_valid dec0_event* dec0_credit
    edge_group left  [expr {$spine - 24.0}] $spine                 dec1_valid dec1_event* dec1_credit

    edge_range right [expr {$spine + 0.8}]  [expr {$spine + 16.4}] fwd0_valid fwd0_target* fwd0_req* fwd0_credit* fwd1_valid fwd1_target* fwd1_req* fwd1_credit*
    edge_range right [expr {$spine - 16.4}] [expr {$spine - 0.2}]  rtn0_valid rtn0_result* rtn1_valid rtn1_result*
    place_pin -pin_name clk   -layer M4 -location [list $width $spine]                 -pin_size {0.24 0.024} -force_to_die_boundary
    place_pin -pin_name rst_n -layer M4 -location [list $width [expr {$spine + 0.48}]] -pin_size {0.24 0.024} -force_to_die_boundary

    # Retire records leave southward, toward the trigger block.
    edge_range bottom 1.0 [expr {$width - 1.0}] ret0_valid ret0_record* ret0_credit ret1_valid ret1_record* ret1_credit

    edge_group top [expr {$width / 2.0}] [expr {$width - 1.0}] scan_en scan_in* scan_out*
  }

  ledger_top {
    # ------------------------------------------------------------------------
    # Top
    # ------------------------------------------------------------------------

    # Every port that joins a partition pin straight is put on the nearest
    # die edge opposite that pin, on its layer and track, so that the wire
    # is a short straight run. Its net is kept from repair, because the top
    # has no rows beside its edges and a buffer would land in a channel far
    # away. The partitions drive and buffer these ports themselves.
    set placed   {}
    set straight {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set mterm  [$iterm getMTerm]
        set shape  [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer  [[$shape getTechLayer] getName]
        set bbox   [$iterm getBBox]
        set x      [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y      [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        set toward [list [list west $x] [list east [expr {$width - $x}]] \
                         [list south $y] [list north [expr {$height - $y}]]]
        set side   [lindex [lsort -real -index 1 $toward] 0 0]
        dict set placed [$bterm getName] [list $side $layer $x $y]
        if {[llength [$net getITerms]] == 1} {
          dict set straight [$bterm getName] $net
        }
        break
      }
    }

    # The top's own chains and scan_en use the mouths of the centre channel,
    # where the top's registers and repeaters have rows: the chains on the
    # south edge, east of the retire ports, and scan_en on the north edge.
    # The DR's chains stay opposite its pins on the north edge, which the
    # loop above has chosen.
    set lane_boxes {}
    foreach inst [$block getInsts] {
      if {[regexp {u_lane([01])$} [$inst getName] -> index]} {
        dict set lane_boxes $index [$inst getBBox]
      }
    }
    set centre [ord::dbu_to_microns [expr {([[dict get $lane_boxes 0] xMax] + [[dict get $lane_boxes 1] xMin]) / 2}]]
    set scan_pitch 0.48
    set names [port_names {scan_in\[2[0-3]\]} {scan_out\[2[0-3]\]}]
    set first [expr {$centre - ([llength $names] - 1) * $scan_pitch / 2.0}]
    set index 0
    foreach name $names {
      dict set placed $name [list south M5 [expr {$first + $index * $scan_pitch}] 0]
      dict unset straight $name
      incr index
    }
    dict set placed scan_en [list north M5 $centre $height]

    # Clock and reset enter at the west channel, which carries the trunk
    # from the north edge down to the spine.
    set channel {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "dispatch_reorder"} {
        set channel [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + 6.0}]
      }
    }
    dict set placed clk   [list north M5 [expr {$channel - 1.0}] $height]
    dict set placed rst_n [list north M5 [expr {$channel + 1.0}] $height]

    foreach name [dict keys $placed] {
      lassign [dict get $placed $name] side layer x y
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set wire       [ord::dbu_to_microns [$tech_layer getWidth]]
      switch $side {
        west  { place_pin -pin_name $name -layer $layer -location [list 0.12 $y] -pin_size [list 0.24 $wire] -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer $layer -location [list [expr {$width - 0.12}] $y] -pin_size [list 0.24 $wire] -force_to_die_boundary }
        south { place_pin -pin_name $name -layer $layer -location [list $x 0.12] -pin_size [list $wire 0.24] -force_to_die_boundary }
        north { place_pin -pin_name $name -layer $layer -location [list $x [expr {$height - 0.12}]] -pin_size [list $wire 0.24] -force_to_die_boundary }
      }
    }

    dict for {name net} $straight {
      $net setDoNotTouch 1
    }

    set missing {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
      }
    }
    if {$missing ne {}} {
      error "pin_placement: no place for [llength $missing] ports: [lrange $missing 0 9]"
    }
  }
}
