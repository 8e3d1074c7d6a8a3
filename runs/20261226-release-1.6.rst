==============================================
Release 1.6: the rebalancer's window choice
==============================================

Release 1.6 mends the rebalancer for windows of 0 and 1 cycle (specification,
section 7.3). The hot and light lanes were registered from the window's snapshot a
cycle after the window ended, and the migration start then read the difference, the
candidate and its presence from the snapshot as it stood a cycle later. When windows
end in consecutive cycles the snapshot has by then taken the next window's counts,
so a window whose only event is one event of a book started no migration. The two
counts and the hot lane's candidate are now registered beside the lanes (8fb5ba8),
which adds 45 flops to the DR. The DR and the top were laid out again in every
build. The lanes' RTL and layouts are unchanged, and the default build's lanes keep
the dropped register's metal-only change. This record gives the development runs,
the first whole run and the top's hold and setup that it found, the whole runs of
the three builds, and what was not checked. Setup is at SS and hold at FF, from
sign-off unless another check is named.

1 Tests
=======

The DR testbench's ``window_end`` run now sends one event of one book a window, with
each lane in turn as the hot lane, at a threshold of 0: windows of 1 cycle, of 0
cycles, and of 0 cycles with lane 0 disabled. The top testbench's ``rebalance`` run
sends the same case at the top's ports after a reset, with window 1 and window 0.
With the rebalancer of 789227e both runs fail, and with 8fb5ba8 both pass::

    [2820] MISMATCH window 1, lanes 1111, lane 0 hot: no automatic migration within 400 cycles
    ERROR cycle 25674: one add in a window of 1: 0 migrations completed, 1 expected

11 of the DR run's 12 cases fail on 789227e. The case of lane 0 hot with lane 0
disabled passes on both, because the old RTL's choice from the empty window before
it is also hot lane 0 and light lane 1. The bench groups (lock, design, bench,
coverage, mutants) of the DR and the top passed at three and four levels: the DR at
100% of lines and branches, the top at 100% and 99.8%, and 30 of 30 and 20 of 20
mutants at each.

2 DR layouts
============

The DR was laid out at every build from the changed RTL, and its timing checked
with ``signoff run --only timing``. The rebalancer's new path (``state`` from
``hot_count``) is no longer the worst at any build::

    976.5625 MHz   setup +68.1 ps (u_rebalancer.candidate_count), hold +15.2 ps
    1,074 MHz      setup +64.7 ps (u_rebalancer.book from rtn1_result), hold +18.6 ps
    four levels    setup +66.7 ps (u_rebalancer.state from hot_count), hold +20.7 ps

The DR's hold at FF fell from +21.9 to +15.2 ps at 976.5625 MHz, on the decoder
inputs into the entry register, whose input delay counts from the DR's own clock
mean. Its register skew at sign-off rose from 23.7 to 27.1 ps with the new tree.

3 First whole run (clean-12)
============================

``make signoff`` ran from a clean clone of c09af32 into an empty build folder, with
``SIGNOFF_ARGS=--release`` and ``SIGNOFF_ECO_ARGS=--release``::

    SIGNOFF PASS book_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS book_lane_dropped: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dispatch_reorder (not signed off): 28 passed; failed: record; ...
            fail synth_cells: 27883, recorded as 27238 (within 545)
            fail wire_length_um: 2.9365e+05, recorded as 2.8545e+05 (within 5.71e+03)
    SIGNOFF FAIL ledger_top_dropped (not signed off): 29 passed; failed: levels, goals; ...
            fail hold_slack_func_FF_ns: 0.007014 (at least 0.01)

The lanes' figures equal release 1.5's to the last digit (setup +35.6 and +35.5 ps,
hold +15.4 ps, skew 23.0 and 23.1 ps, 41.99 and 41.72 mW). The DR's figures moved
by more than the release bars' 2% in cells and wire, as the change asks, and were
recorded by ``signoff run signoff/dispatch_reorder.toml --record`` in its own
output folder (SIGNOFF PASS, 28 checks, a367dbb).

The top, built again around the new DR's views, read +7.0 ps of hold at FF, under
the +10 ps that the dropped register's change asks of the top (specification,
section 18.5), on a forward request path from the DR and on return paths from
lane 0::

    0.007014  u_forward1.request[44]$_DFF_P_/D      from u_dispatch/fwd1_req[44]
    0.007318  u_return0.return_result[117]$_DFF_P_/D  from u_lane0/rsp0_data[117]

