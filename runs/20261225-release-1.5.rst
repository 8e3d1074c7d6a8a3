===============================================
Release 1.5: the lane's dropped register
===============================================

Release 1.5 adds the lane's dropped register to the 976.5625 MHz three-level build
by a metal-only change of release 1.4's routed lane (specification, section 18).
This record gives the whole run of the release (clean-11), the two faults that its
sign-off of the change found and the runs that followed, the release runs, ``make
checks`` and ``make checks-eco``, and CI. The change's development runs are in
"Metal-only change of the lane: the dropped register", and the integration of the
make targets on a stand-in case in "Release 1.5: integration of the lane's
metal-only change". Setup is at SS and hold at FF, from sign-off unless another
check is named.

1 Whole run
===========

The default build was built by ``make signoff`` from a clean clone of 45eb213
beside the lock, into an empty build folder, from 23:10 UTC::

    env -i PATH=$PATH HOME=EMPTY PYTHON_EXE=... FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
      make signoff JOBS=5 SIGNOFF_PARALLEL=3 FLOW_CORES=7 SIGNOFF_ARGS=--release SIGNOFF_ECO_ARGS=--record

The released configurations ran at the release bars, since their layouts were
expected to equal release 1.4's, whose figures runs/signoff.csv holds. The change's
configurations recorded their first figures. ``flow-build`` took 12 minutes with
two levels side by side, and the final DEFs of the three levels are identical to
clean-8's (release 1.4) after their first line. The released levels passed at the
release bars::

    SIGNOFF PASS book_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The change's stage wrote a layout identical to that of development run eco-e (its
DEF's checksum and spare report are the same), and the patched testbench passed
12 of 12 runs on the patched RTL and final netlist and failed 5 on the released
ones. The change's sign-off then failed in two ways.

1.1 No design description
-------------------------

``book_lane_dropped`` failed every check in its first second::

    SIGNOFF FAIL book_lane_dropped (not signed off): 1 passed; failed: design, bench, coverage, mutants, ...

Its design is the patched RTL's description, which ``make metal-eco-designs``
writes, and ``make signoff``'s change step did not list that target. The step
lists it from f90ece6. The descriptions were written in clean-11's folder at
f90ece6 and the lane's configuration was run again by hand with ``--record``.

1.2 Gate simulation of the patched lane testbench
-------------------------------------------------

That run's gate simulation failed every run on both netlists::

    fail synth/test=levels: fails from seed1, ones: BENCH FAIL, after: ERROR test= cycle 0: unknown test

The patched lane testbench shares its runs between two processes, which waited for
the start flag to be 1. Gate simulation starts every variable of the testbench at
a random value or at one, so both processes began before the test was named. They
wait for the flag's rising edge from 54c8355, in the patch. The run was stopped,
the checkout brought to 54c8355, and ``make metal-eco metal-eco-designs
metal-eco-ref-model metal-eco-bench metal-eco-gatesim handoff`` ran again: the
stage ran no step, and the patched testbench again passed 12 of 12 on the patched
RTL and netlist and failed 5 on the released ones. ``book_lane_dropped`` then passed
with ``--record``::

    SIGNOFF PASS book_lane_dropped: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run's own ``ledger_top_dropped`` had started by then, beside the lane's
run, and found no lane report at its end::

    ERROR power        0 of 1 items passed, 445 s
            error run: macro.report: there is no file build/signoff/book_lane_dropped/report.json
    SIGNOFF FAIL ledger_top_dropped (not signed off): 27 passed; failed: power, ir, levels; ...

Its other 27 checks passed, DRC included (337 of 1,681 windows, 314,961 markers in
the 14 rules that stock blocks also break), with setup +34.1 ps and hold +14.7 ps.
The top was then recorded by a run of every check but DRC, coverage, mutants and
gate simulation (``--record``, ``--out build/signoff/ledger_top_dropped.record``),
which passed its 26 checks with the lane's report in place and wrote the top's
figures, its power of 243.12 mW included, to runs/signoff.csv.

2 Release runs
==============

``signoff run signoff/NAME.toml --release`` ran for both change configurations in
clean-11's checkout at 54c8355, each with its own output folder (``--out
build/release/NAME``)::

    SIGNOFF PASS book_lane_dropped: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ledger_top_dropped: 31 passed; not applicable: antenna, rebuilt, faults

The three released configurations were judged at the release bars inside the
whole run (section 1), in their own output folders, and their record check passed
against release 1.4's rows.

3 Before and after
==================

The changed lane and the top with it are listed below against release 1.4 (clean-8
and the released levels of clean-11, whose layouts are the same).

======================================  ================  ================
Figure                                  Release 1.4       Release 1.5
======================================  ================  ================
Lane setup, SS                          +35.6 ps          +35.5 ps
Lane hold, FF (func and shift)          +15.4 ps          +15.4 ps
Lane hold, SS                           +36.3 ps          +36.3 ps
Lane skew (sign-off)                    23.0 ps           23.1 ps
Lane SRAM clock pins after the          +15.9 to +28.0 ps +16.0 to +28.1 ps
register mean, SS
Lane registers                          5,966             5,969
Lane cells added, moved, removed        -                 0, 0, 0
Lane nets rerouted (sign-off)           -                 67
Lane signal wire length                 371,596 um        372,440 um
Lane power, TT                          41.99 mW          41.72 mW
Lane IR drop                            0.245%            0.245%
Lane scan chains (flops)                1,491, 1,492,     1,492, 1,493,
                                        1,491, 1,492      1,492, 1,492
