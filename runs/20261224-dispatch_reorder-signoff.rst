dispatch_reorder sign-off, 24 December 2026
===========================================

1 Runs
------

The whole sign-off command was run twice on the DR. The runs are compared below.

=====  =====  ===============================  ===========================================
Run    Start  Layout                           Failed checks
=====  =====  ===============================  ===========================================
1      00:00  route step, before the ECO       structure, electrical, coverage, mutants,
                                               record
2      01:33  ECO run 2 (commit 066674a)       bench, coverage, gatesim (one run),
                                               mutants (pending)
=====  =====  ===============================  ===========================================

Run 1 found the 88 timestamp inputs unread, which the specification intends,
so they are now listed under ``[[allow]]`` with that reason. Its slew failure on
the scan_en tree is the cause of the ECO stage (see the DR's ECO record). Its
coverage came from the smoke run alone, because the DR's bench list then named
only that run.

Run 2 read a copy of the DR testbench that was being edited at the time. Its
allocation run then failed on a ROB slot reused as its record left, which the
specification allows, so the fault was in that copy of the testbench and not in
the DR. The committed testbench (d5b7f9a) passes that run. Every layout and
timing check passed in run 2, as listed below.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: setup_slack_ns=0.067088 hold_slack_ns=0.018404 power_mw=76.873 cell_area_um2=5767.5

2 Open
------

The mutants are under the bars (21 of 30 and 13 of 20) and stand in
``signoff/pending``. A third whole run on the committed testbench, with
``--record``, was not made in this pass, so ``runs/signoff.csv`` has no row for
the DR and its record check will fail until it is.
