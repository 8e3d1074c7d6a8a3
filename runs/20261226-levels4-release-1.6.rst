====================================================
Release 1.6 of the four-level derivative (clean-20)
====================================================

The four-level derivative was laid out and signed off again with the rebalancer of
8fb5ba8, whose choice for windows of 0 and 1 cycle reads that window's own counts
(specification, section 7.3). Its layouts and sign-off had been release 1.4's
(clean-10, commit 5192a1b), made with the earlier rebalancer. This record gives
the check that runs the top testbench on the final netlists, its result on release
1.4's four-level netlists, the whole run clean-20, and what was not checked. Setup
is at SS and hold at FF, from sign-off unless another check is named.

1 Top testbench on the final netlists
=====================================

Sign-off's gate simulation of the top links the top's final netlist with the
partitions' RTL, so it runs the top testbench on the current rebalancer whatever
the DR's netlist holds. ``make netlist-bench`` (e530de6, part of ``make checks``)
runs each of the top testbench's twelve runs on the top's final netlist linked with
the lane's and the DR's final netlists, in four states, at the build's period.

Release 1.4's four-level netlists were built again from a clean clone of its
commit 61cf214 with ``make flow-build LEVELS=4`` (``FLOW_CORES=4``) into an empty
folder. Their cell counts and SLVT shares equal clean-10's (lane 30,529, DR 40,657,
top 6,190 cells; 8.4, 1.2 and 5.7% SLVT), and the lane's final DEF equals clean-20's.
On them eleven runs pass and the ``rebalance`` run fails on both of the windows
that the mended rebalancer serves::

    netlist bench FAIL +test=rebalance +period_ns=1.024
    ERROR cycle 25701: one add in a window of 1: 0 migrations completed, 1 expected
    ERROR cycle 25886: window 1: stream 0 locate 2 in lane 2 and locate 3 in lane 3, lanes 0 and 3 expected
    ERROR cycle 26401: one add in a window of 0: 0 migrations completed, 1 expected
    ERROR cycle 26586: window 0: stream 0 locate 2 in lane 2 and locate 3 in lane 3, lanes 0 and 3 expected

All twelve runs passed on the four-level development build of cdcb85d (34
seconds), on the released 976.5625 MHz netlists of clean-13 and on the 1,074.21875
MHz netlists of clean-14 (at 0.9309 ns), and in clean-20 (section 2)::

    window 1: stream 0 locate 2 in lane 0, locate 3 in lane 3
    window 0: stream 0 locate 2 in lane 0, locate 3 in lane 3
    netlist bench PASS +test=rebalance +period_ns=1.024

2 Whole run (clean-20)
======================

``make signoff LEVELS=4`` ran from a clean clone of e530de6 beside the lock into an
empty build folder, with ``SIGNOFF_ARGS=--release``, ``JOBS=5``,
``SIGNOFF_PARALLEL=3`` and ``FLOW_CORES=6``, from 16:22 to 18:39 UTC: the flow of
every level and the hand-off in 7 minutes, the partitions' sign-off side by side
in 31 minutes, the top's in 79 (its DRC 4,754 s on five jobs) and ``make checks
LEVELS=4`` in 20. Nothing was changed in the checkout or the folder during the run,
and every level passed at the release bars, record check included::

    SIGNOFF PASS book_lane_levels4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder_levels4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top_levels4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's final DEF equals that of release 1.4's four-level lane built again
(section 1), and its figures equal clean-10's: setup +29.1 ps (``rsp0_grant`` into
``u_output.reserved``), hold +14.9 ps, skew 27.2 ps, 42.95 mW, 0.18% IR drop. The
DR's final DEF equals the development build's of cdcb85d: setup +66.7 ps
(``u_rebalancer.hot_count`` into ``u_rebalancer.state``), hold +20.7 ps (decoder
input into the entry register), skew 23.7 ps, 71.49 mW, 0.71% IR drop, 40,437
cells. The top reads setup +19.6 ps (``u_forward0.request[12]`` into
``u_agent.result_data``), hold +12.3 ps (a scan path between two return
registers), skew 22.8 ps, 248.29 mW, 1.01% IR drop and 6,298 cells. The top's
gate simulation passed its 24 runs, ``rebalance`` among them, and its goals 4 of 4.

