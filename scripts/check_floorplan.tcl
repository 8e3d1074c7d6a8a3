# ============================================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================================

set level    $::env(FLOORPLAN_LEVEL)
set root     $::env(LEDGER_ROOT)
set build    [expr {[info exists ::env(LEDGER_BUILD)] ? $::env(LEDGER_BUILD) : "$root/build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build/$level/flow/placed.def"}]

set passed 0
set failed 0

proc report {ok item detail} {
  global passed failed level
  if {$ok} {
    incr passed
    puts "PASS $level $item: $detail"
  } else {
    incr failed
    puts "FAIL $level $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Settings and layout
# ----------------------------------------------------------------------------

# The flow's settings are read from the level's config.mk, as make sees its
# plain assignments.
set settings {}
set config [open $root/flow/$level/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

if {![file exists $def_file]} {
  report 0 layout "no placed DEF at $def_file"
  finish
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ledger_top"} {
  foreach partition {book_lane dispatch_reorder} {
    read_lef $build/$partition/flow/results/asap7/$partition/base/$partition.lef
  }
}
read_def $def_file

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core after placement repair, as sign-off
# counts it on a layout. A partition is held to 54% within 1 point, the
# outline being set on whole rows.
if {$level ne "ledger_top"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilisation [expr {100.0 * $used / $core_area}]
  report [expr {abs($utilisation - 54.0) <= 1.0}] utilisation \
    [format "%.1f%% of %.0f um2 (target 54%% within 1 point)" $utilisation $core_area]
}

# ----------------------------------------------------------------------------
# Keep-outs and macro orientation
# ----------------------------------------------------------------------------

# No cell lies within a macro's row halo.
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders 0
set example   {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set x0 [expr {$x0 - $halo_x + 0.001}]
  set y0 [expr {$y0 - $halo_y + 0.001}]
  set x1 [expr {$x1 + $halo_x - 0.001}]
  set y1 [expr {$y1 + $halo_y - 0.001}]
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      incr intruders
      set example "[$inst getName] by [$macro getName]"
    }
  }
}
report [expr {$intruders == 0}] keep_out \
  "$intruders cells inside the $halo_x x $halo_y um halos of [llength $macros] macros $example"

# A memory's pins face the logic: in front of its pin edge lie at least
# 10 um of core free of other macros. The pins sit on the west edge of the
# master, so R0 and MX face west, MY and R180 east.
set facing_wall 0
set example     {}
foreach macro $macros {
  if {![string match fake* [[$macro getMaster] getName]]} {
    continue
  }
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  switch [$macro getOrient] {
    R0   - MX   { set front [list [expr {$x0 - 10.0}] $y0 $x0 $y1] }
    MY   - R180 { set front [list $x1 $y0 [expr {$x1 + 10.0}] $y1] }
    default     { set front {} }
  }
  set blocked [expr {$front eq {}}]
  if {!$blocked} {
    lassign $front fx0 fy0 fx1 fy1
    lassign [box_um $core] kx0 ky0 kx1 ky1
    if {$fx0 < $kx0 - 0.001 || $fx1 > $kx1 + 0.001} {
      set blocked 1
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 < $fx1 - 0.001 && $ox1 > $fx0 + 0.001 && $oy0 < $fy1 - 0.001 && $oy1 > $fy0 + 0.001} {
        set blocked 1
      }
    }
  }
  if {$blocked} {
    incr facing_wall
    set example "[$macro getName] ([$macro getOrient])"
  }
}
if {$level ne "ledger_top"} {
  report [expr {$facing_wall == 0}] macro_orientation "$facing_wall memories with pins not facing the logic $example"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Side and position of each port: west, east, south or north, and its
# centre in um.
proc port_place {bterm} {
  global width height
  set bbox [$bterm getBBox]
  set x [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2.0}]
  set y [expr {([um [$bbox yMin]] + [um [$bbox yMax]]) / 2.0}]
  set toward [list [list west $x] [list east [expr {$width - $x}]] \
                   [list south $y] [list north [expr {$height - $y}]]]
  return [list [lindex [lsort -real -index 1 $toward] 0 0] $x $y]
}

