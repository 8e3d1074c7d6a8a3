# ============================================================================
# changes.tcl
# Dropped-level register of the lane on its spares
# ============================================================================

# Register 0x04 of the lane, dropped, on the release 1.4 lane netlist. The
# write register u_update.write_request holds the request: action in bits
# 82 to 80, side in bit 79, data bits 1 and 0 in bits 16 and 15, register
# in bits 14 to 7 and the write flag in bit 0. Its flip-flops drive their
# inverted outputs. The nets below were found by simulating the released
# final netlist beside the RTL on the lane's random run and matching each
# net with an RTL signal in every cycle, and were then read in the netlist.
#
#   _00139_ _00146_ _00147_ _00148_ _00149_   inverses of bits 0, 7, 8, 9, 10
#   _00154_ _00155_ _00218_                  inverses of bits 15, 16, 79
#   _10482_                                  bits 14 to 11 are zero
#   _10444_                                  the action is not 7
#   _10561_                                  a configuration read
#   _05943_ _05961_                          inverses of write_valid, update_valid
#   _10486_                                  a configuration request answered
#                                            with status 6
#   _10485_                                  the register is known and, on a
#                                            write, writable (A3 of the AO332
#                                            _22836_ that forms ask bit 0)
#   _10590_                                  ask bit 1's configuration term, a
#                                            read of scratch or applied (B of
#                                            the OR3 _22859_)
#   _12476_                                  no insert (update stage)
#   _11946_                                  level 2 of the side is empty
#                                            (update stage)
#
# _12476_ and _11946_ are nets of the one-cycle update loop. The loop is
# tapped only for the condition register, whose input has most of a cycle.

set block [ord::get_db_block]

# Positive copies of the registered reset lie in a tree of buffers and
# inverters below rst_n_q. Its leaf nearest the configuration decode feeds
# both register inputs.
proc reset_leaf_near {block point} {
  set pending [list [list [[[$block findInst {rst_n_q$_DFF_P_}] findITerm QN] getNet] 0]]
  set best {}
  set best_distance {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net positive
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(INV|BUF)} $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        lappend pending [list $output [expr {[string match INV* $master] ? !$positive : $positive}]]
      }
    }
    if {!$positive} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best          [$net getName]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc move_loads {block from to} {
  foreach iterm [[$block findNet $from] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [[$iterm getInst] getName]
      set pin  [[$iterm getMTerm] getName]
      disconnect $load $pin
      connect    $load $pin $to
    }
  }
}

set decode [[$block findNet _10486_] getFirstOutput]
set reset  [reset_leaf_near $block [[$decode getInst] getLocation]]

# Register number 4 and its read, in the cluster beside the write
# register. Where a cluster's NAND2s are taken, an AOI22 or OAI21 with its
# second pair tied low stands for one.
spare nand2 low_bits_n        {A _00146_ B _00147_}                                 {Y eco_low_bits_n}
spare nand2 high_bits_n       {A _10482_ B _00149_}                                 {Y eco_high_bits_n}
spare ao22  high_bits         {A1 _10482_ A2 _00149_ B1 tie B2 tie}                 {Y eco_high_bits}
spare nor2  register_mid      {A eco_low_bits_n B _00148_}                          {Y eco_register_mid}
spare aoi22 register_4_n      {A1 eco_register_mid A2 eco_high_bits B1 tie B2 tie}  {Y eco_register_4_n}
spare oai21 read_mid_n        {A1 eco_register_mid A2 tie B _10561_}                {Y eco_read_mid_n}
spare nor2  read_4            {A eco_read_mid_n B eco_high_bits_n}                  {Y eco_read_4}

# Read data joins the configuration terms of the result's ask bits 0 and 1,
# off the event and read-out paths. Ask bit 0 takes the term through the
# status input of its configuration product, which the read's own decode
# already gates, and ask bit 1 through its configuration OR input.
spare ao22  ask_0_status      {A1 _10485_ A2 _10485_ B1 eco_read_4 B2 eco_dropped_0} {Y eco_ask_0_status}
disconnect _22836_ A3
connect    _22836_ A3 eco_ask_0_status
spare aoi21 ask_1_config_n    {A1 eco_read_4 A2 eco_dropped_1 B _10590_}            {Y eco_ask_1_config_n}
spare inv   ask_1_config      {A eco_ask_1_config_n}                                {Y eco_ask_1_config}
disconnect _22859_ B
connect    _22859_ B eco_ask_1_config

# Clear by a configuration write of register 4
spare aoi21 config_valid      {A1 _05943_ A2 _05943_ B _10444_}                     {Y eco_config_valid}
spare nor2  write_4           {A _00139_ B eco_register_4_n}                        {Y eco_write_4}
spare ao22  clear_4           {A1 eco_config_valid A2 eco_write_4 B1 tie B2 tie}    {Y eco_clear_4}

# Sticky bits, bid and ask, reset through D
spare inv   side              {A _00218_}                                           {Y eco_side}
foreach bit {0 1} data {_00154_ _00155_} other_side {eco_side _00218_} {
  spare ao22 next_$bit        [list A1 $reset A2 eco_set_$bit B1 $reset B2 eco_keep_$bit] [list Y eco_next_$bit]
  spare dff  dropped_$bit     [list D eco_next_$bit]                                [list QN eco_dropped_n_$bit]
  spare inv  data_$bit        [list A $data]                                        [list Y eco_data_$bit]
  spare aoi21 keep_$bit       [list A1 eco_clear_4 A2 eco_data_$bit B eco_dropped_n_$bit] [list Y eco_keep_$bit]
  spare aoi22 set_$bit        [list A1 eco_drop_event_n A2 eco_drop_event_n B1 $other_side B2 $other_side] [list Y eco_set_$bit]
  spare inv  dropped_pos_$bit [list A eco_dropped_n_$bit]                           [list Y eco_dropped_$bit]
}

# Status 5 in place of 6
spare ao22  config_error      {A1 _10486_ A2 eco_register_4_n B1 tie B2 tie}        {Y eco_config_error}
move_loads $block _10486_ eco_config_error

# Condition register, a stage after the loop
spare nor2  drop_held         {A _12476_ B _11946_}                                 {Y eco_drop_held}
spare inv   drop_held_n       {A eco_drop_held}                                     {Y eco_drop_held_n}
spare nor2  drop_event        {A eco_drop_held_n B _05961_}                         {Y eco_drop_event}
spare dff   drop_event_q      {D eco_drop_event}                                    {QN eco_drop_event_n}
