# ============================================================================
# spine_place.tcl
# Holds the spine registers, merges and agent at their ports
# ============================================================================

# Global placement leaves the return merge gates and both crossbar
# registers wherever their nets balance, and in the band that costs
# horizontal tracks: a merge gate away from its lane pins, or a register or
# agent cell on the wrong side of the lane ports, makes a wire turn back
# along the band. They are set at their ports and held FIRM while global
# placement puts the rest round them, and released before repair.
set block [ord::get_db_block]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus FIRM
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Net behind any buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc logic_driver {net} {
  set net [source_net $net]
  return [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
}

proc gate_inputs {gate} {
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [source_net [$iterm getNet]]
    }
  }
  return $nets
}

# Mean x of the lane result pins that feed a gate, through any buffers
proc lane_pin_x {gate} {
  set sum   0
  set count 0
  foreach net [gate_inputs $gate] {
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [$other isOutputSignal]} {
        incr sum [lindex [centre_of [$other getBBox]] 0]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}

# ----------------------------------------------------------------------------
# Band and partition pins
# ----------------------------------------------------------------------------

set lanes {}
set dispatch NULL
foreach inst [$block getInsts] {
  if {[regexp {u_lane(\d)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {[[$inst getMaster] getName] eq "dispatch_reorder"} {
    set dispatch $inst
  }
}
set band_top    [[[dict get $lanes 0] getBBox] yMin]
set band_middle [expr {([[[dict get $lanes 2] getBBox] yMax] + [[[dict get $lanes 0] getBBox] yMin]) / 2}]
set channel_x   [expr {([[$dispatch getBBox] xMax] + [[[dict get $lanes 0] getBBox] xMin]) / 2}]
set row_height  [[lindex [$block getRows] 0] getBBox]
set row_height  [$row_height dy]

# ----------------------------------------------------------------------------
# Return merges and return register
# ----------------------------------------------------------------------------

# The first gate of each result bit sits at the pins of lanes 1 and 3 and
# the second at those of lanes 0 and 2. The return registers, which are
# wider, stand west of them in bit order, from 30 um west of the request
# pins of lanes 0 and 2 up to their result pins, where only spine wires
# pass.
proc pin_span {lane pattern} {
  set xs {}
  foreach iterm [$lane getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend xs [lindex [centre_of [$iterm getBBox]] 0]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
lassign [pin_span [dict get $lanes 0] {req*\[*}] request_x0 request_x1
lassign [pin_span [dict get $lanes 0] {rsp*\[*}] result_x0 result_x1
set register_x0    [expr {$request_x0 - [ord::microns_to_dbu 30.0]}]
set register_scale [expr {double($result_x0 - $register_x0) / ($result_x1 - $result_x0)}]
set moved 0
foreach flop [$block getInsts] {
  if {![regexp {^u_return\d\.return_result\\?\[} [$flop getName]]} {
    continue
  }
  set last [logic_driver [[$flop findITerm D] getNet]]
  if {$last eq "NULL" || [$last findITerm C] eq "NULL"} {
    continue
  }
  set first  [logic_driver [[$last findITerm C] getNet]]
  set west_x [lane_pin_x $last]
  set east_x [expr {$first eq "NULL" ? -1 : [lane_pin_x $first]}]
  if {$west_x < 0 || $east_x < 0} {
    continue
  }
  set y [expr {$band_middle + ($moved % 8 - 3.5) * $row_height}]
  move_centre $first $east_x $y
  move_centre $last  $west_x $y
  move_centre $flop  [expr {$register_x0 + ($west_x - $result_x0) * $register_scale}] [expr {2 * $band_middle - $y}]
  incr moved
}

# ----------------------------------------------------------------------------
# Forward register
# ----------------------------------------------------------------------------

# Each forward flop and the inverter behind it stand in the west channel
# level with the DR pin that feeds the flop, but no lower than 1 um above
# the band, so that the lanes' net runs east only and the band's mouth
# stays free.
set forward 0
foreach flop [$block getInsts] {
  if {![regexp {^u_forward\d\.} [$flop getName]] || [$flop findITerm D] eq "NULL"} {
    continue
  }
  set source_y {}
  set net [source_net [[$flop findITerm D] getNet]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $dispatch} {
      set source_y [lindex [centre_of [$iterm getBBox]] 1]
    }
  }
  if {$source_y eq {}} {
    continue
  }
  set source_y [expr {max($source_y, $band_top + $row_height * 4)}]
  move_centre $flop $channel_x $source_y
  set output [$flop findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        move_centre $inst $channel_x $source_y
      }
    }
  }
  incr forward
}

# ----------------------------------------------------------------------------
# Configuration agent
# ----------------------------------------------------------------------------

# The agent's results join the first merge gates, so it stands east of
# them, from the result pins of lanes 1 and 3 to 82 um past their last
# port. Its registers are spread over the band rows there, which reach
# across the band only where no spine wire runs.
set agent_x0 [expr {[lindex [pin_span [dict get $lanes 1] {rsp*\[*}] 1] + [ord::microns_to_dbu 4.0]}]
set agent_x1 [expr {[lindex [pin_span [dict get $lanes 1] {r*\[*}] 1] + [ord::microns_to_dbu 82.0]}]
set agent_flops {}
foreach flop [$block getInsts] {
  if {[string match u_agent.* [$flop getName]]} {
    lappend agent_flops $flop
  }
}
set columns  32
set lines    [expr {([llength $agent_flops] + $columns - 1) / $columns}]
set x_step   [expr {($agent_x1 - $agent_x0) / $columns}]
set y_step   [expr {$row_height * 40 / max($lines, 1)}]
set index 0
foreach flop $agent_flops {
  set x [expr {$agent_x0 + ($index % $columns + 0.5) * $x_step}]
  set y [expr {$band_middle + ($index / $columns - ($lines - 1) / 2.0) * $y_step}]
  move_centre $flop $x $y
  incr index
}

puts "spine place: [llength $agent_flops] agent flops from x [ord::dbu_to_microns $agent_x0] um, $moved result bits at their lane pins, $forward forward flops in the west channel"
