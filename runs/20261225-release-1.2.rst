=====================================================
Release 1.2: spare cells and the lane's SRAM clocking
=====================================================

Release 1.2 adds spare cell clusters at every level (specification, section 15),
gives each of the lane's SRAM gates a clock buffer of its own (section 2.4), and is
built from one clean run. This record gives the development builds that decided
the flow's last changes, the clean build, the release runs and the figures against
release 1.1. The metal-only ECO stage's own test is recorded in "Metal-only ECO on
the lane: identity revision 3".

1 Development builds
====================

The spares were first placed at 1% of every level's placed cell area, with one AO22
per cluster. In the development build the lane and the DR signed off with them
(lane setup +32.9 ps, hold +10.5 ps, power 42.04 mW; DR setup +48.5 ps, hold
+17.7 ps, 71.11 mW), so equivalence, gate simulation, LVS and the scan trace
accept the spares without an entry. The review of the plan (design review,
section 4) then changed the make-up and the counts, and the DR's ECO, which
repaired setup to 45 ps and left 48.5 to 55.0 ps at sign-off, was set to 60 ps
(+68.6 ps in clean-5).

The top's sign-off read its setup at +9.3 ps and its hold at +5.5 ps at FF in the
next build::

    Startpoint: dec0_event[80] (input port)    Endpoint: u_dispatch    slack (MET) 0.0093
    Startpoint: u_dispatch                     Endpoint: u_forward1.request[18]$_DFF_P_    slack (MET) 0.0055

The tree step had left the DR 10 ps early against the top's mean, added one buffer
on its clock pin, and the top's own hook then took that buffer out again, as it
had been written to do for the decoder inputs' hold before they were repaired
inside the DR. A top built without spares showed the DR 17.3 ps early in the same
way, so the spares were not the cause. With the buffer kept, the top read +27.9 ps
of setup and +9.1 ps of hold.

The lane's SRAM gate buffers were first allowed to reach a tree net up to 110 um
away. In the first clean attempt the far corner macro found only a leaf-level net
and its clock pin came 78.6 ps after the register mean (estimate at the tree
stage). That attempt was stopped, the reach was raised to 140 um (b8955b3), and
the routed lane of a trial build then read +15.6 to +30.6 ps at SS and +10.1 to
+19.0 ps at FF, which clean-5 repeated exactly.

2 Clean build
=============

Commit b8955b3 was cloned beside the lock into an empty folder, with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--record`` (JOBS=8, FLOW_CORES=8)
ran there from 05:37 UTC on 25 December 2026 (run clean-5, 82 minutes).
It ended with exit 0::

    SIGNOFF PASS book_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ledger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make checks`` passed: flat timing (setup +23.8 ps at SS, hold +23.7 ps at SS
and +10.9 ps at FF), the scan shift simulation of every chain (4, 4 and 24 chains,
with 38, 40 and 214 spare flip-flops counted apart), the four-state simulation (48
control signals, 144 register gate enables and 48 SRAM gate enables known for
1,234 cycles), the SLVT share (lane 5.4%, DR 1.2%, top 1.2%), the clock reports and
the floorplan check (lane 54.1% and DR 54.9% of the core at placement, channels
11.976 um at the widest).

3 Release runs
==============

The sign-off record renewed by clean-5 (``runs/signoff.csv``) was committed as
e3db06d, with the routed pictures, and the checkout was brought to it. The
commits after b8955b3 change documents, run records and the metal-only stage's test
case only, and ``make flow-build`` there ran no stage. Each level was then run with
``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME``, one
after another::

    06:51 to 07:00  SIGNOFF PASS book_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    07:00 to 07:14  SIGNOFF PASS dispatch_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    07:14 to 07:50  SIGNOFF PASS ledger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check (2 of 2 items) and the record check passed at every level, and the
top's levels check read both partitions' release reports. CI (``make ci``) passed
on a clean clone of e3db06d with an empty home folder in 9.6 minutes.

4 Figures
=========

