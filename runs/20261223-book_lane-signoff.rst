book_lane sign-off, 23 and 24 December 2026
===========================================

1 Run
-----

The whole sign-off command was run once on the routed lane of routing run 3
(``build/book_lane/final/book_lane.def`` and ``.gds``, written at 23:14 from
commit 72a42ed), with the netlist of the first synthesis and the RTL at commit
f1d2ca2. It took 14 minutes on 6 cores. Every check passed except ``record``,
which failed because ``runs/signoff.csv`` had no row for the lane yet. The
verdict was SIGNOFF FAIL for that reason alone.

2 Report lines
--------------

The main lines of the report are listed below, in the order printed.

::

    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  crossings    2 of 2 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 259 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  rtl          6 of 6 items passed, 357 s
    PASS  routing      6 of 6 items passed, 426 s
    PASS  bench        14 of 14 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 462 s
    PASS  power        3 of 3 items passed, 552 s
    PASS  clocks       10 of 10 items passed, 617 s
    PASS  sdc          20 of 20 items passed, 618 s
    PASS  gatesim      22 of 22 items passed, 645 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  mutants      2 of 2 items passed, 831 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for book_lane: run once with --record, and commit it
    figures: synth_cells=28190 die_area_um2=31872 core_area_um2=31098 cell_area_um2=5097.6
             power_mw=60.053 period_ns=1.024 setup_slack_ns=0.027223 hold_slack_ns=0.007187

3 Notes
-------

The notes that the command printed are summarised below.

* Paths that touch ``fakeram7_64x256`` are estimates, because the macro's timing
  view is typical only. The power and IR drop of the macros rest on the
  specification's 3 mW each.
* Equivalence and the RTL comparison were made with ``scan_en`` at 0, and the
  scan outputs were not compared. The scan chains are checked by the project's
  own scan shift simulation.
* The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal and
  vias to the cells' pins, with the macros as black boxes.
* Two control mutants survived (``book_store.sv`` line 119, ``book_update.sv``
  line 83). Both only make an idle macro read, which no output shows. The bars
  were met with them.

4 Second run, with the record
-----------------------------

The lane was built again by ``make flow-build`` (route from commit 645429b, then
the ECO stage at commit a0d0cd8, which found nothing to repair on the lane) and the
whole sign-off was run with ``--record`` at 00:49 on 24 December. It took 13
minutes on 6 cores and ended in SIGNOFF PASS, with every check passed and the
figures written to ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  mutants      2 of 2 items passed, 773 s
    SIGNOFF PASS book_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the two runs are compared below.

=========================  ============  ============
Figure                     First run     Second run
=========================  ============  ============
setup slack, SS func       +27.2 ps      +24.3 ps
hold slack, FF             +7.2 ps       +3.3 ps
hold slack, SS             not read      +23.6 ps
clock latency, SS          200 ps        185 ps
clock skew                 26.5 ps       25.0 ps
port skew                  7.9 ps        15.4 ps
power                      60.1 mW       60.0 mW
IR drop                    not read      0.33% (2.3 mV)
utilisation                not read      56.7%
router violations          0             0
=========================  ============  ============

The hold margin at FF is 3.3 ps. Flat timing across the hierarchy has read hold
inside a block a few picoseconds worse than the block alone, so this margin is
thin for the top and is to be raised with the hold margin of the lane's repair.
