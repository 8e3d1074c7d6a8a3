=================================================
Release 1.3: the 1,074.21875 MHz grade
=================================================

Release 1.3 adds the 1,074.21875 MHz grade (specification, section 16) beside the
976.5625 MHz grade of release 1.2, which it keeps unchanged. This record gives the
whole run of each grade, the release runs, the figures of both grades, the
views-against-flat table and the further DRC samples of the new grade, and the
metal-only stage's test on the new grade's lane. The runs that decided the plan and
the flow are in "The 1,074.21875 MHz grade: first timing and first builds".

1 Whole runs
============

Each grade was built by one ``make signoff`` from a clean clone of main beside the
lock, into an empty build folder, with the make defaults (JOBS=8, FLOW_CORES=8).
The two runs ran side by side on the machine's 15 cores.

Run clean-6 built the 976.5625 MHz grade from commit 272fac9 with
``SIGNOFF_ARGS=--record``, from 10:15 to 11:30 UTC (75 minutes). It ended with
exit 0::

    SIGNOFF PASS book_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ledger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its final DEFs are identical to clean-5's at every level, and every figure equals
release 1.2's, so ``runs/signoff.csv`` did not change. ``make checks`` passed:
flat timing setup +23.8 ps at SS, hold +23.7 ps at SS and +10.9 ps at FF, the scan
shift simulation of every chain, the four-state simulation, the SLVT share (lane
5.4%, DR 1.2%, top 1.2%), the clock reports and the floorplan check (lane 54.1% and
DR 54.9% at placement).

The first run of the new grade, from commit 272fac9, built every layout and then
ran no sign-off, because make's loop named each configuration as
``signoff/$level_1074.toml``, an empty shell variable::

    SIGNOFF ERROR: signoff/.toml: [Errno 2] No such file or directory: 'signoff/.toml'

The loop was corrected in aba43bd, and run clean-7 built the new grade from that
commit with ``GRADE=1074 SIGNOFF_ARGS=--record``, from 10:31 to 11:52 UTC
(81 minutes)::

    SIGNOFF PASS book_lane_1074: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder_1074: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ledger_top_1074 (not signed off): 27 passed; failed: coverage, mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's coverage and mutant groups could not run the compact rate testbench::

    error run: run test=smoke of ledger_rate_tb does not pass: BENCH FAIL, after: [279] MISMATCH
      ledger_rate_tb.dut.u_dispatch.g_stream[0].u_directory.g_half[0].u_ram.u_macro: 279 clk edges in 280 cycles of ce_in

That testbench starts its clock 1 ns after time 0, and in the coverage build the
directories' first access then spans 280 periods by its duration at any period
under 1 ns (the same binary passed at 1.024 ns and failed at 0.928, 0.930, 0.932,
0.940 and 0.960 ns). Its figures are in cycles, so commit c9a2627 runs it at
1.024 ns at the new grade, ahead of the period that sign-off adds, and the full
testbench stays at the grade's bench period of 0.930 ns. ``make checks`` passed:
flat timing setup +25.9 ps at SS, hold +20.4 ps at SS and +6.2 ps at FF in the
func mode (+5.3 ps in the shift mode), the scan shift simulation, the four-state
simulation, the SLVT share (lane 6.4%, DR 3.1%, top 11.6%), the clock reports and
the floorplan check (lane 54.3% and DR 54.9% at placement).
``runs/signoff.csv`` gained the new grade's rows, committed in c9a2627.

2 Release runs
==============