The flow's own timing of the same database read +19.4 and +21.8 ps on these paths.
Stage by stage, sign-off's extraction gives the band's clock tree more load (about
5%), and the capture clock of these registers, 14 buffers deep, arrives 17 ps later
than in the flow, against 5 ps at the DR's clock pin. The routed hold round of the
top's ECO stage repaired the DR's paths alone, to an 18 ps margin. From 9575438 it
takes the lanes' paths too and aims 28 ps. In clean-12's top 79 endpoints from the
DR and 37 from the lanes lay under 26 ps by the flow's timing. The run was stopped
during the top's DRC.

A check of that stage at the other builds (``--only slack`` on a development build)
gave the four-level top +19.9 ps of setup and +12.2 ps of hold, and the 1,074 MHz
top +7.7 ps of setup, under that grade's +10 ps, on the return valid into the DR
and the return mask paths into the return registers. With the routed hold round
held to the DR's paths at 18 ps the same top read +7.5 ps, so the hold buffers were
not the cause. From cdcb85d the stage's routed setup round aims 35 ps at that grade
in place of 20 ps, which gave +21.2 ps of setup and +13.5 ps of hold. The
976.5625 MHz builds run the same commands as at 9575438.

4 Whole runs
============

4.1 976.5625 MHz (clean-13)
---------------------------

``make signoff`` ran from a clean clone of 9575438 into an empty build folder, with
``SIGNOFF_ARGS=--release`` and ``SIGNOFF_ECO_ARGS=--release``, ``JOBS=5``,
``SIGNOFF_PARALLEL=3`` and ``FLOW_CORES=7``, from 10:25 UTC. The lanes' and the DR's
final DEFs equal those of the development build, and the lanes' figures equal
release 1.5's::

    SIGNOFF PASS book_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS book_lane_dropped: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ledger_top (not signed off): 29 passed; failed: record; ...
    SIGNOFF FAIL ledger_top_dropped (not signed off): 30 passed; failed: record; ...
            fail cell_area_um2: 800.27, recorded as 763.16 (within 15.3)
            fail wire_length_um: 1.9257e+05, recorded as 1.8784e+05 (within 3.76e+03)

