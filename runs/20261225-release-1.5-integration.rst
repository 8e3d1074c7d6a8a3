========================================================
Release 1.5: integration of the lane's metal-only change
========================================================

Release 1.5 adds the lane register ``dropped`` to the 976.5625 MHz three-level
design by a metal-only change of release 1.4's routed lane (integration notes,
section 13). The make targets, sign-off configurations and checks that carry such
a change from the lane to the top and into the hand-off were run on a stand-in
case while ``eco/dropped`` did not yet exist, and then on ``eco/dropped`` before its
testbench cases (section 6). Only section 6 gives figures of ``eco/dropped``.

1 Stand-in and release
======================

The stand-in is the stage's own identity case, ``tests/cases/metal_eco/lane_revision``,
which sets bit 1 of the lane's identity register with five spares and uses no
spare flip-flop. Its patch changes the lane's RTL and testbench only, so the
top's testbenches, which expect the released identity, failed on it (section 3).
For the top, a copy of the case outside the repository, ``lane_revision_top``,
also set the identity that ``tb/ledger_tb_pkg.sv`` and ``tb/ledger_rate_tb.sv``
expect. Its change list and the lane's DEF after the change equal
``lane_revision``'s.

Release 1.4 was read from run clean-8's build folder with
``METAL_ECO_RELEASE``, so nothing of release 1.4 was built again. The runs were
made on commit 036651e, whose sign-off configurations are those of f6b8151, as
below::

    E="METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=CASE METAL_ECO_RELEASE=CLEAN8 FLOW_CORES=4"
    make metal-eco metal-eco-bench metal-eco-gatesim metal-eco-views metal-eco-clock metal-eco-top $E
    signoff run signoff/book_lane_dropped.toml -D case=NAME -j 4 --record --out build/signoff/book_lane_dropped
    signoff run signoff/ledger_top_dropped.toml -D case=NAME -D release=CLEAN8 -j 4 --record \
      --out build/signoff/ledger_top_dropped
    make checks-eco $E

The ``--record`` rows of both configurations are the stand-in's, and were not
committed, so the first run of ``eco/dropped`` records its own.

2 Lane
======

The stage took five spares of cluster 9, changed 12 nets and routed them with no
violation. The patched testbench passed all 12 tests on the patched RTL and on
the change's final netlist, and failed ``smoke``, ``full_rate``, ``config`` and
both ``random`` runs on release 1.4's RTL and final netlist. The views, the six
clock reports and the scan trace of the changed netlist were written in about a
minute. The lane's abstract equals release 1.4's byte for byte.

``book_lane_dropped`` passed every check on ``lane_revision`` but ``record``, which
has no row without ``--record``, and gave SIGNOFF PASS on ``lane_revision_top``
with ``--record`` (29 passed; not applicable: antenna, rebuilt, levels, faults,
record). Its figures against release 1.4's lane (clean-8) are listed below.

===============================  ==============  ==============
Figure                           Release 1.4     Stand-in
===============================  ==============  ==============
Setup, func, SS                  +35.6 ps        +35.6 ps
Hold, func and shift, FF         +15.4 ps        +15.4 ps
Skew (sign-off)                  23.0 ps         23.0 ps
Signal wire length               371,596 um      371,620 um
Vias                             314,133         314,170
Cells added, moved, removed      -               0, 0, 0
Nets rerouted                    -               12
Power, TT                        41.99 mW        41.99 mW
DRC markers of stock rules       36,932          36,932
===============================  ==============  ==============

3 Top
=====

A first run of ``ledger_top_dropped`` on ``lane_revision`` without DRC and the
levels check failed in two ways. Its frozen start was release 1.4's sign-off
DEF, of which the final DEF is a copy::

    ERROR frozen       0 of 1 items passed, 2 s
            error run: frozen.start is the final layout itself