Top setup, SS                           +34.1 ps          +34.1 ps
Top hold, FF                            +14.7 ps          +14.7 ps
Top skew (sign-off)                     11.2 ps           11.2 ps
Top power, TT                           244.18 mW         243.12 mW
Top IR drop                             1.02%             1.01%
Flat setup, SS, func                    +38.7 ps          +38.7 ps
Flat hold, SS, func and shift           +23.9, +22.7 ps   +21.6, +22.6 ps
Flat hold, FF, func and shift           +9.6, +8.5 ps     +9.0, +8.5 ps
======================================  ================  ================

The lane's power is that of the patched testbench's full-rate window, whose
stimulus differs from release 1.4's, so the 0.27 mW is not the change's. The top's
chains 0 to 2 of each lane's four (chains 4k to 4k+2 at the top's ports) each gain
one flop.

4 Checks
========

``make checks`` and ``make checks-eco`` ran in the whole run after the sign-off
runs whose parasitics they read, and passed. The released checks gave flat setup
+38.7 ps at SS, flat hold +23.9 ps (SS, func), +22.7 ps (SS, shift), +9.6 ps (FF,
func) and +8.5 ps (FF, shift), release 1.4's figures. ``make checks-eco`` gave::

    PASS  flat FF.func.hold           9.0 ps, at least 6.6 (released 9.6 less 3)
    PASS  flat FF.shift.hold          8.5 ps, at least 5.5 (released 8.5 less 3)
    PASS  flat SS.func.setup         38.7 ps, at least 35.7 (released 38.7 less 3)
    PASS  flat SS.func.hold          21.6 ps, at least 20.9 (released 23.9 less 3)
    PASS  flat SS.shift.hold         22.6 ps, at least 19.7 (released 22.7 less 3)
    PASS  book_lane func slow: u_store.g_macro[7].u_book_ram.u_macro/clk +16.0 ps after the register mean, within 10 to 39
    PASS  book_lane func slow: u_store.g_macro[5].u_book_ram.u_macro/clk +28.1 ps after the register mean, within 10 to 39
    TARGET PASS

The flat hold at SS in the func mode lost 2.3 ps, the most of any figure, on the
decoder paths whose input delay counts from the mean clock arrival of the
registers, which the changed lane's extraction moves. The scan trace of the changed
top found 24 of 24 chains with 31,386 of its 31,386 flops (release 1.4: 31,374, with
222 spare flops apart, now 210), and the shift simulation compared every bit of every
chain with no error::

    chain 12: 1492 flops, parity 0, 437 bits compared, 0 wrong
    chain 13: 1493 flops, parity 1, 436 bits compared, 0 wrong
    chain 14: 1492 flops, parity 0, 437 bits compared, 0 wrong
    chain 15: 1492 flops, parity 0, 437 bits compared, 0 wrong

The four-state simulation of the patched top passed (48 control signals, 144 clock
gate enables and 48 SRAM clock gate enables known for 1,234 cycles), and all six
clock reports of the changed lane passed. The patched reference model passed its
147 book cases with no mismatch.

4.1 A further DRC sample
------------------------

Sign-off's DRC was drawn on a second sample of windows (``--only drc --seed 2``,
each with its own output folder) for the changed lane and the top with it, and
passed both, with no marker in a judged rule::

    PASS  drc          3 of 3 items passed, 771 s    (book_lane_dropped, 65 of 323 windows, 36,479 stock markers)
    PASS  drc          3 of 3 items passed, 1266 s   (ledger_top_dropped, 337 of 1,681 windows, 309,305 stock markers)

5 CI
====

``.ci/run`` failed on a clean clone of 45eb213 with an empty home folder, while
clean-11 used the machine, when the sign-off command's mutant check could not start
a bench script::

    error run: the bench did not start: prlimit: failed to execute .../test=backpressure.sh: Text file busy

It passed on a clean clone of 910fca9 (documents since 45eb213) in 24.8 minutes,
under the same load. It passed on a clean clone of 4255307, the first record commit,
in 16.5 minutes with the machine otherwise idle, and on 521b350, the record
commit before the last, in 16.8 minutes.

6 Not checked
=============

* The change's sign-off passed in runs made after the whole run, in its build
  folder, at 54c8355, whose changes since 45eb213 are the make rule, the patched
  testbench and documents. The whole run itself did not sign off the change.
* DRC rests on two samples of windows at the changed lane and the top (the default
  seed and seed 2), not on every window.
* The 1,074.21875 MHz grade and the four-level derivative were not built again;
  nothing that they use changed except the testbenches and the make rules, whose
  bench groups ran in CI at four levels.
