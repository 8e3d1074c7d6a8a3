# ============================================================================
# band_layers.tcl
# Top routing layer reserve by rows, for the spine band
# ============================================================================

# The top's horizontal wires all run in the spine band, where most of the
# band has no rows: no rails, no pin access and no SRAM pin channel. There
# the layers keep 10% on M2 and 5% above it. Where rows stand, in the
# channels and in the band's merge and agent rows, M2 keeps about half its
# tracks for rails and pin access as before. Region adjustments can only
# take capacity away, so the layer figures are lowered and each block of
# rows gets its own cut.
if {$::env(DESIGN_NAME) eq "ledger_top"} {
  set_global_routing_layer_adjustment M2 0.10
  set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.05

  # Rows that share their x extent and touch are one block.
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set blocks {}
  foreach span [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $spans]]] {
    lassign $span x0 x1 y0 y1
    lassign [lindex $blocks end] bx0 bx1 by0 by1
    if {$blocks ne {} && $bx0 == $x0 && $bx1 == $x1 && $by1 == $y0} {
      lset blocks end 3 $y1
    } else {
      lappend blocks $span
    }
  }
  foreach block $blocks {
    lassign $block x0 x1 y0 y1
    set_global_routing_region_adjustment \
      [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] \
      -layer M2 -adjustment 0.45
  }
  puts "band layers: M2 10% and M3 up 5% outside rows, M2 held back by half over [llength $blocks] blocks of rows"
}
