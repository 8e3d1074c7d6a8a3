=====================================================
Trial builds of the SRAM clock gates and hold margins
=====================================================

Three builds of every level were made in a working tree while the SRAM clock gates
(specification, section 2.4) and the partitions' hold margins were brought in. Each
was judged by ``signoff run signoff/NAME.toml --only slack,clocks,power,ir`` (and
``electrical`` from the second on), each with its own output folder. The working
trees are not commits, so the table of runs gives their commit as none. Timing is
in ps, func mode unless named.

1 First trial
=============

The RTL of a6935e1 put the standard gate ``ICGx2_ASAP7_75t_L`` on every SRAM clock
pin. The tree hook hung each gate on the input net of the nearest leaf buffer, and
each partition's ECO repaired hold on its inputs to 18 ps with setup kept above
20 ps. The DR's decoder inputs took a minimum of 12 ps.

The lane's power on its full-rate window fell from 54.35 to 42.07 mW, but the input
round traded setup for hold on the grant inputs and still left them short::

    book_lane  func SS setup  rsp1_grant (port)  +23.8
    book_lane  func FF hold   rsp0_grant (port)   +9.4
    dispatch_reorder func SS setup  u_rebalancer.candidate_count[53] to snapshot_present[3]  +32.8

Both setups were under release 1.0's (+29.0 and +38.7). The review of the plan
(design review, S1) showed that the standard gate takes 82 to 102 ps into a macro's
clock pin at SS. The RTL then took the strong gate ``ICGx8DC_ASAP7_75t_L``. Each
grant is launched by a register of the top's return station and reached the
lanes' pins at least 64 ps after the top's mean arrival at FF on the release 1.0
top (static timing of its final netlist and parasitics), so the grants took a
minimum of 20 ps. The ECO gained a setup round on the routed database (lane to
35 ps, DR to 45 ps) ahead of the hold rounds, and a round for register paths to
14 ps.

2 Second trial
==============

Timing met both partitions' bars, and the lane's electrical check failed::

    book_lane         setup +35.4   hold +16.0 (FF)
    dispatch_reorder  setup +76.2   hold +15.8 (FF, dec0_event[122])
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rsp1_grant

Placement's repair had remapped the grant's port buffer into an inverter and an AND
gate (``rebuffer4157``, ``remap4793``, present from the global placement onward).
After the tree, any input port that drives more than one cell, or one cell that is
not a buffer, hold buffer or inverter, now gets a buffer of its own beside the
port.

3 Third trial
=============

Every check that was run passed at both partitions and at the top (slack, clocks and
electrical at the top)::

    book_lane         setup +38.7   hold +15.8 (func FF)  +11.9 (shift FF, rsp1_grant)
    dispatch_reorder  setup +72.3   hold +21.3 (func FF)   +9.3 (shift FF, dec0_event[108])
    ledger_top        setup +42.3   hold +12.3 (func FF)
    book_lane         power 41.94 mW on the full-rate window

The top's decoder paths read +47.9 ps of setup at SS, against +24.8 ps in
release 1.0. The DR's shift mode gave its inputs a minimum of 0, so the decoder
inputs met hold there by 9.3 ps. The top's input buffer and wire are there in every
mode, so the shift constraints now give the decoder inputs the same minimum (commit
ea8bcc3). Static timing of the release 1.0 top at FF over every decoder input then
showed the top's input buffer and wire as short as 10.6 ps, where an SLVT
``BUFx6f`` serves as the input buffer, against the 19 ps that the first trial had
assumed from one path. The decoder inputs' minimum was therefore lowered to 8 ps in
both modes, and their repair margin at the tree stage to 23 ps, so that they keep
the buffers of release 1.0. The DR's hold at these inputs is about 4 ps lower for
it. That change went to the clean build of release 1.1 without a fourth trial, and
the DR's power and the top's whole sign-off were not run on these trees.
