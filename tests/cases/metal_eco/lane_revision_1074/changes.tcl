# ============================================================================
# changes.tcl
# Lane identity revision 3 on the 1,074.21875 MHz lane netlist
# ============================================================================

# Bit 1 of the identity is set, so that a read of register 0x00 returns
# 0x4C444C0000000003. The write register u_update.write_request holds the
# request: action in bits 82 to 80, register in bits 14 to 7 and the write
# flag in bit 0. Its flip-flops drive their inverted outputs, so _00146_
# and _00147_ are the inverses of bits 7 and 8. Of the synthesised gates,
# _10529_ (the inverse of the OR4 _10524_ of bits 14 to 11) and _10525_
# are high while bits 14 to 9 are zero, _10594_ while the request is a
# configuration read, and _10629_ (driven by _23347_) is the inverse of
# the result's ask[1].
#
# The grade is synthesised at 930.9 ps, so these names are those of its own
# netlist and not of the 976.5625 MHz grade's, where _10614_ and _10615_
# are the register decode. They hold for any layout of this netlist. The
# cells that the layout's repair put behind _10629_ are found here from
# the database, so that no name of a repair cell or net is written here.

set block [ord::get_db_block]

# The new bit joins ask[1] after the result mux. Its two gates come first,
# so that they take the spares nearest the output queues, and every load
# of _10629_ moves behind them.
spare nand2 ask_1             {A _10629_ B eco_identity_read_n}                {Y eco_ask_1}
spare inv   ask_1_n           {A eco_ask_1}                                    {Y eco_ask_1_n}
foreach iterm [[$block findNet _10629_] getITerms] {
  if {[$iterm isInputSignal]} {
    set load [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    disconnect $load $pin
    connect    $load $pin eco_ask_1_n
  }
}

# Register 0x00 read by a configuration request
spare nand2 register_low_n    {A _00146_ B _00147_}                            {Y eco_register_low_n}
spare nand2 register_high_n   {A _10529_ B _10525_}                            {Y eco_register_high_n}
spare nor2  register_zero     {A eco_register_low_n B eco_register_high_n}     {Y eco_register_zero}
spare nand2 identity_read_n   {A eco_register_zero B _10594_}                  {Y eco_identity_read_n}