The start became the DEF that the flow wrote of the same released database,
which differs from the sign-off DEF only in the writer's first line, and the
frozen check then passed 25 of 25 items. The bench, gate simulation, coverage,
mutants, power and IR checks failed on the identity, as the stand-in's patch
leaves the top's testbenches unchanged::

    ERROR cycle 298: stream 1 record 0 sent in cycle 282 differs in ask/data
      got      ... ask 4c444c0000000003
      expected ... ask 4c444c0000000001

On ``lane_revision_top`` the whole run of ``ledger_top_dropped`` gave the
verdicts below.

::

    PASS  frozen       25 of 25 items passed, 29 s
    PASS  bench        15 of 15 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 2053 s
    PASS  levels       2 of 2 items passed, 0 s
            (build/signoff/book_lane_dropped/report.json says PASS,
             clean-8's signoff/dispatch_reorder/report.json says PASS)
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ledger_top_dropped: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal release 1.4's top (clean-8's release run) in every figure
compared below, because the top's own layout is unchanged and the lane's arcs
moved by no more than 0.02 ps.

===============================  ==============  ==============
Figure                           Release 1.4     Stand-in
===============================  ==============  ==============
Setup, func, SS                  +34.1 ps        +34.1 ps
Hold, func and shift, FF         +14.7 ps        +14.7 ps
Power, TT, whole block           244.18 mW       244.18 mW
IR drop                          1.02%           1.02%
DRC windows                      337 of 1,681    337 of 1,681
DRC markers of stock rules       314,938         314,938
===============================  ==============  ==============

The run took 40 minutes with ``-j 4``, and its DRC ended 34 minutes in. The lane's
whole run took about 17 minutes.

4 Own checks
============

``make checks-eco`` passed on both stand-ins with the same figures. The lane's
and the top's chains were traced on the changed netlist (four chains of 1,491
and 1,492 flops in the lane, 24 at the top with 31,374 flops) and flushed with no
wrong bit. The four-state simulation of the patched top passed, and the lane's
SLVT share is 6.1%. The release targets passed, with flat timing as listed below
in ps.

=====================  ============  ============  =====
Figure                 Release 1.4   Stand-in      Bar
=====================  ============  ============  =====
setup, SS, func        +38.7         +38.7         +10
setup, FF, func        (not timed)   +171.3        +10
hold, SS, func         +23.9         +22.6         0
hold, SS, shift        +22.7         +22.7         0
hold, FF, func         +9.6          +8.6          0
hold, FF, shift        +8.5          +9.6          0
=====================  ============  ============  =====

The worst FF hold path is the same in both, ``dec1_event[147]`` into the DR's
entry register. Its input delay counts from the mean clock arrival of all the
block's registers, which the changed lane's extraction puts 1.0 ps earlier
(279.7 ps against 280.7 ps), and the path loses that 1.0 ps. The lane's SRAM
clock pins arrive 15.9 to 28.0 ps after its register mean at SS, as in release
1.4.

The top's GDS with the changed lane was compared with release 1.4's by a script
outside the repository: the DR's cells and the top's own shapes are the same,
the lane cell equals the changed lane's GDS, and it differs from release 1.4's
lane on metal and via layers alone.

5 Failures seen
===============

