# ============================================================================
# spine_netlist.tcl
# Regroups return merges and forward polarity for the band
# ============================================================================

# ----------------------------------------------------------------------------
# Return merges
# ----------------------------------------------------------------------------

# Synthesis builds each return register input as two AND-OR gates in a
# chain, and for some bits puts lanes 0 and 2 in the first gate, so that
# the result runs east to the second gate and back. The product terms are
# moved between the two gates, which keeps their OR: the first gate takes
# the terms of lanes 1 and 3 and the agent, and sits at their ports; the
# second takes lanes 0 and 2 and its chain input, and sits at theirs.
set block [ord::get_db_block]

# Product terms of each gate master, as input pin groups
set ::term_slots {
  AO221x1 {{A1 A2} {B1 B2}}
  AO221x2 {{A1 A2} {B1 B2}}
  AO222x2 {{A1 A2} {B1 B2} {C1 C2}}
  AO22x1  {{A1 A2} {B1 B2}}
  AO22x2  {{A1 A2} {B1 B2}}
  AO32x1  {{A1 A2 A3} {B1 B2}}
  AO32x2  {{A1 A2 A3} {B1 B2}}
  AO33x2  {{A1 A2 A3} {B1 B2 B3}}
  AO332x1 {{A1 A2 A3} {B1 B2 B3} {C1 C2}}
  AO332x2 {{A1 A2 A3} {B1 B2 B3} {C1 C2}}
}

proc gate_kind {inst} {
  return [lindex [split [[$inst getMaster] getName] _] 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Lane index of the partition output that drives a net, or -1
proc lane_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [regexp {u_lane(\d)$} [$inst getName] -> index]} {
      if {[$iterm isOutputSignal] && [string match rsp* [[$iterm getMTerm] getName]]} {
        return $index
      }
    }
  }
  return -1
}

# Whether a net reaches a lane request pin
proc lane_of_request {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]] && [string match req* [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# Distinct nets of each product term of a gate
proc gate_terms {inst} {
  set terms {}
  foreach slot [dict get $::term_slots [gate_kind $inst]] {
    set nets {}
    foreach pin $slot {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        return {}
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    lappend terms $nets
  }
  return $terms
}

# Fills each slot from its term, repeating the term's last net
proc wire_terms {inst terms} {
  foreach slot [dict get $::term_slots [gate_kind $inst]] nets $terms {
    foreach pin $slot {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [lindex $nets [expr {min([lsearch -exact $slot $pin], [llength $nets] - 1)}]]
    }
  }
}

# Slot widths of a gate, widest first, with their positions
proc slot_order {inst} {
  set order {}
  set index 0
  foreach slot [dict get $::term_slots [gate_kind $inst]] {
    lappend order [list $index [llength $slot]]
    incr index
  }
  return [lsort -integer -decreasing -index 1 $order]
}

# Places terms into a gate's slots, widest terms into widest slots
proc assign_terms {inst terms} {
  set slots [slot_order $inst]
  if {[llength $terms] != [llength $slots]} {
    return {}
  }
  set sorted [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $terms]
  set placed [lrepeat [llength $slots] {}]
  foreach slot $slots term $sorted {
    lassign $slot index width
    if {[llength $term] > $width} {
      return {}
    }
    lset placed $index $term
  }
  return $placed
}

set regrouped 0
set skipped   {}
foreach flop [$block getInsts] {
  if {![regexp {^u_return\d\.return_result\\?\[} [$flop getName]]} {
    continue
  }
  set last [driver_of [[$flop findITerm D] getNet]]
  if {$last eq "NULL" || ![dict exists $::term_slots [gate_kind $last]] || [$last findITerm C] eq "NULL"} {
    lappend skipped [$flop getName]
    continue
  }
  set chain_net [[$last findITerm C] getNet]
  set first     [driver_of $chain_net]
  if {$first eq "NULL" || ![dict exists $::term_slots [gate_kind $first]] || [llength [$chain_net getITerms]] != 2} {
    lappend skipped [$flop getName]
    continue
  }

  # Lanes 0 and 2 go to the last gate, everything else to the first.
  set west {}
  set east {}
  foreach term [concat [gate_terms $first] [gate_terms $last]] {
    set lanes {}
    foreach net $term {
      set lane [lane_of $net]
      if {$lane >= 0} {
        lappend lanes $lane
      }
    }
    if {[llength $lanes] > 1} {
      set west {}
      break
    }
    if {$lanes eq {0} || $lanes eq {2}} {
      lappend west $term
    } else {
      lappend east $term
    }
  }
  set first_terms [assign_terms $first $east]
  set last_terms  [assign_terms $last $west]
  if {[llength $west] != 2 || $first_terms eq {} || $last_terms eq {}} {
    lappend skipped [$flop getName]
    continue
  }
  wire_terms $first $first_terms
  wire_terms $last  $last_terms
  incr regrouped
}

puts "spine netlist: $regrouped result bits regrouped by lane pair, [llength $skipped] left as synthesized"
if {$skipped ne {}} {
  puts "spine netlist: left as synthesized: [lrange $skipped 0 9]"
}

# ----------------------------------------------------------------------------
# Forward polarity
# ----------------------------------------------------------------------------

# Each forward flop drives the lanes through an inverter, but the agent's
# gates take its inverted output straight, so two wires per bit ran the
# length of the band. The agent's loads move behind a second inverter on
# the lanes' net, and one wire per bit remains.
set inverted 0
foreach flop [$block getInsts] {
  if {![regexp {^u_forward\d\.request\\?\[} [$flop getName]] || [$flop findITerm QN] eq "NULL"} {
    continue
  }
  set flop_net [[$flop findITerm QN] getNet]
  if {$flop_net eq "NULL"} {
    continue
  }
  set lane_inverter NULL
  set others {}
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [lane_of_request [[$inst findITerm Y] getNet]]} {
      set lane_inverter $inst
    } else {
      lappend others $iterm
    }
  }
  if {$lane_inverter eq "NULL" || $others eq {}} {
    continue
  }
  set lane_net [[$lane_inverter findITerm Y] getNet]
  set agent_net [odb::dbNet_create $block "[$lane_net getName]_agent"]
  set inverter  [odb::dbInst_create $block [$lane_inverter getMaster] "[$lane_inverter getName]_agent"]
  [$inverter findITerm A] connect $lane_net
  [$inverter findITerm Y] connect $agent_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $agent_net
  }
  incr inverted
}
puts "spine netlist: $inverted forward bits give the agent its own inverter behind the lanes' net"
