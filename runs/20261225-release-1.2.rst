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

RELEASE_LINES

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
above 10 ps everywhere.

6 Hand-off checks
=================

VIEWS_TEXT

DRC_TEXT

7 Not run or not shown
======================

* The SRAM clock check of the DR bench watches for accesses that are not due only
  in the bench's idle tail, and the lane's macro model has no such check.
* The metal-only stage's test uses no spare flip-flop.
* No register group was gated, and the lane's power window carries 0.816 events
  per cycle.
