# ============================================================================
# layout_picture.tcl
# Picture of one placed level from its DEF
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
    read_lef $build/$partition/flow/results/asap7/$partition/base/$partition.lef
  }
}

read_def $build/$level/flow/placed.def

# Standard cells are drawn only while a row is at least a pixel high, so
# the picture is drawn at 0.25 um a pixel and reduced afterwards.
set resolution 0.25

# The top also gets the spine band alone, between the north and south
# lanes, at 0.125 um a pixel.
set band {}
if {$level eq "ledger_top"} {
  set band_y0 0
  set band_y1 [[[ord::get_db_block] getDieArea] yMax]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_lane([0-3])$} [$inst getName] -> index]} {
      if {$index < 2} {
        set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
      } else {
        set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
      }
    }
  }
  set die_x1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set area   [list 0 [expr {[ord::dbu_to_microns $band_y0] - 6}] $die_x1 [expr {[ord::dbu_to_microns $band_y1] + 6}]]
  set band   "save_image -resolution 0.125 -area {$area} $build/$level/${level}_band.png"
}

# The picture is drawn in a GUI session of its own, which then closes.
set picture $build/$level/${level}_placed.png
gui::show "
  gui::fit
  gui::set_display_controls {Nets/*}               visible false
  gui::set_display_controls {Misc/Instances/names} visible false
  save_image -resolution $resolution $picture
  $band
" false
