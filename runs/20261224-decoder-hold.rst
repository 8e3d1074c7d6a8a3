Decoder inputs and views against flat timing, 24 December 2026
===============================================================

1 Decoder path
--------------

Sign-off of the top read setup at SS met by 1.8 ps on ``dec0_event[123]``
into ``u_dispatch`` (top sign-off 3). The decoder input delay of 665 ps
leaves 329 ps after the 30 ps of uncertainty. The table below gives where
the path spends it, from sign-off's report of the top, with the DR's part
read on the DR's own layout and parasitics.

================================================================  =======
Part of the path                                                   ps
================================================================  =======
Port net with the driver model                                     7.8
Port buffer ``input31`` (BUFx6f), 17 um of wire to the DR's pin    19.2
DR input buffer ``input530`` (BUFx2) and its wire                  31.3
Five hold buffers ``hold5509`` to ``hold5513`` (BUFx2)             145.4
Setup of ``entry_data[79]``                                        18.6
Derates on the launch reference and on the capture clock           73.8
The DR's registers ahead of the top's mean arrival                 31.2
Slack                                                              1.8
================================================================  =======

The event bits have no logic ahead of the entry register, whose register
for bit 123 stands 4.3 um from its pin. The top's port is placed at the y
of the DR's pin and its buffer 5.4 um off that line. Over all 234 decoder
inputs the top's part takes 21 to 63 ps and the DR's 120 to 178 ps, with
one to five hold buffers, and the entry registers stand 2.5 to 86 um from
their pins. The DR's hold repair pads every bit to the same hold target,
so bits with distant registers take fewer buffers, and the top's slack
follows the DR view's setup arc (correlation -0.93), not the top's wire.
The valid bits alone have logic ahead of the register, the AND of the
synchronous reset (30 to 48 ps).

The DR's own sign-off read the same inputs at +94 to +143 ps. Its timing
leaves out about 97 ps that the top spends: 24 ps in the top's port buffer
and 70 ps in the top's longer clock tree.

2 Cause
-------

The DR repaired hold with a 30 ps margin, set on f23e59e when the top's
decoder nets were straight wires. A BUFx2 on these paths takes 11.7 ps at
FF (early) and 29.3 ps at SS (late), so each picosecond of hold costs
2.5 ps of setup. Through the views the top held these inputs at +35 to
+48 ps at FF, but flat timing read them at +10.0 ps, because it counts the
port budget from the mean over every register, which lay 22 ps at FF
ahead of the top's own. The padding was what flat hold needed.

A first trial lowered the DR's margin on the decoder inputs alone to
15 ps. The rebuilt top read +26.5 ps of setup through the views, but flat
hold at FF -5.4 ps on ``dec0_event[65]`` and -2.7 ps on ``scan_in[20]``,
and sign-off hold -0.5 ps on ``u_lane2/req1_credit``. The rebuilt top's
tree put the lanes' pins 49 to 55 ps early against the top's mean (40 to
43 ps before), and the tree gave each early partition one buffer (about
15 ps) at most.

3 Fix
-----

Two script changes, neither tied to an outline:

* The DR holds its decoder inputs out of the common hold round after the
  tree and repairs them alone to 15 ps
  (``flow/dispatch_reorder/post_clock_tree.tcl``,
  ``LEDGER_DECODER_HOLD_MARGIN``). Their nets are then kept from repair,
  because the route step repairs hold again to 30 ps. The decoder paths
  hold 446 hold buffers (690 before), at most three a bit.
* The top's tree gives an early partition clock pin one buffer for each
  15 ps stage, rounded (``flow/common/post_cts.tcl``), so the lanes now get
  four, three, four and three buffers.

The DR and the top were rebuilt from the placed DR with
``make FLOW_CORES=4``. The lane's layout came out bit for bit as before.
A rebuild of the top with 4 threads on the old DR reproduced the old top
bit for bit, so the figures below differ by the changes alone. Sign-off
ran ``--only timing`` on each rebuilt level. The scripts of c43b5f5 rebuild
the three layouts bit for bit. The results are listed below,
with the trial of section 2. Global route figures are the flow's
estimates on ``5_1_grt.odb``, on every decoder input.

