# ============================================================================
# abstract_timing.tcl
# Top path groups on partition views or flat
# ============================================================================

set corner $::env(ABSTRACT_CORNER)
set model  $::env(ABSTRACT_MODEL)
set output $::env(ABSTRACT_OUT)
file mkdir [file dirname $output]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The views are timed in OpenROAD, which reads each partition as a block
# from its abstract, so that the mean clock arrival of the top's SDC leaves
# the partitions' clock pins out, as sign-off does. The flat model is timed
# as flat timing is, with the mean over every register of every level.
if {$model ni {views flat}} {
  error "abstract timing: unknown model $model"
}
if {$model eq "views"} {
  if {[info commands ::ord::get_db] eq ""} {
    error "abstract timing: the views model needs OpenROAD"
  }
  foreach lef $::env(ABSTRACT_LEF) {
    read_lef $lef
  }
}
foreach library $::env(ABSTRACT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(ABSTRACT_NETLISTS) {
  read_verilog $netlist
}
link_design ledger_top

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The top's own nets first, then, when flat, each partition instance from
# its level's file.
set partitions {}
foreach level {book_lane dispatch_reorder} {
  foreach instance [get_cells -quiet -filter "ref_name == $level" *] {
    lappend partitions $level $instance
  }
}
if {[llength $partitions] != 10} {
  error "abstract timing: [expr {[llength $partitions] / 2}] partition instances found, 5 expected"
}

proc read_parasitics {} {
  read_spef $::env(ABSTRACT_SPEF_ledger_top)
  if {$::model eq "flat"} {
    foreach {level instance} $::partitions {
      read_spef -path [get_full_name $instance] $::env(ABSTRACT_SPEF_$level)
    }
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_parasitics

# A loaded net without parasitics would time as an ideal wire, so a file
# that does not fit its netlist stops the run.
set annotation [file rootname $output].annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] \n]
close $channel
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  error "abstract timing: unread annotation report $annotation"
}
set unannotated 0
foreach line [lrange $lines 1 $listed] {
  set pin [get_pins [string trim $line]]
  set net [get_nets -of_objects $pin]
  set loads  [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  set inputs [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
  if {$loads > 0 && $inputs > 0} {
    incr unannotated
    puts "no parasitics: [get_full_name $pin]"
  }
}
if {![regexp {^Found (\d+) partially} [lindex $lines [expr {$listed + 1}]] -> partial]} {
  error "abstract timing: unread annotation report $annotation"
}
incr unannotated $partial
if {$unannotated > 0} {
  error "abstract timing: $unannotated loaded nets lack parasitics in whole or in part, listed in $annotation"
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Each group is the set of partition pins and top ports that its paths
# cross. A path from one group's pin to another's counts in both.
set groups {
  decoder {dispatch_reorder {dec*_valid dec*_event[*] dec*_credit}}
  retire  {dispatch_reorder {ret*_valid ret*_record[*] ret*_credit}}
  forward {dispatch_reorder {fwd*_valid fwd*_target[*] fwd*_req[*]} book_lane {req*_valid req*_data[*]}}
  return  {dispatch_reorder {rtn*_valid rtn*_result[*]} book_lane {rsp*_valid rsp*_data[*]}}
  grant   {book_lane {rsp*_grant}}
  credits {dispatch_reorder {fwd*_credit[*]} book_lane {req*_credit}}
  scan    {dispatch_reorder {scan_in[*] scan_out[*]} book_lane {scan_in[*] scan_out[*]} ledger_top {scan_in[*] scan_out[*]}}
}

# A view's input pin ends its paths and its output pin starts them, so the
# views are searched to and through their pins. Flat, every partition pin is
# a hierarchical pin inside its paths.
proc group_searches {members} {
  set to {}
  set through {}
  set from_ports {}
  set to_ports {}
  foreach {level patterns} $members {
    foreach pattern $patterns {
      if {$level eq "ledger_top"} {
        set found [get_ports -quiet $pattern]
        foreach port $found {
          if {[get_property $port direction] eq "input"} {
            lappend from_ports $port
          } else {
            lappend to_ports $port
          }
        }
        if {![llength $found]} {
          error "abstract timing: no top port matches $pattern"
        }
        continue
      }
      foreach {partition instance} $::partitions {
        if {$partition ne $level} {
          continue
        }
        set found [get_pins -quiet [get_full_name $instance]/$pattern]
        if {![llength $found]} {
          error "abstract timing: no pin of [get_full_name $instance] matches $pattern"
        }
        foreach pin $found {
          if {$::model eq "views" && [get_property $pin direction] eq "input"} {
            lappend to $pin
          } else {
            lappend through $pin
          }
        }
      }
    }
  }
  set searches {}
  foreach {option objects} [list -to $to -through $through -from $from_ports -to $to_ports] {
    if {[llength $objects]} {
      lappend searches [list $option $objects]
    }
  }
  return $searches
}

set channel [open $output w]
puts $channel "group,corner,model,check,slack_ps,startpoint,endpoint"
foreach {group members} $groups {
  set searches [group_searches $members]
  foreach check {max min} {
    set worst {}
    foreach search $searches {
      lassign $search option objects
      foreach end [find_timing_paths $option $objects -path_delay $check] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
    }

    # A group that no path crosses is a fault of the group's pins, never a pass.
    if {$worst eq {}} {
      error "abstract timing: no constrained path crosses group $group ($check, $model)"
    }
    lassign $worst slack start end
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts $channel [join [list $group $corner $model $name [format %.1f $slack] $start $end] ,]
    puts [format "%-8s %-3s %-6s %-6s %8.1f  %s -> %s" $group $corner $model $name $slack $start $end]
  }
}
close $channel
puts "abstract timing $corner $model: $output"
