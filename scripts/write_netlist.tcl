# ============================================================================
# write_netlist.tcl
# Verilog netlist of a placed or routed database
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
