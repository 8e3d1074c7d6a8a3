# ============================================================================
# final.tcl
# Sign-off DEF, GDS and netlist of a routed level
# ============================================================================

set level $::env(DESIGN_NAME)
set final [file join [file dirname $::env(WORK_HOME)] final]
file mkdir $final

# A GDS older than the final database belongs to an earlier layout.
set database $::env(RESULTS_DIR)/6_final.odb
set gds      $::env(RESULTS_DIR)/6_final.gds
if {![file exists $gds] || [file mtime $gds] < [file mtime $database]} {
  error "final: $gds is missing or older than $database"
}

read_db $database
write_def [file join $final $level.def]
file copy -force $gds [file join $final $level.gds]

# Taps, fillers and decaps carry no signal, so the netlist that the own
# checks read leaves them out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $final $level.v]
