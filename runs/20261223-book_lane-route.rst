book_lane clock tree and routing, 23 December 2026
==================================================

1 Runs
------

The lane was taken from its placed database of 22:49 (placement run 1)
through the clock tree, global and detailed routing, GDS and its three
Liberty views. The tree is built on the registers alone with a 25 ps skew
bound and clock wires estimated on M5. The eight SRAM clock pins are taken
off the clock net before the tree and hung on it afterwards. Setup is
repaired at SS and hold at SS and FF with 10 ps of margin each. The runs
are listed below. Slack is the flow's own at SS on extracted parasitics,
and overflow counts global route tracks over the adjusted capacity.

=====  ========  =========  ========  ========  ========  ============================================
Run    WNS (ps)  Overflow   DRC       Area      Commit    Change
=====  ========  =========  ========  ========  ========  ============================================
1      +8.8      1001       0         17,611    6e4cf50   first tree and route
2      +8.1      34         0         17,675    72a42ed   15% held back on M3 to M6, SRAM copy at leaf
3      +9.9      40         0         17,639    72a42ed   SRAM copy midway between leaf and pin
=====  ========  =========  ========  ========  ========  ============================================

2 Clock tree
------------

The tree holds 292 buffers in five levels over 6,478 registers, with 208 to
215 ps of latency and 7 ps of skew as built. In run 1 each SRAM got a copy
of its nearest leaf buffer, fed from that leaf's input net and placed at the
macro's pin. The long input wire then gave 79 ps of slew at the copy's input
(clkmacro_buf_1/A, SS). In run 2 the copy stood beside the leaf, and the
long output wire gave 101 ps at the SRAM's clock pin. Run 3 places the copy
midway, which left 78 ps at SS and 66 ps at TT on the worst copy's input
(clkmacro_buf_0/A). Sign-off reads 26 ps of clock slew at the registers, so
this pin is not judged there, but it is the worst of the tree. The SRAMs are
clocked 12 to 44 ps after the registers' mean at SS.

The clock report (scripts/clock_report.tcl) of run 3 gives the figures
below in mode func. Mode shift gives the same.

=======  ==============  ========  ===============  ==================
Corner   Mean insertion  Skew      Port reg. gap    Worst clock slew
=======  ==============  ========  ===============  ==================
SS       200.4 ps        27.8 ps   9.1 ps           78.4 ps
TT       150.2 ps        23.5 ps   5.8 ps           66.4 ps
FF       122.0 ps        21.5 ps   5.2 ps           62.2 ps
=======  ==============  ========  ===============  ==================

The report was seen to fail on a copy of run 3 in which four BUFx2 were put
in front of the clock pin of the port register
u_issue.input_request[109]:

::

    port register from mean          90.8 ps    u_issue.input_request[109]$_DFF_P_
    CLOCK FAIL book_lane func slow: port register u_issue.input_request[109]$_DFF_P_ is 90.8 ps from the mean, over 30

3 Global route
--------------

Run 1 overflowed by 1,001 tracks on 965 gcell edges, all with free tracks,
with 50% held back on M2 and 25% on M3 to M6. The congestion map put almost
all of it at the mouths of the two channels between the back-to-back SRAM
pair and the outer columns (x 40 to 60 and 110 to 130 um, y 120 to 150 um).
The nets there are SRAM read and write data, for example rd_out[1] of
g_macro[7] to two read-mux cells and wd_in[17] shared by g_macro[7] and
g_macro[5]. The placer packs the logic at 55% right up to the channel
mouths (the rows from y 65 to 90 um are almost empty), so about 4,200 SRAM
data pins converge on a strip of logic 60 um wide.

A global route with nothing held back had no overflow, and the detailed
router finished run 1 with no violation, so the 25% reserve above M2 was
more than the detailed router needs for wires that leave the pin channels
straight. Run 2 holds back 15% there and keeps 50% on M2 for the rails and
pin access. Overflow fell to 34 tracks, one track on each of 34 edges,
at the channel mouths and most of them on the east one. Timing at global
route was +8.7 ps (run 1) and +6.3 ps (run 2) with no hold miss.

4 Sign-off and open items
-------------------------

Sign-off on run 3 (``signoff run signoff/book_lane.toml --only
slack,electrical,clocks``) passed:

::

    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  clocks       10 of 10 items passed, 269 s
    figures: period_ns=1.024 setup_slack_ns=0.027223 hold_slack_ns=0.007187

Setup slack is +27.2 ps at SS and +89.2 at FF, hold +28.8 ps at SS and
+7.2 ps at FF, clock latency 200 ps, skew 26.5 ps and port skew 7.9 ps.
Paths through the SRAMs are estimates, since their views are typical only.
The 40 tracks of overflow are not cleared; they need the logic spread from
the east channel mouth, a placement change. Routing, antenna, DRC, LVS and
IR checks were not run here.
