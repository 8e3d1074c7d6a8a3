# ============================================================================
# sram_clock.tcl
# SRAM gates on clock buffers of their own
# ============================================================================

# Inner nets of the register tree, which drive tree buffers alone and are
# reached from the clock port through buffers
proc inner_nets {root_net} {
  set inner   {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers_only 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[string match BUF* [[$cell getMaster] getName]] && [[$cell findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$cell findITerm Y] getNet]
      } else {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      lappend inner $net
    }
  }
  return $inner
}

# Register mean at SS, against which the SRAM clock pins are placed
set clock_port    [$block findBTerm clk]
set inner         {}
set register_mean 0.0
if {[llength $::macro_gates]} {
  set inner [inner_nets [$clock_port getNet]]
  if {![llength $inner]} {
    error "post_cts: no inner net of the register tree found"
  }
  set register_total 0.0
  set register_count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      set register_total [expr {$register_total + [slow_arrival $pin]}]
      incr register_count
    }
  }
  set register_mean [expr {$register_total / $register_count}]
}

# Each SRAM gate is driven by a tree buffer of its own beside it, in the
# place of a leaf buffer. The buffer is fed from the inner net that brings
# the SRAM's clock pin nearest to 22 ps after the register mean at SS, each
# micron from the net counting as 0.1 ps, and its size is chosen with it.
# An inner net more than 20 um away feeds it through a tap of its own beside
# that net's nearest pin, so that the long wire loads no register. Gates
# hung on leaf buffers' inputs put up to 127 um of wire on those nets and
# delayed their registers by 30 ps.
#
# Nets more than 140 um away are passed over. Placement parasitics price
# such a wire 10 to 15 ps slower than the routed one, so the SRAMs that
# they fed came about 4 ps after the register mean, not 12 to 16. At 110 um
# the far corner macro found only a leaf-level net and came 78 ps late.
set sram_lag     [expr {[info exists ::env(LEDGER_SRAM_LAG)] ? $::env(LEDGER_SRAM_LAG) : 22.0}]
set wire_weight  0.1
set reach        [ord::microns_to_dbu 20]
set farthest     [ord::microns_to_dbu 140]
set tries        12
set sram_sizes   [lmap name {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
set tap_master   [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::sram_buffers {}
set index 0
estimate_parasitics -placement
foreach gate $::macro_gates {
  set buffer [odb::dbInst_create $block [lindex $sram_sizes 0] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net

  # Beside the gate, away from its SRAM
  lassign [$gate getLocation] gate_x gate_y
  set macro_pin {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro_pin $load
    }
  }
  set step [ord::microns_to_dbu 0.5]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  if {$gate_x < $pin_x} {
    set x [expr {$gate_x - $step - [[lindex $sram_sizes end] getWidth]}]
  } else {
    set x [expr {$gate_x + [[$gate getMaster] getWidth] + $step}]
  }
  $buffer setLocation $x $gate_y
  $buffer setPlacementStatus PLACED

  # Tap and its net, kept only where the chosen net is out of reach
  set tap     [odb::dbInst_create $block $tap_master clkbuf_sram_tap_$index]
  set tap_net [odb::dbNet_create $block clknet_sram_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $tap setPlacementStatus PLACED

  # Nearest inner nets by their nearest pin
  set candidates {}
  foreach feed $inner {
    set nearest {}
    foreach iterm [$feed getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $gate_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest  $distance
        set tap_x    $pin_x
        set tap_y    $pin_y
      }
    }
    if {$nearest > $farthest} {
      continue
    }
    lappend candidates [list $nearest $feed $tap_x $tap_y]
  }
  if {![llength $candidates]} {
    error "post_cts: no inner net of the tree within 110 um of [$gate getName]"
  }

  set sram_pin [get_pins [$macro_pin getName]]
  set best     {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]] {
    lassign $candidate distance feed tap_x tap_y
    if {$distance > $reach} {
      $tap setLocation $tap_x $tap_y
      [$tap findITerm A] connect $feed
      [$buffer findITerm A] connect $tap_net
    } else {
      [$tap findITerm A] disconnect
      [$buffer findITerm A] connect $feed
    }
    foreach size $sram_sizes {
      $buffer swapMaster $size
      estimate_parasitics -placement
      set lag   [expr {[slow_arrival $sram_pin] - $register_mean}]
      set score [expr {abs($lag - $sram_lag) + $wire_weight * [ord::dbu_to_microns $distance]}]
      if {$best eq {} || $score < [lindex $best 0]} {
        set best [list $score $candidate $size $lag]
      }
    }
  }
  lassign $best score candidate size lag
  lassign $candidate distance feed tap_x tap_y
  $buffer swapMaster $size
  if {$distance > $reach} {
    $tap setLocation $tap_x $tap_y
    [$tap findITerm A] connect $feed
    [$buffer findITerm A] connect $tap_net
    set through "through clkbuf_sram_tap_$index "
  } else {
    [$buffer findITerm A] connect $feed
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    set through ""
  }
  lappend ::sram_buffers $buffer
  puts [format "Clock tree: %s on clkbuf_sram_%d (%s) %sfrom %s, %.1f um away, SRAM clock %+.1f ps from the register mean at SS" \
    [$gate getName] $index [$size getName] $through [$feed getName] [ord::dbu_to_microns $distance] $lag]
  incr index
}
estimate_parasitics -placement

# Every SRAM gate must be driven by its own buffer alone, that buffer by an
# inner net or by a tap of its own on one, and trace back to the clock port
# through buffers only
foreach gate $::macro_gates buffer $::sram_buffers {
  set net [[$gate findITerm CLK] getNet]
  if {[llength [$net getITerms]] != 2 || [[$net getFirstOutput] getInst] ne $buffer} {
    error "post_cts: [$gate getName] does not have a clock buffer of its own"
  }
  set feed [[$buffer findITerm A] getNet]
  if {$feed ni $inner} {
    set driver [$feed getFirstOutput]
    if {[llength [$feed getITerms]] != 2 || $driver eq "NULL" || [[[$driver getInst] findITerm A] getNet] ni $inner} {
      error "post_cts: [$buffer getName] is fed from neither an inner net of the tree nor a tap of its own"
    }
  }
  while {$net ne [$clock_port getNet]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "post_cts: [$gate getName] is clocked through [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