Each own check was run once on a bad input, and failed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Failure
   * - The RTL patched, the testbench not
     - the patched testbench does not pass every test on the patched RTL
   * - The testbench patched in a comment only
     - the patched testbench passes on the released RTL, so it does not see the change
   * - A package constant that the patched testbench reads and release 1.4 lacks
     - the patched testbench reached no verdict in some test on the released RTL (no test compiled)
   * - The testbench patched in a comment, on the netlists
     - the patched testbench does not pass every test on the patched netlist
   * - A flat FF hold of 5.9 ps
     - FAIL flat FF.func.hold 5.9 ps, at least 6.6 (released 9.6 less 3)
   * - No SS shift summary
     - FAIL flat SS.shift.setup: released at 7563.5 ps, not timed here
   * - An SRAM clock pin 40.9 ps after the mean
     - FAIL ... u_macro/clk +40.9 ps after the register mean, within 10 to 39
   * - The four-level lane in the released top
     - book_lane now spans (0,0;664000,772320), and spanned (0,0;664000,746400)
   * - The DR's GDS as the lane's
     - has top cells ['dispatch_reorder'], not book_lane
   * - The lane's GDS before its vias are renamed
     - has via cells without the level's name
   * - A source copy without ``lane_config.sv``
     - names rtl/lane/lane_config.sv, which ... does not hold
   * - A lane netlist with one scan input moved
     - SCAN FAIL: 28 of 5966 flops are on no chain
   * - ``tests/cases/metal_eco/new_cell``
     - frozen base_layers, and goal cells_added: 1 (at most 0)

The extent check of the top's GDS first compared the new lane cell with its own
file, and passed the taller four-level lane in the released top. It now compares
with the released lane's extent (036651e).

6 Preview of eco/dropped
========================

``eco/dropped`` landed with the stage's spare flip-flop stitching and hold
repair while the runs above finished, with the lane's RTL, reference model and
model cases in its patch and without its testbench cases. Commit 2aa3cf1 was
merged, and the same targets and configurations ran on it from clean-8's folder,
the top without the levels check. The stage took 31 spares, three of them
flip-flops stitched into chains 0 to 2, and changed 66 nets.

The testbench targets failed as they must while the patch carries no testbench
case: the released lane testbench fails ``config`` and both ``random`` runs on
the patched RTL, where a read of register 4 no longer gives status 6::

    ERROR test=config cycle 107: stream 1 result 9: request 70000000000000000020a,
      configuration read of register 4: an unknown register gives status 6

Both configurations failed bench, coverage, mutants and gate simulation for the
same reason (the top's ``errors`` run), and the lane also its record check, and
passed every other check that ran. Their figures are listed below.

===============================  ==============  ==============
Figure                           Release 1.4     eco/dropped
===============================  ==============  ==============
Lane setup, func, SS             +35.6 ps        +35.5 ps
Lane hold, FF                    +15.4 ps        +15.4 ps
Lane skew (sign-off)             23.0 ps         23.1 ps
Cells added, moved, removed      -               0, 0, 0
Lane nets rerouted               -               67
Lane DRC markers of stock rules  36,932          36,965
Top setup, func, SS              +34.1 ps        +34.1 ps
Top hold, FF                     +14.7 ps        +14.7 ps
Top DRC markers of stock rules   314,938         314,961
===============================  ==============  ==============

``make checks-eco`` passed. The lane's chains hold 1,492, 1,493, 1,492 and 1,492
flops with parity even, odd, even and even, against 1,491, 1,492, 1,491 and 1,492
with odd, even, odd and even in release 1.4, and the top's 24 chains flushed
with no wrong bit. Flat timing read setup +38.7 ps at SS, and hold +21.6 ps at SS
and +9.0 ps (func) and +8.5 ps (shift) at FF, every figure within 3 ps of
release 1.4's. The lane's SRAM clock pins lie 16.0 to 28.1 ps after its register
mean at SS.

The top's power check counted the lanes at their Liberty power alone (76.2 mW for
the block against 244.2 mW), because the lane report under
``build/signoff/book_lane_dropped`` was the stand-in's. The top's power and IR
figures hold only once the changed lane's own whole run has passed.

7 Not run
=========

* A whole run of ``eco/dropped`` at either level with its testbench cases, and
  the top's levels check on it.
* ``make signoff`` as a whole, and ``make handoff`` with the released hand-off in
  the same build folder. ``metal-eco-handoff`` wrote the stand-in's folder alone.
* ``metal-eco-top-views`` was added after the runs above and ran once on
  ``lane_revision_top``. One slow arc of the block's Liberty moved by 0.02 ps, and
  the abstract equals release 1.4's.
