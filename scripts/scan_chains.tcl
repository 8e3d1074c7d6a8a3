# ============================================================================
# scan_chains.tcl
# Traces scan chains through gate-level netlists
# ============================================================================

if {$argc < 4} {
  puts stderr "usage: tclsh scan_chains.tcl TOP CHAINS OUT_DIR NETLIST..."
  exit 2
}
set top      [lindex $argv 0]
set expected [lindex $argv 1]
set out_dir  [lindex $argv 2]
set netlists [lrange $argv 3 end]

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

# Bits of one expression, most significant first: names, bit and part
# selects, concatenations and constants (each constant bit reads "const").
proc expression_bits {text widths} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set text [string range $text 1 end-1]
    set bits {}
    while {[string trim $text] ne ""} {
      set text [string trimleft $text " \t\n,"]
      if {[string index $text 0] eq "\\"} {
        regexp {^(\\\S+)\s*(.*)$} $text -> term text
      } else {
        regexp {^([^,]+)(.*)$} $text -> term text
      }
      lappend bits {*}[expression_bits $term $widths]
    }
    return $bits
  }
  if {[string index $text 0] eq "\\"} {
    return [list [string trim [string range $text 1 end]]]
  }
  if {[regexp {^(\d+)'[bBhHdD]} $text -> size]} {
    return [lrepeat $size const]
  }
  if {[regexp {^(\S+?)\s*\[(\d+):(\d+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[regexp {^(\S+?)\s*\[(\d+)\]$} $text -> name bit]} {
    return [list "$name\[$bit\]"]
  }
  if {[dict exists $widths $text]} {
    lassign [dict get $widths $text] high low
    return [expression_bits "$text\[$high:$low\]" {}]
  }
  return [list $text]
}

# Per module: port bits with direction, bus widths, assignments, the number
# of flops, and the pins of scan flops, buffers, inverters and submodules. A
# statement of any other form stops the trace.
proc read_netlist {text} {
  global modules defined
  set start 0
  while {[regexp -start $start -indices {\mmodule\s+(\S+?)\s*\(} $text whole name_span]} {
    set name [string range $text {*}$name_span]
    set end  [string first endmodule $text [lindex $whole 1]]
    if {$end < 0} {
      error "module $name has no endmodule"
    }
    set body  [string range $text [lindex $whole 1] [expr {$end - 1}]]
    set start [expr {$end + 9}]
    set widths {}
    set ports  {}
    set cells  {}
    set assigns {}
    set flops 0
    set spares 0
    set statements [split [string range $body [expr {[string first ";" $body] + 1}] end] ";"]
    foreach statement $statements {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
        foreach net [split $names ,] {
          set net [string trim $net]
          if {[string index $net 0] eq "\\"} {
            set net [string range $net 1 end]
          }
          if {$high ne ""} {
            dict set widths $net [list $high $low]
          }
          if {$kind ne "wire"} {
            foreach bit [expression_bits $net $widths] {
              dict set ports $bit $kind
            }
          }
        }
        continue
      }
      if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
        foreach to [expression_bits $left $widths] from [expression_bits $right $widths] {
          dict lappend assigns $from $to
        }
        continue
      }
      if {$statement eq ""} {
        continue
      }
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type inst connections]} {
        error "unparsed statement in module $name: [string range $statement 0 80]"
      }
      set inst [string trimleft $inst "\\"]

      # An unused spare flip-flop has its clock on its cluster's tie net and
      # joins no chain. One that a change has clocked counts as a register.
      if {[string match SDF* $type] && [string match spare_* $inst] && [regexp {\.CLK\s*\(\s*spare_\d+_tie_lo\s*\)} $connections]} {
        incr spares
        continue
      }
      if {[string match DFF* $type]} {
        incr flops
        continue
      }
      if {[string match SDF* $type]} {
        incr flops
      } elseif {![regexp {^(BUF|HB|INV)} $type] && ![info exists defined($type)]} {
        continue
      }
      set pins {}
      foreach {whole pin value} [regexp -all -inline {\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)} $connections] {
        dict set pins $pin [expression_bits $value $widths]
      }
      dict set cells $inst [list $type $pins]
    }
    set modules($name,ports)   $ports
    set modules($name,widths)  $widths
    set modules($name,cells)   $cells
    set modules($name,assigns) $assigns
    set modules($name,flops)   $flops
    set modules($name,spares)  $spares
  }
}

# Every file is scanned for its module names first, so that instances of
# submodules are known whatever the order of the files.
set texts {}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    puts "SCAN FAIL: no netlist $netlist"
    exit 1
  }
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  foreach {whole name} [regexp -all -inline {\mmodule\s+(\S+?)\s*\(} $text] {
    set defined($name) 1
  }
  lappend texts $text
}
foreach text $texts {
  read_netlist $text
}
if {![info exists modules($top,ports)]} {
  puts "SCAN FAIL: module $top is in none of $netlists"
  exit 1
}

