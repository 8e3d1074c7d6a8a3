# ============================================================================
# cts.tcl
# Clock tree structure of the partitions and the top
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so it is estimated with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Every SRAM is clocked through a gate of its own. Left on the clock net,
# the gates would be balanced as sinks, and each SRAM would then be clocked
# a gate's delay after the registers round it. Their clock pins leave the
# net here, and post_cts.tcl hangs each one a level higher, on the input
# net of a leaf buffer. Each gate is moved beside its SRAM's clock pin
# first, and the tree step legalises it.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_gates {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set macro_pin {}
  foreach load [$gated getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] && [string match fake* [$master getName]]} {
      lappend macro_pin $load
    }
  }
  if {![llength $macro_pin]} {
    continue
  }
  if {[llength $macro_pin] != 1 || [llength [$gated getITerms]] != 2} {
    error "cts: [$gate getName] drives [llength [$gated getITerms]] pins, an SRAM gate drives one SRAM clock pin alone"
  }
  $iterm disconnect

  # Beside the pin, outside the SRAM's halo
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set macro_box [[$macro_pin getInst] getBBox]
  set step      [ord::microns_to_dbu 2.0]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $step - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $step}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  lappend ::macro_gates $gate
}

# Every SRAM clock pin must have a gate of its own
set macro_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        incr macro_pins
      }
    }
  }
}
if {[llength $::macro_gates] != $macro_pins} {
  error "cts: [llength $::macro_gates] SRAM gates found for $macro_pins SRAM clock pins"
}
puts "Clock tree: [llength $::macro_gates] SRAM gates off [$clock_net getName]"

if {$::env(DESIGN_NAME) ne "ledger_top"} {
  # --------------------------------------------------------------------------
  # Partition register tree
  # --------------------------------------------------------------------------

  # Port budgets count from the mean arrival, so the skew bound of 25 ps
  # keeps every port register within 30 ps of it. The flow's tree step reads
  # its options from CTS_ARGS after this hook.
  set buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  if {[info exists ::env(LEDGER_CTS_BUFFERS)]} {
    set buffers $::env(LEDGER_CTS_BUFFERS)
  }
  set ::env(CTS_ARGS) [list \
    -root_buf                     BUFx16f_ASAP7_75t_L \
    -buf_list                     $buffers \
    -sink_clustering_size         24 \
    -sink_clustering_max_diameter 30 \
    -max_skew                     25 {*}[expr {[info exists ::env(LEDGER_CTS_EXTRA)] ? $::env(LEDGER_CTS_EXTRA) : ""}]]
  return
}

# ----------------------------------------------------------------------------
# Top trunk
# ----------------------------------------------------------------------------

# Over a partition the top has only M7, so the clock runs from its port on
# the north edge down the west channel to the spine band, where every sink
# lies: the DR's clock pin beside the channel, the lanes' pins on the band's
# edges and the top's own registers in it.
set port      [$block findBTerm clk]
set port_box  [$port getBBox]
set channel_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [$port_box yMin]

# Band centre, between the north and the south lanes
set die_y        [[$block getDieArea] yMax]
set south_top    0
set north_bottom $die_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "book_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $die_y / 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top    [expr {max($south_top, [$box yMax])}]
  }
}
set band_y [expr {($south_top + $north_bottom) / 2}]

# Every sink moves onto the band net behind the trunk
set clock_net [$port getNet]
set band_net  [odb::dbNet_create $block clk_band]
$band_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm connect $band_net
}

# Repeaters from the port down to the band, 70 um apart, the last one at
# the band. They are kept out of repair, which would size them as data.
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set step   [ord::microns_to_dbu 70]
set count  [expr {1 + int(ceil(double($port_y - $band_y) / $step))}]
set driven $clock_net
for {set index 1} {$index <= $count} {incr index} {
  set buffer [odb::dbInst_create $block $master clk_trunk_$index]
  [$buffer findITerm A] connect $driven
  if {$index == $count} {
    set driven $band_net
    set y      $band_y
  } else {
    set driven [odb::dbNet_create $block clk_trunk_$index]
    $driven setSigType CLOCK
    set y [expr {$port_y - [ord::microns_to_dbu 1] - ($index - 1) * $step}]
  }
  [$buffer findITerm Y] connect $driven
  $buffer setLocation $channel_x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells clk_trunk_$index]
}
puts "Clock tree: trunk of $count repeaters from [ord::dbu_to_microns $port_y] um down to the band at [ord::dbu_to_microns $band_y] um"

# ----------------------------------------------------------------------------
# Band tree
# ----------------------------------------------------------------------------

# The band tree balances the partitions' clock pins against the insertion
# delay that their views give, and the top's registers within 25 ps.
set ::env(CTS_ARGS) [list \
  -clk_nets                     clk_band \
  -root_buf                     BUFx16f_ASAP7_75t_L \
  -buf_list                     {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 30 \
  -max_skew                     25]