The figures of clean-5 against release 1.1 are listed below. Setup is at SS in the
func mode, hold the worst of both modes at FF, skew sign-off's spread over a level's
register clock pins at SS, and power at TT on the full-rate windows.

=====================  =========  =========  =========  =========  =========  =========
Figure                 Lane 1.1   Lane 1.2   DR 1.1     DR 1.2     Top 1.1    Top 1.2
=====================  =========  =========  =========  =========  =========  =========
Setup (ps)             +35.0      +35.8      +59.2      +68.6      +33.3      +24.4
Hold (ps)              +11.2      +15.8      +14.9      +21.9      +8.8       +13.4
Clock skew (ps)        44.7       25.0       24.4       23.7       15.8       12.0
Power (mW)             41.92      41.96      71.25      71.29      243.86     244.10
IR drop                0.18%      0.30%      0.71%      0.71%      1.01%      1.02%
Placed cells           \-         26,832     \-         39,751     \-         6,208
Spares (cells)         \-         342        \-         360        \-         198
Placement utilisation  54.0%      54.08%     54.6%      54.85%     \-         \-
=====================  =========  =========  =========  =========  =========  =========

The power breakdown of clean-5 in mW is listed below (macros at the
specification's fixed figures; the top's macro column is its partitions).

=====================  ======  ===========  ==========  ======  =======  =======
Level                  Clock   Sequential   Logic       Macro   Leakage  Total
=====================  ======  ===========  ==========  ======  =======  =======
``book_lane``          1.68    3.93         2.58        33.77   1.06     41.96
``dispatch_reorder``   3.02    6.95         3.94        57.39   1.30     71.29
``ledger_top``         0.71    1.28         2.99        239.12  0.00     244.10
=====================  ======  ===========  ==========  ======  =======  =======

Every SRAM clock pin's arrival after the mean of its level's registers, from the
clock reports of clean-5, is listed below.

=====================  =================  =================  ==========================
Level                  SS                 FF                 Release 1.1, SS
=====================  =================  =================  ==========================
``book_lane``          +15.6 to +30.6 ps  +10.1 to +19.0 ps  +23 to +55 ps
``dispatch_reorder``   -0.3 to +14.6 ps   -7.1 to +11.7 ps   within 6 ps
=====================  =================  =================  ==========================

The worst paths are these::

    book_lane         setup SS  rsp1_grant (port) to u_output.store_write[1][2]          +35.8
    book_lane         hold FF   rsp grants into u_output (both modes)                    +15.8
    dispatch_reorder  setup SS  u_allocator.used[866] to u_allocator.used[224]          +68.6
    dispatch_reorder  hold FF   dec1_event[98] to g_stream[1].u_entry.entry_data[54]    +21.9
    ledger_top        setup SS  u_forward1.request[17] to u_lane3/req1_data[17]         +24.4
    ledger_top        hold FF   dec1_event[85] to u_dispatch                            +13.4

5 Below release 1.1
===================

Every margin of the release stands at or above release 1.1's less 3 ps except the
top's setup at SS and flat timing's setup. The top reads +24.4 ps, 8.9 ps below
release 1.1's +33.3 ps, and flat timing +23.8 ps, 20.1 ps below +43.9 ps. Both
are on the forward requests of stream 1::

    ledger_top  Startpoint: u_forward1.request[17]$_DFF_P_   Endpoint: u_lane3 (req1_data[17])   slack (MET) 0.0244
    flat SS     Startpoint: u_forward1.request[17]$_DFF_P_   Endpoint: u_lane1/u_issue.input_request[100]$_DFF_P_   slack (MET) 23.8

The request register stands in the forward station at the west end of the band
(x = 49.8 um, as in release 1.1), and its net reaches the pins of both east lanes
(x = 235 um) through five repair buffers of x2 and x3 drive with slews of 120 to
160 ps, 616 ps from the register's clock pin to ``u_lane3``'s pin. The lanes' clock
pins arrive 252 to 262 ps after the clock port at SS, against 292 to 294 ps in
release 1.1, with the top's register mean at 461.1 ps against 489.7 ps. Keeping
the DR's clock pin buffer (section 1) took the decoder inputs off the worst list,
and this path first appeared as the worst in clean-5. A stronger drive on the
band's long forward nets was not tried, since a design change after clean-5
needs a second whole run. Every check passes with these figures, and setup is
above 10 ps everywhere. Both figures stand as rows in ``tb/pending``
(``release-top-setup``, ``release-flat-setup``).

