# ============================================================================
# changes.tcl
# Lane identity revision 3 on the released lane netlist
# ============================================================================

# Bit 1 of the identity is set, so that a read of register 0x00 returns
# 0x4C444C0000000003. The write register u_update.write_request holds the
# request: action in bits 82 to 80, register in bits 14 to 7 and the write
# flag in bit 0. Its flip-flops drive their inverted outputs, so _00146_
# and _00147_ are the inverses of bits 7 and 8. Of the synthesised gates,
# _10614_ and _10615_ are high while bits 14 to 9 are zero, _10673_ while
# the request is a configuration read, and _10707_ is the inverse of the
# result's ask[1], which the release buffers into the output queue entries
# and both head registers on net2523.

# The new bit joins ask[1] after the result mux, whose path to the output
# queues has the least slack, so its two gates come first and take the
# spares nearest their loads.
spare nand2 ask_1             {A _10707_ B eco_identity_read_n}                {Y eco_ask_1}
disconnect rebuffer2527 Y
spare buf   ask_1_drive       {A eco_ask_1}                                    {Y net2523}

# Register 0x00 read by a configuration request
spare nand2 register_low_n    {A _00146_ B _00147_}                            {Y eco_register_low_n}
spare nand2 register_high_n   {A _10614_ B _10615_}                            {Y eco_register_high_n}
spare nor2  register_zero     {A eco_register_low_n B eco_register_high_n}     {Y eco_register_zero}
spare nand2 identity_read_n   {A eco_register_zero B _10673_}                  {Y eco_identity_read_n}

# The release leaves rsp1_grant driving remap4793, an AND2 that placement
# repair put beside the port's inverter rebuffer4157, so that the port meets
# logic with no buffer between. The AND2 takes the port again through a
# spare inverter on that inverter's output, net4153, and the port drives one
# cell. A spare buffer on the port itself missed setup by 14.2 ps, since its
# wire slowed the inverter's paths too.
disconnect remap4793 A
spare inv   rsp1_grant_drive  {A net4153}                                      {Y eco_rsp1_grant}
connect remap4793 A eco_rsp1_grant
