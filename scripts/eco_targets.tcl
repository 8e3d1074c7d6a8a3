# ============================================================================
# eco_targets.tcl
# Flat timing and SRAM clock targets of a changed layout
# ============================================================================

# Arguments are pairs: -flat FOLDER of flat timing summaries, -release the
# released figures as CORNER.MODE.CHECK=PS, -setup and -hold the least
# slack in ps, -loss the most a figure may lie below the released one,
# -clock a clock report log and -sram the window of the SRAM clock pins
# after the register mean, in ps.
set options [dict create -release {} -clock {} -sram {}]
if {[llength $argv] % 2} {
  puts "TARGET FAIL: arguments come in pairs: $argv"
  exit 1
}
foreach {name value} $argv {
  if {$name ni {-flat -release -setup -hold -loss -clock -sram}} {
    puts "TARGET FAIL: unknown argument $name"
    exit 1
  }
  dict set options $name $value
}
foreach name {-flat -setup -hold -loss} {
  if {![dict exists $options $name]} {
    puts "TARGET FAIL: no $name given"
    exit 1
  }
}

set failures 0
proc verdict {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Each summary line reads: corner, mode, setup or hold, worst slack, total
# negative slack and the run's verdict, in ps.
set figures [dict create]
set summaries [glob -nocomplain [file join [dict get $options -flat] *.summary]]
if {![llength $summaries]} {
  puts "TARGET FAIL: no flat timing summary in [dict get $options -flat]"
  exit 1
}
foreach summary [lsort $summaries] {
  set channel [open $summary]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(SS|FF|TT)\s+(\S+)\s+(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(PASS|FAIL)$} [string trim $line] -> corner mode check slack tns]} {
      puts "TARGET FAIL: unread line in $summary: $line"
      exit 1
    }
    dict set figures $corner.$mode.$check $slack
  }
  close $channel
}

set released [dict create]
foreach entry [dict get $options -release] {
  if {![regexp {^([A-Z]+\.[a-z]+\.(setup|hold))=(-?[0-9.]+)$} $entry -> key check value]} {
    puts "TARGET FAIL: unread released figure $entry"
    exit 1
  }
  dict set released $key $value
  if {![dict exists $figures $key]} {
    verdict 0 "flat $key: released at $value ps, not timed here"
  }
}

dict for {key slack} $figures {
  set check [lindex [split $key .] 2]
  set bar   [dict get $options [expr {$check eq "setup" ? "-setup" : "-hold"}]]
  verdict [expr {$slack >= $bar}] [format "flat %-16s %9.1f ps, at least %s" $key $slack $bar]
  if {[dict exists $released $key]} {
    set floor [expr {[dict get $released $key] - [dict get $options -loss]}]
    verdict [expr {$slack >= $floor}] [format "flat %-16s %9.1f ps, at least %.1f (released %s less %s)" \
      $key $slack $floor [dict get $released $key] [dict get $options -loss]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The report lists the mean insertion of the registers and the arrival at
# every macro clock pin.
if {[dict get $options -clock] ne ""} {
  if {[llength [dict get $options -sram]] != 2} {
    puts "TARGET FAIL: -sram needs the earliest and the latest offset"
    exit 1
  }
  lassign [dict get $options -sram] earliest latest
  set log [dict get $options -clock]
  if {![file readable $log]} {
    puts "TARGET FAIL: no clock report $log"
    exit 1
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Clock report (\S+), mode (\S+), corner (\S+)$} $text -> level mode corner]
      || ![regexp -line {^\s+insertion, mean\s+(-?[0-9.]+) ps$} $text -> mean]} {
    puts "TARGET FAIL: no register mean in $log"
    exit 1
  }
  set pins [regexp -all -inline -line {^\s+block clock pin\s+(-?[0-9.]+) ps\s+(\S+)$} $text]
  if {![llength $pins]} {
    puts "TARGET FAIL: no SRAM clock pin in $log"
    exit 1
  }
  foreach {whole arrival pin} $pins {
    set offset [expr {$arrival - $mean}]
    verdict [expr {$offset >= $earliest && $offset <= $latest}] \
      [format "%s %s %s: %s %+.1f ps after the register mean, within %s to %s" $level $mode $corner $pin $offset $earliest $latest]
  }
}

if {$failures} {
  puts "TARGET FAIL: $failures of the targets above missed"
  exit 1
}
puts "TARGET PASS"
