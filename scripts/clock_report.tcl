# ============================================================================
# clock_report.tcl
# Clock insertion, skew, port registers and slew of a layout
# ============================================================================

# One corner and one mode a session, so that no corner's latency leaks into
# another's. The layout is the level's final database unless
# LEDGER_CLOCK_DB names another.
set level    $::env(DESIGN_NAME)
set corner   $::env(LEDGER_CLOCK_CORNER)
set mode     $::env(LEDGER_CLOCK_MODE)
set database [expr {[info exists ::env(LEDGER_CLOCK_DB)] ? $::env(LEDGER_CLOCK_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef     [file rootname $database].spef
set sdc_file [file join [file dirname $::env(LEDGER_SDC_FILE)] $level.$mode.sdc]
set output   [file join [file dirname $::env(WORK_HOME)] clock]
file mkdir $output

# Port registers sit within 30 ps of the mean arrival, because port budgets
# count from it.
set port_limit 30.0

# ----------------------------------------------------------------------------
# Layout, corner and mode
# ----------------------------------------------------------------------------

set libraries [dict get {slow WC_LIB_FILES fast BC_LIB_FILES typical TC_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db   $database
read_spef $spef
set ::clock_tree_built 1
read_sdc  $sdc_file

set block [ord::get_db_block]

# With its test enable held at 1, the kit's clock gate passes no edge in
# static timing, so the shift mode would leave every gated register without
# a clock. The gates' test enables are set to 0 instead: the enable is then
# free, and the gate's delay is the same.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}

# Clock-path slew limit, if the mode's SDC sets one
set slew_limit {}
set source [open $sdc_file]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} " $line " -> value]} {
    set slew_limit $value
  }
}
close $source

# ----------------------------------------------------------------------------
# Arrivals at register and block clock pins
# ----------------------------------------------------------------------------

# Midway between early and late, as port budgets take it. A clock pin that
# no edge reaches fails the report.
proc arrival {pin} {
  global level mode corner
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || [catch {expr {($late + $early) / 2.0}} value] || ![expr {abs($value) < 1e6}]} {
    puts "CLOCK FAIL $level $mode $corner: no clock edge reaches [get_full_name $pin] (arrivals $early, $late)"
    exit 1
  }
  return $value
}

set registers {}
set blocks    {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [get_full_name $pin] [arrival $pin]
  } else {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
  }
}
if {![dict size $registers]} {
  puts "CLOCK FAIL $level $mode $corner: no register clock pins found"
  exit 1
}
set latencies [dict values $registers]
set mean      [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set earliest  [tcl::mathfunc::min {*}$latencies]
set latest    [tcl::mathfunc::max {*}$latencies]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture from an input or launch to an output
set ports {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set ports $name [dict get $registers $name]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set ports $name [dict get $registers $name]
  }
}
set port_gap   0.0
set port_worst {}
dict for {name latency} $ports {
  if {abs($latency - $mean) > $port_gap} {
    set port_gap   [expr {abs($latency - $mean)}]
    set port_worst $name
  }
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------

set slew_worst     [get_property [get_ports clk] slew_max]
set slew_worst_pin clk
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin  [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst     $slew
      set slew_worst_pin [$iterm getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures {}
if {$port_gap > $port_limit} {
  lappend failures [format "port register %s is %.1f ps from the mean, over %.0f" $port_worst $port_gap $port_limit]
}
if {$slew_limit ne {} && $slew_worst > $slew_limit} {
  lappend failures [format "clock slew %.1f ps at %s, over %s" $slew_worst $slew_worst_pin $slew_limit]
}

puts [format "Clock report %s, mode %s, corner %s" $level $mode $corner]
puts [format "  %-28s %8d"        "register clock pins"   [llength $latencies]]
puts [format "  %-28s %8.1f ps"   "insertion, earliest"   $earliest]
puts [format "  %-28s %8.1f ps"   "insertion, mean"       $mean]
puts [format "  %-28s %8.1f ps"   "insertion, latest"     $latest]
puts [format "  %-28s %8.1f ps"   "skew"                  [expr {$latest - $earliest}]]
puts [format "  %-28s %8d"        "port registers"        [dict size $ports]]
puts [format "  %-28s %8.1f ps    %s" "port register from mean" $port_gap $port_worst]
puts [format "  %-28s %8.1f ps    %s" "clock slew, worst"   $slew_worst $slew_worst_pin]
puts [format "  %-28s %8s"        "clock slew limit"      [expr {$slew_limit eq {} ? "none" : "$slew_limit ps"}]]
dict for {name latency} $blocks {
  puts [format "  %-28s %8.1f ps    %s" "block clock pin" $latency $name]
}

set table [open [file join $output ${mode}_$corner.tsv] w]
puts $table "level\tmode\tcorner\tregisters\tearliest_ps\tmean_ps\tlatest_ps\tport_registers\tport_gap_ps\tslew_ps"
puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f" $level $mode $corner \
  [llength $latencies] $earliest $mean $latest [dict size $ports] $port_gap $slew_worst]
close $table

if {[llength $failures]} {
  foreach failure $failures {
    puts "CLOCK FAIL $level $mode $corner: $failure"
  }
  exit 1
}
puts "CLOCK PASS $level $mode $corner"
