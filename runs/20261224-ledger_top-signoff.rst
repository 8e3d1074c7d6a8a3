ledger_top sign-off, 24 December 2026
=====================================

1 Run
-----

The whole sign-off command was run once on the top of close run 3
(``build/ledger_top/final/``, written by the ECO stage from commit 25b07bd), with
the partitions as hardened blocks from their views and GDS and the compact rate
testbench as the top's bench. It started at 02:15 on 4 cores. Timing, clocks,
electrical, routing, equivalence, the RTL comparison, gate-level simulation and
power passed. IR drop, LVS and coverage failed, and are listed in
``signoff/pending`` with their figures.

2 Report lines
--------------

The failing items are listed below as printed.

::

    FAIL  coverage     2 of 3 items passed, 81 s
            fail branches: 84.615 % (at least 90), 352 of 416 covered; not rtl/dr/dispatch_stage.sv:209 (cond_then), ...
    FAIL  ir           0 of 2 items passed, 350 s
            fail drop/VDD: 2.6119 % (at most 2), 18.3 mV at u_lane0 (141.318, 306.246)
            fail drop/VSS: 2.3584 % (at most 2), 16.5 mV at u_lane0 (141.318, 305.862)
    FAIL  lvs          1 of 3 items passed, 473 s
            fail gds/cells: 1 cells differ between the GDS and the database: book_lane is not drawn as in its library
            error run: the connections were not traced, since the cells differ

The passing groups were lock, design, size, structure, placement, crossings,
equiv, grid, rtl, bench, parasitics, slack (36 items), electrical (13), corners,
clocks, constrained, exceptions, sdc, power, macros, gatesim and routing.

3 Diagnosis so far
------------------

* Coverage is taken over the RTL of every level by the top's bench, which here is
  the rate testbench alone (latency, workload, one book, smoke). The branches
  it misses are in the DR's allocation, configuration and migration paths, which
  the full top testbench reaches. That testbench builds in Verilator in about 20
  minutes, so it is not yet among the sign-off benches.
* The IR drop is worst inside ``u_lane0``, where the top's drop and the lane's
  own add. The lane alone read 0.33%. The top grid and its feed points have not
  been examined yet.
* LVS compares the lane as drawn in the top's GDS with the lane's library view.
  Why they differ has not been traced.

4 End of the run
----------------

The run ended after 76 minutes, most of it in DRC, with SIGNOFF FAIL. The goals
passed (round trip 9 cycles, event to record 15, 2.0 events per cycle). The
remaining lines are listed below.

::

    FAIL  drc          2 of 4 items passed, 4542 s
            fail gds/cells: 1 cells differ between the GDS and the database: book_lane is not drawn as in its library
            fail rule/M6.AUX.3: 38 of 'M6 may not bend' at (285.98, 54.42) in ledger_top, ... stock blocks have none
    FAIL  levels       1 of 2 items passed, 0 s
            fail dispatch_reorder: build/signoff/dispatch_reorder/report.json says FAIL
    OPEN  mutants      19 of 30 and 10 of 20 caught (rate testbench alone)
    SIGNOFF FAIL ledger_top (not signed off): 23 passed; failed: coverage, ir, drc, lvs, levels, record; open: mutants

Since this run the full top testbench counts for the top's coverage and mutants,
and the top's coverage check passes with it (run with ``--only coverage``).
The M6 bends and the lane's GDS in the top have not been diagnosed.
