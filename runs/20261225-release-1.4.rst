=============================================
Release 1.4: the four-level derivative
=============================================

Release 1.4 adds the four-level derivative (specification, section 17) beside the
released three-level design, which it rebuilds at both grades with the lane's
read-out beat change. This record gives the first whole runs, the whole runs of the
release, the recording and release runs, ``make checks``, the views-against-flat
table and the further DRC samples of the derivative, and the metal-only stage on the
three lanes. The runs that decided the derivative's outlines and lane tree are in
"The four-level derivative: first builds". Setup is at SS and hold at FF, from
sign-off unless another check is named.

1 First whole runs
==================

The released design was built at both grades by ``make signoff`` from clean clones
of commit dab101d (runs whole-8a and whole-9a), and the derivative from 8fb2338
(whole-10a), with ``FLOW_CORES=8`` and ``JOBS=4``. Every partition passed sign-off.
The 1,074.21875 MHz top, timed by sign-off, kept 6.1 ps of hold at FF, against
11.6 ps in release 1.3, on the forward request paths from the DR::

    Startpoint: u_dispatch (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_forward0.request[68]$_DFF_P_
                                            0.0061   slack (MET)

The top's ECO repairs the hold of the paths from the DR's clock pin on the routed
database to a margin of 12 ps, and sign-off reads these paths about 6 ps worse than
the flow's extraction. The margin became 18 ps at every build (commit 5192a1b), and
these runs were stopped in their top's DRC. Their other figures: 976.5625 MHz top
+34.1 / +14.7 ps, derivative's top +25.5 / +13.3 ps (timing check alone).

2 Whole runs
============

Each build was built by ``make signoff`` from a clean clone of 5192a1b beside the
lock, into an empty build folder, with ``FLOW_CORES=8``, ``JOBS=4`` and
``SIGNOFF_ARGS=--record``, the three side by side from 17:12 UTC: clean-8
(976.5625 MHz), clean-9 (``GRADE=1074``) and clean-10 (``LEVELS=4``). Every layout
was built, and both partitions of each build passed::

    SIGNOFF PASS book_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS book_lane_1074: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder_1074: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS book_lane_levels4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder_levels4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The make loops were then stopped at 18:14 to 18:17 UTC, before or at the start of
each top's sign-off, to give the machine to the release runs, so no whole run judged
its top. Each checkout was brought to the release commit 61cf214, whose changes
since 5192a1b are the testbenches, SRAM models, reference model cases, the
1,074.21875 MHz grade's bench period, the derivative's power window comments, the
metal-only change lists and documents, and ``make flow-build`` ran no stage in any
of them. The DR's final DEF at 976.5625 MHz is identical to release 1.3's (clean-6).
The four-level lane's and both grades' lanes' final DEFs are identical to those of
the development builds on which the metal-only cases ran (section 6).

3 Recording and release runs
============================

Each top's figures were recorded by ``signoff run signoff/NAME.toml --record``
with every check but DRC, LVS, coverage, mutants and gate simulation, into
``build/signoff/NAME``, since sign-off compares a release run's figures with
``runs/signoff.csv`` and refuses to record in a release run. The partitions' rows
came from the whole runs. The 976.5625 MHz recording run lost one routing tile to
the machine's memory limit (``openroad exited with -9``, the kernel's out-of-memory
kill), and its rows were written. Then ``signoff run signoff/NAME.toml --release``
judged every configuration, each with its own output folder ``build/release/NAME``.
Three runs started side by side with the recording runs were killed the same way
(``book_lane_1074``'s routing check, the 976.5625 MHz top's sign-off process, and the
derivative's top's routing check) and were run again from the start with fewer
runs beside them. The verdicts:

::

    SIGNOFF PASS book_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS book_lane_1074: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder_1074: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top_1074: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS book_lane_levels4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder_levels4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top_levels4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, record and levels checks passed in each, the last reading the partitions'
whole-run reports. The rows of ``runs/signoff.csv`` that the release runs compared
with are those of the whole runs and the recording runs, committed after the
release commit. CI (``make ci``) passed on a clean clone of 54ba719 with an empty
home folder in 11.3 minutes while three release runs used the machine.

4 Checks
========

``make checks`` passed in each checkout (scan shift simulation of every chain at
every level, the four-state simulation, flat timing, SLVT share, clock reports and
the floorplan check). Flat timing, in ps:

=====================  ==============  ==============  ==============
Figure                 976.5625 MHz    1,074 MHz       Four levels
=====================  ==============  ==============  ==============
setup, SS, func        +38.7           +25.2           +26.3
hold, SS, func         +23.9           +17.7           +25.7
hold, FF, func         +9.6            +5.4            +4.1
hold, FF, shift        +8.5            +4.8            +5.9
=====================  ==============  ==============  ==============

Against release 1.3 the released design's flat setup at SS, hold at SS and hold at
FF in the func mode moved by +14.9, +0.2 and -1.3 ps at 976.5625 MHz, and by -0.7,
-2.7 and -0.8 ps at 1,074 MHz, whose FF shift hold moved by -0.5 ps. SLVT shares: 6.1, 1.2 and 7.1% (976.5625 MHz); 6.7, 3.1
and 10.5% (1,074 MHz); 8.4, 1.2 and 5.7% (four levels). Utilisation at placement:
lane 54.1, 54.2 and 53.9%, DR 54.9, 54.9 and 53.7%.

5 Derivative's hand-off
=======================

``make handoff LEVELS=4`` ran in clean-10's flow build and wrote
``build/levels4/handoff``. ``make abstract-timing LEVELS=4`` timed its top on the
partitions' views and flat (worst slack in ps, func mode):

=======  ======  ==========  ==========  =========  =========
Group    Corner  Setup view  Setup flat  Hold view  Hold flat
=======  ======  ==========  ==========  =========  =========
decoder  SS      34.6        48.3        39.2       25.7
decoder  FF      169.8       173.4       13.4       4.1
retire   SS      210.6       202.3       121.0      102.5
forward  SS      48.8        50.6        73.3       72.7
return   SS      51.7        58.0        56.9       55.0
scan     SS      48.8        52.7        56.6       41.3
scan     FF      279.9       285.7       34.7       30.1
=======  ======  ==========  ==========  =========  =========

The views are up to 18.5 ps optimistic on hold (retire at SS) and read setup within
8.3 ps of flat timing.

Sign-off's DRC on further samples of windows (``make drc-seeds LEVELS=4`` with
seed 2, on clean-10's files) passed at both partitions with no judged marker: the
lane on 68 of its 340 windows and the DR on 36 of its 160. Seed 3 of the
partitions and the top's further seed were started and stopped unfinished to give
the machine to the release runs, so the top's DRC rests on sign-off's own sample.

6 Metal-only stage
==================

The three change lists (``lane_revision``, ``lane_revision_1074`` and
``lane_revision_levels4``) ran on development builds of the lanes whose final DEFs
are identical to clean-8's, clean-9's and clean-10's. Each took five spares, added,
moved or removed no cell, changed 12 or 13 nets and passed sign-off's frozen,
equivalence, routing, timing, structure, LVS and DRC checks, with setup +35.6,
+35.4 and +29.1 ps and hold +15.4, +15.1 and +14.9 ps after the change (integration
notes, section 10.4). ``new_cell`` failed the frozen check as intended.