Commit c9a2627 was pulled into both clones, and ``make flow-build`` (with
``GRADE=1074`` in clean-7's) ran no stage. Each configuration then ran with
``signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME`` (-j 6 at
the tops), the partitions side by side and then the tops. The verdicts are listed
below.

=========================  =======================  ============  ==============
Configuration              Verdict                  DRC windows   Time
=========================  =======================  ============  ==============
``book_lane``              SIGNOFF PASS, 29 passed  65 of 323     11:56 to 12:15
``dispatch_reorder``       SIGNOFF PASS, 29 passed  36 of 156     11:56 to 12:14
``ledger_top``             SIGNOFF PASS, 30 passed  337 of 1,681  12:51 to 13:41
``book_lane_1074``         SIGNOFF PASS, 29 passed  65 of 323     11:56 to 12:15
``dispatch_reorder_1074``  SIGNOFF PASS, 29 passed  36 of 156     11:56 to 12:21
``ledger_top_1074``        SIGNOFF PASS, 30 passed  337 of 1,681  12:51 to 13:41
=========================  =======================  ============  ==============

The tops' first release runs, started at 12:19 and 12:25, stopped in their DRC when
the build disk filled with the development builds' files::

    RuntimeError: Write error on file: .../release/ledger_top/drc//window0.gds (errno=28)

Older build folders were removed and both tops were run again from the start into
emptied folders; the runs above are those. The partitions' runs had ended before.

The lock check (3 of 3) and the record check passed in every run, and each top's
levels check read its partitions' whole runs of the same GDS.

3 Figures
=========

The main figures of both grades are listed below, from the whole runs. Setup is at
SS and hold at FF, and power at TT on the full-rate windows.

Setup and hold are in ps, skew in ps, power in mW, and the cells are those of each
level's final netlist as the SLVT check counts them (spares included).

================  =====  =====  =====  ====  ======  =======  =====  ======
Level             Grade  Setup  Hold   Skew  Power   IR drop  SLVT   Cells
================  =====  =====  =====  ====  ======  =======  =====  ======
book_lane         976    +35.8  +15.8  25.0  41.96   0.31%    5.4%   26,832
book_lane         1074   +29.9  +16.1  21.9  46.29   0.21%    6.4%   27,904
dispatch_reorder  976    +68.6  +21.9  23.7  71.29   0.71%    1.2%   39,751
dispatch_reorder  1074   +62.5  +17.2  26.1  78.41   0.78%    3.1%   40,104
ledger_top        976    +24.4  +13.4  12.0  244.10  1.02%    1.2%   6,208
ledger_top        1074   +16.7  +11.6  17.2  269.03  1.12%    11.6%  6,231
================  =====  =====  =====  ====  ======  =======  =====  ======

The lane's SRAM clock pins arrive +15.6 to +30.6 ps after its register mean at SS
at the released grade and +19.8 to +38.1 ps at the new grade, and the lane's clock
skew is 25.0 and 21.9 ps. The new grade's lane holds 20 spare clusters (360 cells,
39.7 um2), one more than the released grade's, since the count is 1% of the placed
cell area (3,817.5 um2) rounded up. The DR (20) and the top (11) hold the released
counts. ``make workload-rate`` counted the same events in the windows of both grades:
2,247 in 2,752 cycles in the lane, 464 in 232 in the DR and 2,688 in 1,344 at the
top.

4 Views against flat timing
===========================

``make abstract-timing GRADE=1074 HANDOFF_ROOT=...`` on clean-7's layouts gave the
table below (ps, func mode). Flat timing judges every group. The views read the
decoder, retire and scan hold 6 to 18 ps optimistic, as at the released grade,
and the forward group's setup 5.2 ps optimistic at SS.

=======  ======  ==========  ==========  ==========  =========  =========  ==========
Group    Corner  Setup view  Setup flat  Difference  Hold view  Hold flat  Difference
=======  ======  ==========  ==========  ==========  =========  =========  ==========
decoder  SS      34.8        39.9        5.1         37.9       20.4       -17.5
decoder  FF      150.0       150.1       0.1         12.6       6.2        -6.4
retire   SS      148.3       153.8       5.5         120.0      107.0      -13.0
retire   FF      311.5       316.2       4.7         43.9       36.8       -7.1
forward  SS      34.8        29.6        -5.2        58.1       56.1       -2.0
forward  FF      443.8       443.9       0.1         11.6       11.4       -0.2
return   SS      34.1        39.0        4.9         69.8       67.2       -2.6
return   FF      417.3       422.1       4.8         27.0       26.5       -0.5
grant    SS      143.3       142.8       -0.5        190.0      200.1      10.1
grant    FF      486.0       486.0       0.0         108.5      116.8      8.3
credits  SS      167.5       167.9       0.4         141.1      133.4      -7.7
credits  FF      541.8       542.7       0.9         52.5       49.3       -3.2
scan     SS      16.7        25.9        9.2         87.1       75.0       -12.1
scan     FF      237.7       241.0       3.3         40.4       34.2       -6.2
=======  ======  ==========  ==========  ==========  =========  =========  ==========

