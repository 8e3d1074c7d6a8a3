# ============================================================================
# port_buffers.tcl
# Top port buffers moved beside their partition pins
# ============================================================================

source $::env(LEDGER_SPINE_RELEASE_TCL)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Global placement spreads the port buffers along the margin strips, up to
# 70 um from their pins. Each buffer that joins a port to a partition pin
# is put midway between the two, inside the strip, and detailed placement
# legalises it there.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set other [expr {[$iterm getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
    if {$other eq "NULL"} {
      continue
    }
    foreach pin [$other getITerms] {
      if {![[[$pin getInst] getMaster] isBlock]} {
        continue
      }
      set port_box [$bterm getBBox]
      lassign [$pin getAvgXY] found pin_x pin_y
      set x [expr {(([$port_box xMin] + [$port_box xMax]) / 2 + $pin_x) / 2}]
      set y [expr {(([$port_box yMin] + [$port_box yMax]) / 2 + $pin_y) / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr moved
      break
    }
  }
}
puts "Port buffers beside their partition pins: $moved"