# Every port matching one of the patterns must pass the rule, which sees
# side, x and y.
proc check_ports {item rule args} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $args {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign [port_place $bterm] side x y
    if {![apply [list {side x y} [list expr $rule]] $side $x $y]} {
      lappend wrong [format "%s %s %.1f %.1f" $name $side $x $y]
    }
  }
  report [expr {$count > 0 && [llength $wrong] == 0}] pins/$item \
    "$count ports, [llength $wrong] misplaced [lrange $wrong 0 2]"
}

set centre_y [expr {$height / 2.0}]
switch $level {
  book_lane {
    check_ports band  {$side eq "south" && $x >= 0.5 * $::width} req* rsp* clk rst_n
    check_ports scan  {$side eq "north"} scan*
  }
  dispatch_reorder {
    check_ports decoder {$side eq "west" && abs($y - $::centre_y) <= 32.0} dec*
    check_ports retire  {$side eq "south"} ret*
    check_ports spine   {$side eq "east" && abs($y - $::centre_y) <= 18.0} fwd* rtn*
  }
  ledger_top {
    check_ports decoder {$side eq "west" && abs($y - $::centre_y) <= 32.0} dec*
    check_ports retire  {$side eq "south" && $x < 60.0} ret*
    # Clock and reset enter above the channel east of the DR.
    set ::channel 0.0
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "dispatch_reorder"} {
        set ::channel [um [[$macro getBBox] xMax]]
      }
    }
    check_ports clock   {$side eq "north" && $x >= $::channel && $x <= $::channel + 12.0} clk rst_n
    # Scan ports leave by the north edge, or by the south edge east of the
    # retire ports.
    check_ports scan    {$side eq "north" || ($side eq "south" && $x > 100.0)} scan*
  }
}

# ----------------------------------------------------------------------------
# Partitions at the top
# ----------------------------------------------------------------------------

if {$level eq "ledger_top"} {
  # Each lane is mirrored so that its ports face the band and the centre.
  set expected {0 R0 1 MY 2 MX 3 R180}
  set wrong {}
  foreach macro $macros {
    if {[regexp {u_lane(\d)$} [$macro getName] -> index]} {
      if {[$macro getOrient] ne [dict get $expected $index]} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
    }
  }
  report [expr {[llength $macros] == 5 && $wrong eq {}}] partition_orientation \
    "[llength $macros] partitions, wrong: $wrong"

  # Gaps between facing partitions are channels of at most 12 um. Each
  # partition's nearest neighbour to the east and to the north sets a
  # channel.
  set widest 0.0
  set overlaps 0
  foreach a $macros {
    lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
    set east  {}
    set north {}
    foreach b $macros {
      if {$a eq $b} {
        continue
      }
      lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
      set share_y [expr {$ay0 < $by1 && $by0 < $ay1}]
      set share_x [expr {$ax0 < $bx1 && $bx0 < $ax1}]
      if {$share_x && $share_y} {
        incr overlaps
      } elseif {$share_y && $bx0 >= $ax1} {
        lappend east [expr {$bx0 - $ax1}]
      } elseif {$share_x && $by0 >= $ay1} {
        lappend north [expr {$by0 - $ay1}]
      }
    }
    foreach gaps [list $east $north] {
      if {$gaps ne {}} {
        set widest [expr {max($widest, [lindex [lsort -real $gaps] 0])}]
      }
    }
  }
  report [expr {$overlaps == 0 && $widest <= 12.0 + 0.001}] channels \
    [format "widest gap %.3f um, %d overlaps" $widest $overlaps]

  # The die is square. The port buffers need rows between the core inset
  # and the partitions' halo: pieces of at least 3 um on the west, which
  # the tap step keeps, four rows on the south and one on the north.
  set inset [um [expr {[$core xMin] - [$die xMin]}]]
  set halo  [dict get $settings MACRO_ROWS_HALO_X]
  set x0 $width
  set y0 $height
  set x1 0.0
  set y1 0.0
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set west  [expr {$x0 - $inset - $halo}]
  set south [expr {$y0 - $inset - $halo}]
  set north [expr {$height - $y1 - $inset - $halo}]
  report [expr {abs($width - $height) < 0.001 && $west >= 3.0 && $south >= 4 * 0.27 && $north >= 0.27}] die \
    [format "%.3f x %.3f um, row room west %.2f, south %.2f, north %.2f um" $width $height $west $south $north]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Partitions route and offer power up to M6. The top routes signals up to
# M7 and keeps M8 and M9 for power.
set signal_top [expr {$level eq "ledger_top" ? "M7" : "M6"}]
set layer_order {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
set max_setting [dict get $settings MAX_ROUTING_LAYER]
report [expr {$max_setting eq $signal_top}] routing/setting "MAX_ROUTING_LAYER $max_setting, target $signal_top"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set name [[$shape getTechLayer] getName]
      if {[dict get $layer_order $name] > [dict get $layer_order $signal_top]} {
        lappend high_pins "[$bterm getName] $name"
      }
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} {
      set name [[$shape getTechLayer] getName]
      if {[dict get $layer_order $name] > [dict get $layer_order $signal_top]} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
report [expr {$high_pins eq {} && $high_wires eq {}}] routing/signals \
  "[llength $high_pins] ports and [llength $high_wires] nets above $signal_top [lrange $high_pins 0 2]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
if {$level eq "ledger_top"} {
  set supply_ok [expr {"M8" in $supply_layers && "M9" in $supply_layers}]
} else {
  set supply_ok [expr {"M6" in $supply_layers && "M7" ni $supply_layers && "M8" ni $supply_layers && "M9" ni $supply_layers}]
}
report $supply_ok routing/supply "grid on $supply_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Length of the chain from a scan input port to the scan output port of the
# same index, through scan flops (SI to QN) and buffers or inverters, or 0
# where it does not arrive. The search is breadth first, because a flop's
# output also feeds its logic.
proc chain_length {in_net out_name} {
  set queue   [list [list $in_net 0]]
  set visited [dict create [$in_net getId] 1]
  while {$queue ne {}} {
    lassign [lindex $queue 0] net flops
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [expr {max($flops, 1)}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set scan   [expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"}]
      set pass   [regexp {^(BUF|INV|HB)} [$master getName]]
      if {!$scan && !$pass} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $visited [$next getId]]} {
          dict set visited [$next getId] 1
          lappend queue [list $next [expr {$flops + $scan}]]
        }
      }
    }
  }
  return 0
}