5 DRC with further seeds
========================

``make drc-seeds GRADE=1074 HANDOFF_ROOT=...`` drew sign-off's DRC on further
windows of clean-7's layouts, each seed in a run of its own on 3 cores. Every
partition run passed with no judged marker::

    book_lane         seed 2  PASS  drc  3 of 3 items passed, 742 s   65 of 323 windows
    book_lane         seed 3  PASS  drc  3 of 3 items passed, 798 s   65 of 323 windows
    dispatch_reorder  seed 2  PASS  drc  3 of 3 items passed, 492 s   36 of 156 windows
    dispatch_reorder  seed 3  PASS  drc  3 of 3 items passed, 622 s   36 of 156 windows

The top's seed 2 passed as well, with no judged marker (the 312,249 markers lie in
the 14 rules that stock blocks break too)::

    ledger_top        seed 2  PASS  drc  3 of 3 items passed, 4797 s  337 of 1,681 windows

6 Metal-only change on the new grade's lane
===========================================

The stage's test case was written again on the new grade's synthesis names
(``tests/cases/metal_eco/lane_revision_1074``), since that netlist numbers its
gates differently: ``_00146_``, ``_00147_``, ``_10529_``, ``_10525_``, ``_10594_`` and
``_10629_`` take the places of the released list's ``_00146_``, ``_00147_``,
``_10614_``, ``_10615_``, ``_10673_`` and ``_10707_``. It ran with
``METAL_ECO_RELEASE`` on the new grade's lane of the first build of 272fac9,
whose final DEF equals clean-7's. It took six spares of clusters 6 and 7, changed
14 nets and routed them with no violation, and kept setup +15.7 ps and hold
+13.5 ps by the stage's own estimate. The testbench passed 6 of 11 tests as
committed and 11 of 11 as patched, on the changed RTL and on the final netlist
(both at 1.024 ns, since the stage's bench targets read the default grade's
description; neither simulation has delays). Sign-off with
``signoff/book_lane_1074.metal_eco.toml -D case=lane_revision_1074``, one check at
a time:

===========  =======  ==============================================================
Check        Verdict  Report line
===========  =======  ==============================================================
frozen       PASS     base layers, pins, outline: 0 changes (nets_rerouted=14)
equiv        PASS     5974 of 5974 registers' next states proved equal
routing      PASS     0 violations, 0 shorts, 0 of 29926 signal nets open
timing       PASS     setup +29.9 ps at SS, hold +16.1 ps at FF
structure    PASS     6 of 6 items
lvs          PASS     0 shorts, 0 of 29928 nets open, 0 of 463 ports unlabelled
drc          PASS     0 judged violations on 65 of 323 windows
===========  =======  ==============================================================

The worst slew at SS (259 ps against 320) is on the change, a NOR2 spare of
cluster 7 driving about 45 um to cluster 6. The DRC sample held one cell of
cluster 7 and none of cluster 6, and the routing check covered the rerouted nets.

7 Not run, and open
===================

The released grade's views-against-flat table and DRC samples are those of
release 1.2, since its layouts are identical. The new grade's TT and shift-mode
groups were not tabulated against flat timing. The open items are listed in the
README and ``tb/pending``: the released grade's top and flat setup, kept at
release 1.2's +24.4 and +23.8 ps, and the new grade's extra spare cluster in the
lane.