``make checks LEVELS=4`` passed every check::

    PASS book_lane utilisation: 53.9% of 31275 um2 (target 54% within 1 point)
    PASS dispatch_reorder utilisation: 53.9% of 14577 um2 (target 54% within 1 point)
    PASS book_lane slvt: 8.4% of 30529 cells (LVT 2572, RVT 25391, SLVT 2566), limit 25%
    PASS dispatch_reorder slvt: 1.6% of 40437 cells (LVT 3127, RVT 36678, SLVT 632), limit 25%
    PASS ledger_top slvt: 5.8% of 6298 cells (LVT 668, RVT 5264, SLVT 366), limit 25%
    FF    func   hold         6.7        0.0  PASS
    FF    shift  hold         7.8        0.0  PASS
    SS    func   setup       21.0        0.0  PASS
    SS    func   hold        21.2        0.0  PASS

with the scan shift simulation of all 24 chains at the top and 4 at each partition
(no wrong bit), the four-state simulation, every clock report, and the netlist
bench's twelve runs. Flat setup's worst path is the top's
``u_forward0.request[12]`` into ``u_agent.result_data[0][7]``, and flat hold's the
decoder input ``dec0_event[68]`` into the DR's entry register at FF.

``make flow-build`` wrote the derivative's hand-off into ``build/levels4/handoff``
of the run.

.. image:: pictures/20261226-r16l4-ledger_top-route.png
   :width: 320

.. image:: pictures/20261226-r16l4-dispatch_reorder-route.png
   :width: 60

3 After the whole run
=====================

``make abstract-timing LEVELS=4`` timed the top on the partitions' views and flat
with clean-20's files (worst slack in ps, func mode)::

    Group    Corner  Setup view  Setup flat  Hold view  Hold flat
    decoder  SS      35.5        45.2        42.6       21.2
    decoder  FF      166.4       173.2       16.9       6.7
    retire   SS      218.9       230.4       122.1      123.9
    return   SS      29.5        31.4        88.8       86.4
    scan     SS      61.8        56.1        97.4       79.0
    scan     FF      290.6       289.7       46.3       39.0

The views read setup within 11.5 ps of flat timing (5.7 ps optimistic on the scan
group at SS), and hold up to 21.4 ps optimistic on the decoder inputs at SS, 18.4
ps on the scan group at SS and 10.2 ps on the decoder inputs at FF. Hold at the
neighbours' ports is judged by flat timing.

``make drc-seeds LEVELS=4`` drew sign-off's DRC on a further sample (seed 2) with
clean-20's files, and passed at every level with no judged marker::

    book_lane         PASS  drc  3 of 3 items passed, 779 s    68 of 340 windows
    dispatch_reorder  PASS  drc  3 of 3 items passed, 477 s    36 of 160 windows
    ledger_top        PASS  drc  3 of 3 items passed, 3360 s   337 of 1681 windows

4 Before and after
==================

=================================  ==============  ==============
Figure                             1.4 (clean-10)  1.6 (clean-20)
=================================  ==============  ==============
Lane setup, hold (ps)              +29.1, +14.9    +29.1, +14.9
DR setup, hold (ps)                +68.3, +20.3    +66.7, +20.7
DR skew, sign-off (ps)             35.7            23.7
DR cells (final netlist)           40,657          40,437
DR utilisation at placement        53.7%           53.9%
DR power, TT (mW)                  71.48           71.49
Top setup, hold (ps)               +25.1, +13.3    +19.6, +12.3
Top cells (final netlist)          6,190           6,298
Top power, TT (mW)                 248.32          248.29
Flat setup, SS (ps)                +26.3           +21.0
Flat hold, SS / FF func (ps)       +25.7 / +4.1    +21.2 / +6.7
Flat hold, FF shift (ps)           +5.9            +7.8
SLVT lane, DR, top (%)             8.4, 1.2, 5.7   8.4, 1.6, 5.8
=================================  ==============  ==============

The top's setup fell by 5.5 ps and its flat setup by 5.3 ps with the routed
rounds of release 1.6's ECO stage, whose hold buffers on the paths from the DR and
the lanes and on every scan input raised the top's cells by 108; every figure is
within the derivative's limits (setup and flat setup at least +10 ps, partition
hold at least +10 ps).

5 Not checked
=============

* DRC rests on sign-off's own sample and seed 2 at each level (section 3); the
  deck was not run on the whole die, and no third seed was drawn.
* Signoff's record of the derivative (``runs/signoff.csv``) holds release 1.4's
  and the development build's figures, within which clean-20 passed its record
  check; it was not recorded again.
