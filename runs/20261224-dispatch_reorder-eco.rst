dispatch_reorder ECO, 24 December 2026
======================================

1 Cause
-------

Sign-off of the routed DR (route step of 24 December, 00:04) failed only on
slew, at SS in both modes:

::

    fail slew/func/SS: 8 pins over; worst scan_en_buffer_0_262/A 0.3533 ns (at most 0.32), scan_en_buffer_0_263/A 0.3532 ns (at most 0.32)
    fail slew/shift/SS: 8 pins over; worst scan_en_buffer_0_262/A 0.3533 ns (at most 0.32), scan_en_buffer_0_263/A 0.3532 ns (at most 0.32)

The eight pins are the inputs of leaf buffers 256 to 263 of the scan_en
tree, all on scan_en_tree_1_10. The scan stitch groups 24 leaf buffers a
branch in chain order, and the chains snake over the full height of the
die, so this branch drives loads from y = 6 um to y = 194 um from a BUFx4 at
y = 93 um, with 51.8 fF of wire. Both mode SDCs hold scan_en by case
analysis (0 in func, 1 in shift), and the timer gives a constant net no
slew. On the routed database with the func SDC, the flow's own repair_design
found no violation and changed nothing. With the case analysis lifted, the
same database showed 18 pins over on the flow's parasitics, the worst at
367.8 ps.

2 Fix
-----

The new ECO stage (flow/common/eco.tcl, make eco-<level> in flow/eco.mk)
reads the route variant's 6_final.odb and 6_final.spef at both corners with
the func SDC, lifts the case analysis on scan_en and runs repair_design.
Unchanged cells are locked during detailed placement, the wires of every
net whose pins or cells changed are removed, and the changed nets are
routed by an incremental global route and detailed_route. Fill and the
supply connections are then restored. The flow's final report and GDS run
in the flow variant eco, and its result replaces the DEF, GDS, netlist and
mode SDCs in build/dispatch_reorder/final. The files of the route step stay
there as dispatch_reorder.route.*.

The runs are listed below. Run 1 repaired to the limit itself and was not
committed. Its worst slew at sign-off was 306.5 ps, on the neighbouring
branch scan_en_tree_1_8, which it had not touched. Run 2 keeps 10% of each
slew limit in hand. It added six BUFx6f_ASAP7_75t_R (load_slew12723 to
12728) on scan_en_tree_1_8, 1_9 and 1_10 and resized their drivers to
BUFx10 and BUFx12f in SLVT. No other net of the design was changed. The
detailed route started with 4 violations and ended with none, and the whole
stage took 25 s.

=====  ==============  ============  ==============  ============  ==========================
Run    Slew over (SS)  Worst slew    Setup / hold    Cell area     Change
=====  ==============  ============  ==============  ============  ==========================
before 8 pins          353.3 ps      +67.5 / +18.2   5,766.2 um2   route step alone
1      0               306.5 ps      +67.1 / +18.4   not read      repair to the limit
2      0               249.7 ps      +67.1 / +18.4   5,767.5 um2   10% of the limit in hand
=====  ==============  ============  ==============  ============  ==========================

Slew, slack and area are sign-off's, in ps at SS and from its own
extraction. The "before" row is the whole sign-off of 24 December, 00:17.
Runs 1 and 2 were judged with ``signoff run signoff/dispatch_reorder.toml
--only electrical,slack`` (run 2 with placement and routing as well):

::

    PASS  placement    4 of 4 items passed, 10 s
    PASS  electrical   13 of 13 items passed, 191 s
    PASS  slack        36 of 36 items passed, 191 s
    PASS  routing      6 of 6 items passed, 219 s
    figures: ... cell_area_um2=5767.5 wire_length_um=3.0415e+05 period_ns=1.024 setup_slack_ns=0.067088 hold_slack_ns=0.018404

3 Checks and open items
-----------------------

The stage fails if detailed routing leaves a violation or a slew or
capacitance violation remains on the extracted result. The second check was
seen to fail on a copy of the script without repair_design
(``eco: 18 slew and capacitance violations remain``). The script was run
twice on the same routed database and wrote the same database byte for
byte.

The lane was read the same way. Its routed database has no slew or
capacitance violation with scan_en free (worst 295.1 ps, at rebuffer2066/Y),
so it was not changed.

Sign-off's other groups (DRC, LVS, grid, IR, power, equivalence, gate-level
simulation, clocks) were not run on the ECO result here. The DR's views,
clock reports and hand-off parasitics are still made from the route
variant, not from the ECO's database. The scan stitch's branches remain
long, and a new placement will bring the same slew misses back until the
stitch groups its leaf buffers by location.
