First make signoff from a clean checkout, 24 December 2026
==========================================================

1 Run
-----

Commit ba3ddcc was exported into an empty folder and ``make signoff`` was
run there once, with the layout tool at 8 threads and sign-off at ``-j 8``.
The build took both partitions from synthesis through placement, route,
final layout, views and clock reports in about ten minutes, and stopped at
the top's global route. Sign-off then ran whole at the lane, the DR and the
top in turn, and ``make checks`` ran last. The target ended with::

    failed: flow-build book_lane dispatch_reorder ledger_top checks

The results of each step are listed below.

============================  ====================================================================
Step                          Result
============================  ====================================================================
build, book_lane              GDS, views, clock reports 6 of 6 PASS
build, dispatch_reorder       GDS, views, clock reports 6 of 6 PASS
build, ledger_top             stopped at global route (GRT-0116)
sign-off, book_lane           FAIL on record alone, 26 checks passed
sign-off, dispatch_reorder    FAIL: bench and the checks that run it, structure, electrical, record
sign-off, ledger_top          FAIL, no layout
floorplan check               31 of 31 items passed at the three placed levels
four-state reset simulation   PASS, 48 control signals known for 1234 cycles
scan shift, SLVT share        PASS at both partitions, FAIL at the top (no final netlist)
flat timing                   FAIL, no parasitics of the top
============================  ====================================================================

2 Causes
--------

The top was placed as committed in ba3ddcc, before the spine band changes of
the top's routing record of 23 December:

::

    [WARNING GRT-1285] 682 nets must cross the edge of the area from (0.0, 0.0)
    to (232.0, 400.0) um, but at these settings the router counts 603 tracks
    across it, so the route can't finish.

The DR's bench, ``tb/dispatch_reorder_tb.sv``, was not in the commit, so the
bench, coverage, mutants, gate simulation, power and IR checks could not run.
Its structure check found 88 unread timestamp inputs, which were listed with
their reason in 776430e. Its electrical check found the scan_en tree over
the slew limit at SS:

::

    fail slew/func/SS: 8 pins over; worst scan_en_buffer_0_262/A 0.3533 ns (at most 0.32)

The working checkout, built with the same targets, gave the same pin and the
same 353.3 ps, so the flow repeats to the picosecond. The ECO recorded on
this day repairs that tree. The lock check was not applicable, since no
locked files lay beside the export, and no level has a row in
runs/signoff.csv yet.

3 Stages by content
-------------------

A second ``make flow-build`` redid nothing at the partitions after
``cts.tcl``, ``views.tcl`` and a synthesized netlist were touched. An edit of
``views.tcl`` redid the views of both partitions alone, and the top's
placement stayed, because the views came out byte for byte the same. After
the ECO was built in (645429b), the same export repaired 18 slew violations
in the DR and none in the lane, wrote their views again, placed the top
again on the changed views and stopped at the same global route.

4 Not run
---------

The hand-off was not reached, since it needs the top's layout. Its copy
step was run once with the lane's GDS standing in for the top's. The
partitions' whole sign-off was not repeated after the ECO.
