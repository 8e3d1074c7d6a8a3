# ============================================================================
# changes.tcl
# Lane identity revision with a new cell, for the frozen check
# ============================================================================

# This list must fail sign-off. It makes the identity change of
# lane_revision on the same nets, but forms register_high_n with a new NAND2
# in place of the fill cell of its width nearest the gate that drives
# _10483_, not with a spare, so that the base layers change.

set block [ord::get_db_block]

spare aoi21 ask_1_n           {A1 eco_register_zero A2 _10561_ B _10596_}     {Y eco_ask_1_n}
spare inv   ask_1             {A eco_ask_1_n}                                  {Y eco_ask_1}
foreach iterm [[$block findNet _10596_] getITerms] {
  if {[$iterm isInputSignal]} {
    set load [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    disconnect $load $pin
    connect    $load $pin eco_ask_1
  }
}
spare nand2 register_low_n    {A _00146_ B _00147_}                            {Y eco_register_low_n}
spare nor2  register_zero     {A eco_register_low_n B eco_register_high_n}     {Y eco_register_zero}

# Nearest fill cell of the gate's width
set master [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
lassign [[[[$block findNet _10483_] getFirstOutput] getInst] getLocation] driver_x driver_y
set fill {}
set best {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [[$inst getMaster] getWidth] != [$master getWidth]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$best eq {} || $distance < $best} {
    set fill $inst
    set best $distance
  }
}
set place  [$fill getLocation]
set orient [$fill getOrient]
odb::dbInst_destroy $fill

set gate [odb::dbInst_create $block $master eco_register_high_gate]
$gate setOrient $orient
$gate setLocation {*}$place
$gate setPlacementStatus PLACED
odb::dbNet_create $block eco_register_high_n
connect eco_register_high_gate A _10483_
connect eco_register_high_gate B _10482_
connect eco_register_high_gate Y eco_register_high_n