proc scan_chains {indices} {
  global block
  set found 0
  set lengths {}
  foreach index $indices {
    set in_term [$block findBTerm "scan_in\[$index\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      lappend lengths 0
      continue
    }
    set length [chain_length [$in_term getNet] "scan_out\[$index\]"]
    lappend lengths $length
    if {$length > 0} {
      incr found
    }
  }
  return [list $found $lengths]
}

if {$level ne "ledger_top"} {
  lassign [scan_chains {0 1 2 3}] found lengths
  report [expr {$found == 4}] scan_chains \
    [expr {$found == 0 ? "not yet stitched (0 of 4 chains)" : "$found of 4 chains, flops per chain $lengths"}]
} else {
  # Each partition instance passes its four chains between top ports,
  # straight or through buffers.
  proc through_buffers {net forward} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
          continue
        }
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          set wanted [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$wanted && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    return $nets
  }

  set reach {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach net [through_buffers [$bterm getNet] [string match scan_in* $name]] {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] isBlock] && [string match [lindex [split $name \[] 0]* $pin]} {
          dict lappend reach [[$iterm getInst] getName] $pin
        }
      }
    }
  }
  set short {}
  foreach macro $macros {
    set pins [expr {[dict exists $reach [$macro getName]] ? [dict get $reach [$macro getName]] : {}}]
    set ins  [llength [lsearch -all $pins scan_in*]]
    set outs [llength [lsearch -all $pins scan_out*]]
    if {$ins != 4 || $outs != 4} {
      lappend short "[$macro getName] $ins/$outs"
    }
  }
  report [expr {$short eq {}}] scan_partitions "partitions without four chains at the ports: $short"

  lassign [scan_chains {20 21 22 23}] found lengths
  report [expr {$found == 4}] scan_chains \
    [expr {$found == 0 ? "top chains not yet stitched (0 of 4)" : "$found of 4 top chains, flops per chain $lengths"}]
}

finish