6 Hand-off checks
=================

``make abstract-timing HANDOFF_BUILD=<clean-5's folder>`` timed the top on the
partitions' views and flat, with both netlists and sign-off's parasitics, in four
sessions (12 minutes). Its table (generated by ``scripts/abstract_table.tcl``) is
copied below, worst slack in ps per path group in the func mode.

=======  ======  ==========  ==========  ==========  =========  =========  ==========
Group    Corner  Setup view  Setup flat  Difference  Hold view  Hold flat  Difference
=======  ======  ==========  ==========  ==========  =========  =========  ==========
decoder  SS      35.9        43.4        7.5         41.7       23.7       -18.0
decoder  FF      180.0       179.3       -0.7        13.4       10.9       -2.5
retire   SS      190.2       189.9       -0.3        113.0      99.0       -14.0
retire   FF      371.4       379.4       8.0         30.4       29.1       -1.3
forward  SS      24.4        23.8        -0.6        58.1       52.1       -6.0
forward  FF      524.8       523.3       -1.5        16.2       14.5       -1.7
return   SS      28.2        34.7        6.5         58.3       56.8       -1.5
return   FF      492.0       496.9       4.9         24.7       24.0       -0.7
grant    SS      162.1       161.6       -0.5        155.6      153.8      -1.8
grant    FF      557.2       558.2       1.0         70.6       70.5       -0.1
credits  SS      252.9       250.8       -2.1        124.5      119.6      -4.9
credits  FF      640.7       640.4       -0.3        48.4       46.5       -1.9
scan     SS      37.1        49.3        12.2        41.1       25.9       -15.2
scan     FF      274.9       274.3       -0.6        26.5       24.8       -1.7
=======  ======  ==========  ==========  ==========  =========  =========  ==========

The views read hold 14 to 18 ps optimistic on the decoder, retire and scan inputs
at SS, as in releases 1.0 and 1.1, and flat timing is the judge there. Against
release 1.1's table the forward group fell from +106.0 to +24.4 ps at SS by the
views (section 5), the grant group from +250.0 to +162.1 ps and the credits from
+339.2 to +252.9 ps, and the return group from +33.3 to +28.2 ps.

``make drc-seeds HANDOFF_BUILD=<clean-5's folder>`` ran sign-off's own DRC check on
further samples of windows, each seed with its own output folder, on 3 cores
beside the clean build's last steps and the release runs. Every run passed
with no judged violation, as listed below. The markers are those in the rules that
stock blocks break too, which sign-off does not judge.

=====================  ===========  ===============  =======  ========  ========
Level                  Seed         Windows          Judged   Markers   Time
=====================  ===========  ===============  =======  ========  ========
``book_lane``          2            65 of 323        0        37,278    955 s
``book_lane``          3            65 of 323        0        37,544    846 s
``dispatch_reorder``   2            36 of 156        0        19,817    439 s
``dispatch_reorder``   3            36 of 156        0        19,090    488 s
``ledger_top``          2            337 of 1,681     0        310,736   4,252 s
=====================  ===========  ===============  =======  ========  ========

7 Not run or not shown
======================

* The SRAM clock check of the DR bench watches for accesses that are not due only
  in the bench's idle tail, and the lane's macro model has no such check.
* The metal-only stage's test uses no spare flip-flop, and its changed layout had
  the checks of its own record only, not a whole sign-off.
* The top's DRC was drawn with one further seed (2), the partitions' with two.
* The DR's SRAM write clock pins do not appear in the clock report's list of block
  clock pins, so the DR's SRAM figures cover the pins that it lists.
* No register group was gated, and the lane's power window carries 0.816 events
  per cycle.
