# ============================================================================
# floorplan.tcl
# Outline figures and routing layers by level
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Outline against the netlist
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
puts [format "Outline: core %.0f um2, macros %.0f um2, cells %.0f um2, utilisation %.1f%%" \
  $core_area $macro_area $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the followpin rails, so it keeps half its tracks for signals.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