===============================================  ================  ================  ================
Figure (ps)                                      Before            Trial (DR)        Both changes
===============================================  ================  ================  ================
DR decoder setup SS, global route, worst/mean    +97.1 / +111.7    +111.5 / +148.7   +111.5 / +148.7
DR decoder hold FF, global route                 +30.1             +15.0             +15.0
DR sign-off setup SS / hold FF                   +67.1 / +18.4     +72.4 / +7.8      +72.4 / +7.8
Top decoder setup SS, global route, worst/mean   +15.8 / +34.1     +29.1 / +62.1     +29.7 / +62.6
Top decoder hold FF, global route                +23.5             +25.9             +26.5
Top sign-off decoder setup SS                    +1.8              +26.5             +24.4
Top sign-off setup SS / hold FF                  +1.8 / +8.6       +26.5 / -0.5      +24.4 / +9.1
Flat decoder setup SS / hold FF                  +42.9 / +10.0     +80.4 / -5.4      +45.7 / +15.1
Flat setup SS / hold SS / hold FF                +42.9 / +12.6     not run           +45.7 / +23.6
                                                 / +8.2                              / +9.1
===============================================  ================  ================  ================

The DR's worst hold is now the decoder input ``dec0_event[51]`` (+7.8 ps
at FF, +28.3 ps at SS). The top's worst setup is ``dec1_valid``
(+24.4 ps), whose entry register stands 52 um from its pin behind the
reset AND. The event bits are met by +34.0 ps and more. The top's design
area is 144,341 um2 (144,338 before).

4 Views against flat
--------------------

``make abstract-timing`` gives the worst slack of each path group of the
top in the func mode, on the partitions' Liberty views and flat. On the
build of top sign-off 3 (``ABSTRACT_FROM`` set to that build) it read the
table below. The views' column equals sign-off's figures, and the flat
column equals ``make flat-timing``.

=======  ======  ==========  ==========  ==========  =========  =========  ==========
Group    Corner  Setup view  Setup flat  Difference  Hold view  Hold flat  Difference
=======  ======  ==========  ==========  ==========  =========  =========  ==========
decoder  SS      1.8         42.9        41.1        86.7       40.4       -46.3
decoder  FF      160.3       180.9       20.6        35.2       10.0       -25.2
retire   SS      240.8       231.2       -9.6        111.8      82.6       -29.2
retire   FF      409.7       392.8       -16.9       41.1       19.1       -22.0
forward  SS      95.9        94.4        -1.5        47.6       47.3       -0.3
forward  FF      536.4       536.3       -0.1        8.6        8.5        -0.1
return   SS      43.6        47.0        3.4         60.4       59.3       -1.1
return   FF      494.7       497.8       3.1         17.3       17.5       0.2
grant    SS      187.6       188.5       0.9         221.5      227.7      6.2
grant    FF      571.5       572.4       0.9         116.2      121.5      5.3
credits  SS      265.2       267.5       2.3         71.7       68.8       -2.9
credits  FF      637.1       639.2       2.1         16.3       15.6       -0.7
scan     SS      91.4        130.3       38.9        52.7       12.6       -40.1
scan     FF      286.8       273.5       -13.3       28.4       8.2        -20.2
=======  ======  ==========  ==========  ==========  =========  =========  ==========

Between the levels (forward, return, grant and credits) the views agree
with flat timing within 6.2 ps. The groups that meet the top's ports
(decoder, retire and scan) differ by 10 to 46 ps, because the two count
the port budgets from different means. On the rebuilt layouts of section 3
the decoder and scan groups differ by up to 25 ps and the retire ports by
at most 10 ps.

5 Open and not run
------------------

* Only sign-off's timing groups ran on the rebuilt layouts. The bench,
  layout, DRC, LVS and IR-drop checks were not run, and neither were the
  new outlines.
* ``dec1_valid`` is now the decoder input with least setup. The entry
  register's synchronous reset puts an AND ahead of it. Registering
  ``dec_valid`` without reset, together with ``rst_n``, and taking the AND
  behind the two registers would keep the same function. The RTL is
  frozen, so this is a proposal only.
* The top's tree hook still takes the DR's clock pin off its buffer
  (``flow/ledger_top/post_clock_tree.tcl``), which leaves the DR's
  registers about 30 ps ahead of the top's mean at SS. Its reason, decoder
  nets without a top cell, no longer holds, and it was left as it is.
