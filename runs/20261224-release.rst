Release 1.0, 24 December 2026
=============================

1 Runs
------

Release 1.0 is commit 06afcde. Its layouts were built by run clean-3, one
``make signoff JOBS=8 FLOW_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of da6e15b into an empty build folder (closure record, section 8).
The checkout was then brought to 06afcde, which adds the sign-off record and
documents only; ``make abstract-timing``, which depends on every layout
stage, found every content stamp unchanged and rebuilt nothing. The release
runs were made in that checkout, one level at a time, each with its own
output folder:

::

    signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME

======================  =================  =========  =================================================
Level                   Started (UTC)      Time       Verdict
======================  =================  =========  =================================================
``book_lane``           15:59              10.7 min   SIGNOFF PASS, 28 passed
``dispatch_reorder``    16:10              11.9 min   SIGNOFF PASS, 28 passed
``ledger_top``          16:22              33.1 min   SIGNOFF PASS, 29 passed
======================  =================  =========  =================================================

At the release bars the record check compares every figure with
``runs/signoff.csv`` (written by clean-3), and it passed at every level. The
lock check is not applicable, since no locked files lie beside a clean
checkout, and the coverage and mutant bars count the design's own bench
alone. The top's levels check read the partitions' release reports
(``build/release/book_lane/report.json`` and the DR's, both PASS). The
verdict lines were:

::

    SIGNOFF PASS book_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

2 Main figures
--------------

The release runs judged the layouts of clean-3 and read the same figures.
They are listed below.

====================  =========  =========  =======  =======  ========  ===========  ==========
Level                 Setup SS   Hold FF    IR drop  Util.    Power     Mutants      Branches
====================  =========  =========  =======  =======  ========  ===========  ==========
``book_lane``         +29.0 ps   +4.9 ps    0.74%    55.1%    52.4 mW   30/30 18/20  100%
``dispatch_reorder``  +38.7 ps   +3.9 ps    0.73%    59.7%    73.8 mW   29/30 18/20  99.6%
``ledger_top``        +24.8 ps   +8.2 ps    1.27%    86.1%    287.6 mW  30/30 18/20  99.8%
====================  =========  =========  =======  =======  ========  ===========  ==========

Every level holds 100% of lines. The one branch not taken at the DR and the
top is the rebalancer's wait in its probe state when the probe is not granted
at once (``rtl/dr/rebalancer.sv``, line 300). The mutants that survive are listed in
each report, and none of them has a test yet: in the lane, an issue slot
compare stuck at 1 in the bank enable and the clear action compare in the
read request; in the DR, the rebalancer's single-vote condition inverted, the
dispatch head lookup stuck at 1 and the directory write compare's valid stuck
at 0; at the top, a lane's read-book select
stuck at 1 and a lane's write side inverted.

Flat timing in ``make checks`` of clean-3 gave setup +26.6 ps at SS and hold
+20.8 ps at SS and +6.3 ps at FF in both modes. The worst hold at the
partitions is on input ports against their budgets (closure record, section
8), and it is the one open margin of the release.

3 DRC with further seeds
------------------------

Sign-off's DRC runs the deck on a sample of windows. On the layouts of
clean-3 it was run again with other draws, each with its own output folder
(``signoff run signoff/NAME.toml --only drc --seed N -j 4 --out ...``). No
judged marker was found in any of them.

====================  ====  ==================  ===========  ==========================
Level                 Seed  Windows             Time         Result
====================  ====  ==================  ===========  ==========================
``ledger_top``        0     337 of 1,681        in clean-3   PASS
``ledger_top``        2     337 of 1,681        58.7 min     PASS
``ledger_top``        3     337 of 1,681        54.4 min     PASS
``book_lane``         0     65 of 323           in clean-3   PASS
``book_lane``         2     65 of 323           7.9 min      PASS
``dispatch_reorder``  0     36 of 156           in clean-3   PASS
``dispatch_reorder``  2     36 of 156           4.9 min      PASS
====================  ====  ==================  ===========  ==========================

Each run reports markers in the rules that stock blocks break too (for
example GATE.S.1 between the kit's own cells), which sign-off does not judge:
310,240 at the top with seed 2 and 307,002 with seed 3, 36,667 in the lane
and 20,510 in the DR with seed 2. The windows of the
different seeds may overlap, and their union was not counted.

4 Partition views against flat timing
-------------------------------------

``make abstract-timing`` timed the top in the func mode on the clean-3
layouts twice per corner: on the partitions' Liberty views, and flat with
the partitions' netlists and sign-off's parasitics. The table below was
generated by ``scripts/abstract_table.tcl`` and gives the worst slack in ps
of each path group. The difference is the flat figure less the view's.

=======  ======  ==========  ==========  ==========  =========  =========  ==========
Group    Corner  Setup view  Setup flat  Difference  Hold view  Hold flat  Difference
=======  ======  ==========  ==========  ==========  =========  =========  ==========
decoder  SS      24.8        41.8        17.0        59.5       38.8       -20.7
decoder  FF      171.0       171.9       0.9         20.0       10.6       -9.4
retire   SS      248.9       244.6       -4.3        107.5      101.1      -6.4
retire   FF      403.6       409.0       5.4         40.0       33.8       -6.2
forward  SS      71.3        70.1        -1.2        44.4       40.0       -4.4
forward  FF      536.6       536.6       0.0         8.2        6.3        -1.9
return   SS      80.6        86.1        5.5         77.6       75.5       -2.1
return   FF      470.9       484.4       13.5        46.8       46.0       -0.8
grant    SS      332.0       334.3       2.3         184.2      189.3      5.1
grant    FF      630.0       630.9       0.9         84.8       87.4       2.6
credits  SS      213.4       212.9       -0.5        129.6      122.8      -6.8
credits  FF      599.5       599.0       -0.5        56.7       53.4       -3.3
scan     SS      92.5        112.3       19.8        41.6       20.8       -20.8
scan     FF      290.8       292.8       2.0         26.6       20.6       -6.0
=======  ======  ==========  ==========  ==========  =========  =========  ==========

The views read setup within 6 ps of flat timing on every group between the
levels, and are pessimistic on the decoder and scan inputs at SS (17.0 and
19.8 ps). They read hold optimistic by up to 20.8 ps on the decoder and scan
inputs at SS and by 9.4 ps on the decoder at FF, because flat timing counts
the input budgets from the mean clock arrival over every register of the
block, while a view counts from its own partition's clock pin. Flat timing is
therefore the judge of hold on those groups, and it passed with +10.6 ps on
the decoder inputs at FF. On the layouts before the beat-select change
(run record of the decoder input margin) the hold differences on these groups
were up to 46.3 ps.
