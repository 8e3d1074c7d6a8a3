# ============================================================================
# write_netlist.tcl
# Verilog netlist and estimated SPEF of a database
# ============================================================================

read_db $::env(NETLIST_DB)

# Taps, fillers and decaps carry no signal, so they stay out of the netlist.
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

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in the database, written to $::env(NETLIST_OUT)"

# Parasitics estimated from the placement stand in for extraction until the
# level is routed. They come from the same session as the netlist, so that
# both describe one database.
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach library $::env(NETLIST_LIBERTY) {
    read_liberty $library
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
  if {![file exists $::env(NETLIST_SPEF)]} {
    error "no parasitics written to $::env(NETLIST_SPEF)"
  }
}