The top read +23.3 ps of setup and +11.5 ps of hold at FF (the worst now on scan
inputs of the band's forward registers), with 697 hold buffers from the routed
rounds, where clean-12's had placed 349.
Its cell area and wire length were recorded by ``--record --only placement,routing``
(7f09c3c). ``make checks`` then failed in two places::

    FAIL dispatch_reorder utilisation: 55.0% of 14100 um2 (target 54% within 1 point)
    FF    func   hold        -0.6       -0.6  FAIL

The DR's placement now holds 37 um2 more of cells on its frozen outline, and stays
listed. The flat hold miss was from ``scan_in[20]`` into ``u_forward0.request[15]``,
the first flop of one of the top's own chains, whose clock arrives 67 ps after the
register mean from which flat timing counts the scan inputs' budget. The routed
repair of the scan inputs had taken the partitions' chains alone, and from 46f89c5
it takes every scan input. Top sign-off had read the path above its worst of
+11.5 ps.

In clean-13's folder the checkout was brought to 46f89c5 (changes since 9575438:
the ECO stage, the recorded figures and documents), the whole run's top reports
were kept aside, and the steps of ``make signoff`` that follow a top change ran:
``make flow-build`` (the top's ECO stage, final files and views alone), the
change's steps and hand-off, ``signoff run`` of ``ledger_top`` and
``ledger_top_dropped`` with ``--release``, ``make checks`` and ``make checks-eco``.
The routed rounds added one buffer more than at 9575438, and the release runs
passed::

    SIGNOFF PASS ledger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ledger_top_dropped: 31 passed; not applicable: antenna, rebuilt, faults

The top reads +23.9 ps of setup (the return mask into ``u_return0.return_result``)
and +11.6 ps of hold at FF (scan inputs of the forward registers), skew 14.8 ps,
244.38 mW (243.32 mW with the changed lane) and 1.02% IR drop. The changed top's
goals (setup and hold at least +10 ps at the lane and the top) passed, 8 of 8.
``make checks`` passed every check but the floorplan check's DR utilisation
(55.0%): flat setup +23.9 ps at SS, flat hold +29.2 and +29.1 ps at SS and +8.4 and
+7.8 ps at FF (func and shift), the scan shift simulation of every chain, the SLVT
shares (lane 6.1%, DR 1.7%, top 6.2%) and every clock report. ``make checks-eco``
failed only its two targets against release 1.4's flat figures::

    FAIL  flat SS.func.setup         23.9 ps, at least 35.7 (released 38.7 less 3)
    FAIL  flat SS.shift.setup      7553.0 ps, at least 7560.5 (released 7563.5 less 3)

Those targets compare the changed top with the build that the change is made on,
which is now release 1.6's. The changed top's flat figures equal this run's
released ones in every corner and mode, so 89f35f2 sets the targets to them, and
``make checks-eco`` at 89f35f2 in the same folder passed (``TARGET PASS``).

.. image:: pictures/20261226-r16-ledger_top-route.png
   :width: 320

.. image:: pictures/20261226-r16-dispatch_reorder-route.png
   :width: 60

4.2 1,074.21875 MHz (clean-14)
------------------------------

``make signoff GRADE=1074`` ran from a clean clone of 6f60514 into an empty build
folder, with ``SIGNOFF_ARGS=--release``, ``JOBS=3`` and ``SIGNOFF_PARALLEL=3``, from
12:04 UTC, its flows built before it with ``FLOW_CORES=4``. The checkout was
brought to 235e7b8 (the tops' recorded cell area) before the partitions' record
checks, and to 46f89c5 while the DR's sign-off ran. The make was then held, ``make
flow-build GRADE=1074`` rebuilt the top alone (its ECO stage, final files and
views) and the make went on. The top's sign-off that it started with three jobs
was stopped and run again with eight, followed by ``make checks GRADE=1074``. The
lane's and the DR's final DEFs equal the development build's, and the lane's
figures equal release 1.4's::

    SIGNOFF PASS book_lane_1074: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder_1074: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top_1074: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top reads +19.2 ps of setup (the return mask paths), +13.4 ps of hold at FF,
skew 10.0 ps, 268.14 mW and 1.11% IR drop. ``make checks GRADE=1074`` passed
every check but the floorplan check's DR utilisation (55.1%): flat setup +19.1 ps
at SS, flat hold +13.4 and +15.8 ps at SS and +6.9 and +6.4 ps at FF (func and
shift), the scan shift simulation of every chain, the four-state simulation, the
SLVT shares (lane 6.7%, DR 2.9%, top 8.4%) and every clock report.

5 Before and after
==================

The changed levels are listed below against release 1.5 (clean-11, 976.5625 MHz)
and release 1.4 (clean-9, 1,074 MHz).

=================================  =============  =============  =============  =============
Figure                             976, 1.5       976, 1.6       1074, 1.4      1074, 1.6
=================================  =============  =============  =============  =============
DR setup, SS (ps)                  +68.6          +68.1          +62.5          +64.7
DR hold, FF (ps)                   +21.9          +15.2          +17.2          +18.6
DR skew, sign-off (ps)             23.7           27.1           25.7           22.3
DR placed cells                    39,751         40,631         40,104         40,868
DR power, TT (mW)                  71.29          71.45          78.41          78.46
Top setup, SS (ps)                 +34.1          +23.9          +22.6          +19.2
Top hold, FF (ps)                  +14.7          +11.6          +12.3          +13.4
Top skew, sign-off (ps)            11.2           14.8           17.5           10.0
Top placed cells                   6,215          6,615          6,168          6,587
Top power, TT (mW)                 243.12         243.32         268.08         268.14
Flat setup, SS (ps)                +38.7          +23.9          +25.2          +19.1
Flat hold, SS / FF func (ps)       +23.9 / +9.6   +29.2 / +8.4   +17.7 / +5.4   +13.4 / +6.9
=================================  =============  =============  =============  =============

The 976.5625 MHz top's power is that of the changed top (``ledger_top_dropped``),
and release 1.5's likewise. The flat figures are those of ``make checks``, on the
build without the change. The 1,074 MHz DR's and top's skew figures of release
1.4 are those of their clock reports.

6 CI
====

``.ci/run`` passed on a clean clone of 46f89c5 with an empty home folder in 21.2
minutes, while the tops of clean-13 and the DR of clean-14 were being signed off,
and on 5005393 (records and documents since) in 18.9 minutes with the machine
otherwise idle.

7 Not checked
=============

* The tops of both grades were signed off by runs after their whole runs, in the
  same build folders, after the ECO stage changed (sections 4.1 and 4.2).
* The four-level derivative was not built whole or signed off with the mended
  rebalancer. Its DR was timed at sign-off's timing group and its top at the slack
  check on a development build (sections 2 and 3).
* DRC rests on sign-off's own sample of windows at the rebuilt DR and tops. No
  further seed was drawn.
* The flow-to-sign-off hold gap on the band's deep clock branches is covered by the
  repair margin, and its cause in the extraction was not studied further.
* The DR's utilisation at placement misses the floorplan check by at most 0.15
  point at both grades (55.0% and 55.1%), and stays listed.
