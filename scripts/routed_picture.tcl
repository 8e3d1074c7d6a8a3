# ============================================================================
# routed_picture.tcl
# Picture of one routed level from its sign-off DEF
# ============================================================================

set level    $::env(LAYOUT_LEVEL)
set root     $::env(LEDGER_ROOT)
set build    [expr {[info exists ::env(LEDGER_BUILD)] ? $::env(LEDGER_BUILD) : "$root/build"}]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# The top holds the partitions' abstracts.
if {$level eq "ledger_top"} {
  foreach partition {book_lane dispatch_reorder} {
    read_lef $build/$partition/views/$partition.lef
  }
}

read_def $build/$level/final/$level.def

# The supply straps would cover everything, so only signal and clock wires
# are drawn.
set date    [clock format [clock seconds] -format %Y%m%d]
set picture [expr {[info exists ::env(LAYOUT_PICTURE)] ? $::env(LAYOUT_PICTURE) : "$root/runs/pictures/$date-$level-route.png"}]
# LAYOUT_HIGHLIGHT names nets, such as those of a metal-only change, which
# are then drawn highlighted over the cells alone.
set highlight [expr {[info exists ::env(LAYOUT_HIGHLIGHT)] ? $::env(LAYOUT_HIGHLIGHT) : {}}]
set signals   [expr {$highlight eq {} ? "true" : "false"}]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power}  visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible $signals
  gui::set_display_controls {Nets/Clock}  visible $signals
  gui::set_display_controls {Misc/Instances/names} visible false
  foreach pattern [list $highlight] {
    if {\$pattern ne {}} {
      select -type Net -name \$pattern -highlight 0
    }
  }
  save_image -resolution 0.5 $picture
" false
