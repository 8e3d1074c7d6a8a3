# ============================================================================
# changes.tcl
# Lane identity revision 3 on the four-level lane netlist
# ============================================================================

# Bit 1 of the identity is set, so that a read of register 0x00 returns
# 0x4C444C0000000003. The write register u_update.write_request holds the
# request: action in bits 82 to 80, register in bits 14 to 7 and the write
# flag in bit 0. Its flip-flops drive their inverted outputs, so _00146_
# and _00147_ are the inverses of bits 7 and 8. Of the synthesised gates,
# _11672_ (AND2 _27028_ of the inverses of bits 9 and 10) and _11671_
# (AND4 _27027_ of the inverses of bits 14 to 11) are high together while
# bits 14 to 9 are zero, _11740_ (AND2 _27096_) while the request is a
# configuration read, and _11777_ (AO221 _27133_) is the result's ask[1].
# Every output queue entry takes _11777_, and both head multiplexers take
# its inverse from INV _27134_.
#
# Each net was found by simulating the netlist's gates from their Liberty
# functions with the write register's bits as inputs, and was checked in
# the same way on the final netlist of the four-level layout. Four levels
# widen the book, so these names are those of the derivative's own netlist
# and not of the three-level lane's. They hold for any layout of this
# netlist. The cells that the layout's repair put behind _11777_ are found
# here from the database, so that no name of a repair cell or net is
# written here.

set block [ord::get_db_block]

# The new bit joins ask[1] ahead of the output queues. Its two gates come
# first, so that they take the spares nearest the queues, and every load
# of _11777_, the inverter of the head multiplexers included, moves behind
# them.
spare aoi21 ask_1_n           {A1 eco_register_zero A2 _11740_ B _11777_}     {Y eco_ask_1_n}
spare inv   ask_1             {A eco_ask_1_n}                                  {Y eco_ask_1}
foreach iterm [[$block findNet _11777_] getITerms] {
  if {[$iterm isInputSignal]} {
    set load [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    disconnect $load $pin
    connect    $load $pin eco_ask_1
  }
}

# Register 0x00
spare nand2 register_low_n    {A _00146_ B _00147_}                            {Y eco_register_low_n}
spare nand2 register_high_n   {A _11672_ B _11671_}                            {Y eco_register_high_n}
spare nor2  register_zero     {A eco_register_low_n B eco_register_high_n}     {Y eco_register_zero}