# Port bits of a submodule's pin, in the order of the expression's bits.
proc pin_bits {module pin count} {
  global modules
  set widths $modules($module,widths)
  if {[dict exists $widths $pin]} {
    return [expression_bits "$pin\[[join [dict get $widths $pin] :]\]" {}]
  }
  return [list $pin]
}

# Loads of every net: scan inputs, buffer and inverter inputs and
# submodule inputs; and where each submodule output lands in its parent.
foreach key [array names modules *,cells] {
  set module [lindex [split $key ,] 0]
  set loads  {}
  set exits  {}
  dict for {inst cell} $modules($key) {
    lassign $cell type pins
    if {[info exists modules($type,ports)]} {
      dict for {pin bits} $pins {
        foreach bit $bits port [pin_bits $type $pin [llength $bits]] {
          if {$bit in {"" const} || $port eq ""} {
            continue
          }
          set direction [expr {[dict exists $modules($type,ports) $port] ? [dict get $modules($type,ports) $port] : ""}]
          if {$direction eq "input"} {
            dict lappend loads $bit [list enter $inst $port]
          } elseif {$direction eq "output"} {
            dict set exits "$inst $port" $bit
          }
        }
      }
      continue
    }
    if {[string match SDF* $type]} {
      set from SI
      set to   QN
      set invert 1
      set flop 1
    } else {
      set from A
      set to   Y
      set invert [string match INV* $type]
      set flop 0
    }
    if {[dict exists $pins $from] && [dict exists $pins $to]} {
      dict lappend loads [lindex [dict get $pins $from] 0] [list pass $inst [lindex [dict get $pins $to] 0] $invert $flop]
    }
  }
  set modules($module,loads) $loads
  set modules($module,exits) $exits
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Breadth first from one scan input, through scan flops (SI to QN),
# buffers, inverters, assignments and submodule ports, to a scan output of
# the top. Each state is a hierarchy path, given as a list of instances,
# and a net in that path's module; each state keeps its predecessor and
# the scan flop that it passed, so that the chain can be read back.
proc trace {start} {
  global modules top
  set states [list [list {} $top $start 0 0 -1]]
  set seen   [dict create [list {} $start] 1]
  set head   0
  while {$head < [llength $states]} {
    lassign [lindex $states $head] path module net inversions length parent
    set here $head
    incr head
    if {$path eq {} && [regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      set flops {}
      for {set state $here} {$state >= 0} {set state [lindex $states $state 5]} {
        if {[lindex $states $state 6] ne ""} {
          lappend flops [lindex $states $state 6]
        }
      }
      return [list $index $length $inversions [lreverse $flops]]
    }
    set next {}
    if {[dict exists $modules($module,assigns) $net]} {
      foreach to [dict get $modules($module,assigns) $net] {
        lappend next [list $path $module $to $inversions $length $here ""]
      }
    }
    if {[dict exists $modules($module,loads) $net]} {
      foreach load [dict get $modules($module,loads) $net] {
        if {[lindex $load 0] eq "enter"} {
          lassign $load kind inst port
          set child [lindex [dict get $modules($module,cells) $inst] 0]
          lappend next [list [concat $path [list $inst]] $child $port $inversions $length $here ""]
        } else {
          lassign $load kind inst out invert flop
          set name [expr {$flop ? [join [concat $path [list $inst]] /] : ""}]
          lappend next [list $path $module $out [expr {$inversions + $invert}] [expr {$length + $flop}] $here $name]
        }
      }
    }
    if {$path ne {} && [dict exists $modules($module,ports) $net] && [dict get $modules($module,ports) $net] eq "output"} {
      set parent_path [lrange $path 0 end-1]
      set parent $top
      foreach inst $parent_path {
        set parent [lindex [dict get $modules($parent,cells) $inst] 0]
      }
      set key "[lindex $path end] $net"
      if {[dict exists $modules($parent,exits) $key]} {
        lappend next [list $parent_path $parent [dict get $modules($parent,exits) $key] $inversions $length $here ""]
      }
    }
    foreach state $next {
      set id [list [lindex $state 0] [lindex $state 2]]
      if {![dict exists $seen $id]} {
        dict set seen $id 1
        lappend states $state
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Chains of the top
# ----------------------------------------------------------------------------

file mkdir $out_dir
set failures 0
set widths $modules($top,widths)
if {![dict exists $widths scan_in] || ![dict exists $widths scan_out]} {
  puts "SCAN FAIL: $top has no scan_in and scan_out buses"
  exit 1
}
lassign [dict get $widths scan_in] high low
set width [expr {abs($high - $low) + 1}]

set table [open $out_dir/scan_chains.txt w]
set arguments [list "+chain_count=$width"]
puts $table [format "%-6s %8s %10s  %s" chain flops inversions ends]

# Every flop of every chain in shift order, scan input first
set order [open $out_dir/scan_chains.order w]
puts $order [format "%-6s %8s  %s" chain position flop]
set on_chain [dict create]
set traced 0
for {set index 0} {$index < $width} {incr index} {
  set found [trace "scan_in\[$index\]"]
  if {$found eq {}} {
    puts "SCAN FAIL: scan_in\[$index\] reaches no scan output"
    puts $table [format "%-6d %8s %10s  %s" $index - - "open"]
    incr failures
    continue
  }
  lassign $found out_index length inversions flops
  incr traced
  if {$out_index != $index || $length == 0} {
    puts "SCAN FAIL: scan_in\[$index\] reaches scan_out\[$out_index\] through $length flops"
    incr failures
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      puts "SCAN FAIL: $flop is on chains [dict get $on_chain $flop] and $index"
      incr failures
    }
    dict set on_chain $flop $index
  }
  puts $table [format "%-6d %8d %10d  %s ... %s" $index $length $inversions [lindex $flops 0] [lindex $flops end]]
  set position 0
  foreach flop $flops {
    puts $order [format "%-6d %8d  %s" $index [incr position] $flop]
  }
  lappend arguments "+length_$index=$length" "+invert_$index=[expr {$inversions % 2}]"
}
close $table
close $order

# Every flop of the hierarchy must be a scan flop on a chain.
proc flop_count {module {kind flops}} {
  global modules
  set count $modules($module,$kind)
  dict for {inst cell} $modules($module,cells) {
    set type [lindex $cell 0]
    if {[info exists modules($type,ports)]} {
      incr count [flop_count $type $kind]
    }
  }
  return $count
}
set total  [flop_count $top]
set spares [flop_count $top spares]
set chained [dict size $on_chain]
if {$width != $expected} {
  puts "SCAN FAIL: $width chains, $expected expected"
  incr failures
}
if {$chained != $total} {
  puts "SCAN FAIL: [expr {$total - $chained}] of $total flops are on no chain"
  incr failures
}

set channel [open $out_dir/scan_chains.args w]
puts $channel [join $arguments \n]
close $channel

puts "scan chains: $traced of $width traced, $chained of $total flops on them, $spares spare flops apart, table in $out_dir/scan_chains.txt"
exit [expr {$failures > 0}]
