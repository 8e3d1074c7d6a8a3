# ============================================================================
# post_cts.tcl
# SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM gates onto the register tree
# ----------------------------------------------------------------------------

# Midway between early and late at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene WC -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2.0}
}

# A level that sets LEDGER_SRAM_BUFFERS gives each SRAM gate a tree buffer of
# its own beside it. Elsewhere each gate is hung on a leaf buffer's input.
if {[info exists ::env(LEDGER_SRAM_BUFFERS)]} {
  source [file join [file dirname [info script]] sram_clock.tcl]
} else {
  # Leaf buffers drive flip-flop clock pins and are reached from the clock
  # port through buffers alone. The walk stops at clock gates, so that an
  # SRAM gate is never hung on another gate's branch.
  proc free_leaves {root_net} {
    set leaves  {}
    set pending [list $root_net]
    while {[llength $pending]} {
      set net     [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set is_leaf 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$load getMTerm] getName] eq "CLK"} {
          set is_leaf 1
        }
      }
      if {$is_leaf && [$net getFirstOutput] ne "NULL"} {
        lappend leaves [[$net getFirstOutput] getInst]
      }
    }
    return $leaves
  }

  set clock_port [$block findBTerm clk]
  set leaves     [free_leaves [$clock_port getNet]]
  if {[llength $::macro_gates] && ![llength $leaves]} {
    error "post_cts: no leaf buffer of the register tree found"
  }

  # Each SRAM gate takes the clock from the input net of the leaf buffer
  # nearest it, in place of a leaf buffer of its own, so that its SRAM is
  # clocked with the registers round it, later only by the gate's delay less
  # the leaf buffer's.
  foreach gate $::macro_gates {
    lassign [$gate getLocation] gate_x gate_y
    set nearest {}
    set best    {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq {} || $distance < $best} {
        set best    $distance
        set nearest $leaf
      }
    }
    set feed [[$nearest findITerm A] getNet]
    [$gate findITerm CLK] connect $feed
    puts [format "Clock tree: %s on %s, %.1f um from %s" [$gate getName] [$feed getName] [ord::dbu_to_microns $best] [$nearest getName]]
  }

  # Every SRAM gate must trace back to the clock port through buffers only
  foreach gate $::macro_gates {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne [$clock_port getNet]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "post_cts: [$gate getName] is clocked through [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins against their insertion
# ----------------------------------------------------------------------------

# A partition's registers must arrive with the top's, so its pin is due one
# partition insertion (from that partition's own clock report) before the
# top's mean. A pin that is early gets a chain of buffers, one for each
# stage rounded, and one that is late moves up to its driver's input. With
# one buffer at most the lanes stayed 25 to 40 ps early, and flat timing of
# a rebuilt top read hold at FF 5.4 ps short on the decoder inputs and
# 2.7 ps short on scan_in[20], where the views met it by more than 30 ps.
if {$::env(DESIGN_NAME) eq "ledger_top"} {
  set partitions {}
  set total      0.0
  set count      0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    if {$master in {book_lane dispatch_reorder}} {
      lappend partitions $pin
    } else {
      set total [expr {$total + [slow_arrival $pin]}]
      incr count
    }
  }
  set mean  [expr {$total / $count}]
  set stage 15.0
  set index 0
  foreach pin $partitions {
    set inst   [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    set report [open [file join [file dirname [file dirname $::env(WORK_HOME)]] $master clock func_slow.tsv]]
    set fields [split [lindex [split [string trim [read $report]] \n] end] \t]
    close $report
    set insertion [lindex $fields 5]
    set early     [expr {$mean - [slow_arrival $pin] - $insertion}]
    set iterm     [$inst findITerm clk]
    if {$early > $stage / 2} {
      lassign [$iterm getAvgXY] found x y
      for {set stages [expr {round($early / $stage)}]} {$stages > 0} {incr stages -1} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clkpartition_buf_$index]
        set net    [odb::dbNet_create $block clkpartition_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
      }
    } elseif {$early < -$stage / 2} {
      set driver [[$iterm getNet] getFirstOutput]
      $iterm connect [[[$driver getInst] findITerm A] getNet]
    }
    puts [format "Clock tree: %s %.1f ps early against the top's mean of %.1f ps" [$inst getName] $early $mean]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Placement's repair can remap the buffer of an input port into the logic
# behind it, and sign-off wants a buffer between every switching port and
# its logic. A port that drives anything but one buffer, hold buffer or
# inverter gets a buffer of its own again, beside the port.
proc buffer_input_ports {block} {
  set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell [$port_master getName] -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "Port buffers: [$bterm getName] buffered again in front of [llength $loads] cells"
  }
}
buffer_input_ports $block

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LEDGER_SDC_FILE)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

# The repair can remap a port buffer again (the lane's rsp1_grant), so the
# ports are checked once more after it.
buffer_input_ports $block
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
