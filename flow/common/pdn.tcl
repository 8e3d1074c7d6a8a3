# ============================================================================
# pdn.tcl
# Power grid for the partitions and the top
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set top   [expr {$::env(DESIGN_NAME) eq "ledger_top"}]

# Masters of the macros that this level holds
set memories   {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fake* [$master getName]]} {
    lappend memories [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
set memories   [lsort -unique $memories]
set partitions [lsort -unique $partitions]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# A partition offers its grid on M6 to the top, and the top takes its
# supply from the bumps on M9.
define_pdn_grid -name core -voltage_domains CORE -pins [expr {$top ? "M9" : "M6"}]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# At the top, the DR's spine pins on its east edge need the first M5 strap
# of the channel 3.34 um clear of that edge, as in the layout that first
# routed clean. A strap 0.16 um from the edge, with the M6 straps ending on
# it, left 46 spacing violations and 13 shorts at those pins.
set m5_offset 1.080
if {$top} {
  set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set dr_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dispatch_reorder"} {
      set dr_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
    }
  }
  if {$dr_east eq {}} {
    error "pdn: no DR found to set the M5 strap phase"
  }
  set m5_offset [format %.3f [expr {fmod($dr_east - 0.976 - $core_x0, 4.320)}]]
  puts "Power grid: M5 straps at offset $m5_offset um, the DR's east edge at $dr_east um"
}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset $m5_offset
# At the top, the M6 straps keep the phase against the spine's pin rows of
# the layout that first routed clean: the strap below the south lanes' north
# edge stands 3.64 um under it. Straps that met the DR's spine pins in other
# phases left 37 pin access violations and 9 shorts after detailed routing.
set m6_offset 1.600
if {$top} {
  set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set band_y0 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "book_lane" && [$inst getOrient] in {MX R180}} {
      set edge [ord::dbu_to_microns [[$inst getBBox] yMax]]
      if {$band_y0 eq {} || $edge > $band_y0} {
        set band_y0 $edge
      }
    }
  }
  if {$band_y0 eq {}} {
    error "pdn: no south lane found to set the M6 strap phase"
  }
  set m6_offset [format %.3f [expr {fmod($band_y0 - 3.640 - $core_y0, 6.400)}]]
  puts "Power grid: M6 straps at offset $m6_offset um, the spine band's south edge at $band_y0 um"
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.400 -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Top straps
# ----------------------------------------------------------------------------

# M7 runs over the partitions to their M6 pins. M8 and M9 carry power only.
# The M6 to M7 and M8 to M9 vias get wider cut pitches than the defaults,
# which break the via spacing rules of those layers.
if {$top} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.880 -offset 2.720
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 20.000 -offset 5.000
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 20.000 -offset 5.000

  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The memories' supply rails run across them on M4. Denser M5 straps over
# each memory take up their current.
if {$memories ne {}} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Partitions join the top's M7 straps at their M6 pins.
if {$partitions ne {}} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}
