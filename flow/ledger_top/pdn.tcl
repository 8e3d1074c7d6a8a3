# ============================================================================
# pdn.tcl
# Top power grid with doubled M7 and M8 straps
# ============================================================================

source $::env(LEDGER_PDN_TCL)

# Static drop analysis feeds each partition's whole current in at the centre
# of each of its M6 pin straps, so the drop at the top is set by the path
# from those points up to M9. A second set of M7 and M8 straps, half a pitch
# from the common grid's, halves that path's resistance.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.880 -offset 8.160
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 20.000 -offset 15.000
