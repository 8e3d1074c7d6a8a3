================================================
Metal-only ECO on the lane: identity revision 3
================================================

The metal-only ECO stage (``flow/metal_eco.mk``, ``flow/common/metal_eco.tcl``)
was run on the release 1.2 lane for its test case
``tests/cases/metal_eco/lane_revision``. The case sets bit 1 of the lane's
identity register, so that register 0x00 reads 0x4C444C0000000003, and keeps
every base-layer cell and fill cell of the release in place.

The stage was first written and run on a development build of the lane, with
19 spare clusters, at commit 3b157c1. That run passed the same sign-off checks,
with setup +6.0 ps at SS, but its change list named repair nets of that build
and moved one load of ``rsp1_grant`` behind a spare inverter, because the
build's port buffer on ``rsp1_grant`` had been remapped into logic. This record
replaces it.

1 Release and case
==================

Release 1.2 is the lane that ``make signoff`` built in run clean-5, from a clean
checkout of commit e152100, between 05:37 and 05:39 UTC on 25 December 2026. Its
routed database, SPEF and SDC (``flow/results/asap7/book_lane/eco/``), its
``final/``, ``gds/`` and ``synth/`` folders were copied at 05:52 into
``build/release12/book_lane``, which ``METAL_ECO_RELEASE`` names. The release's
synthesised netlist equals that of the development build, byte for byte, so
the synthesis names of the change list mean the same gates in both.

The patch (``design.patch``) changes ``LANE_ID`` in ``rtl/lane/lane_config.sv``
and the expected identity in ``tb/book_lane_tb.sv``. The testbench results of
``make metal-eco-bench`` and ``make metal-eco-gatesim`` are listed below.

==============================  =========================  =========================
Testbench                       Changed RTL                Final netlist of the ECO
==============================  =========================  =========================
As committed                    6 of 11 pass               6 of 11 pass
As patched                      11 of 11 pass              11 of 11 pass
==============================  =========================  =========================

The committed testbench fails ``smoke``, ``full_rate``, ``config`` and both
``random`` runs, each on a read of register 0x00::

    ERROR test=config cycle 31: stream 0 result 1: request 70000000000000000006e,
      configuration read of register 0: id reads 4C44_4C00_0000_0001 and is read-only

The patched RTL was synthesised by the level's own rule into
``build/book_lane/metal_eco/lane_revision/synth/book_lane.v`` (18,107 cells),
which is ``files.synth`` of the case's sign-off.

2 Change and spares
===================

The change list ORs the decode of a configuration read of register 0x00 into
the inverted ask[1] net ``_10707_`` after the result mux. A spare NAND2 forms
the new ask[1], a spare inverter returns it to the inverted form, and every
load of ``_10707_`` moves onto that inverter's output. The loads are found
from the database, so the list names no repair cell or net. In release 1.2
the only load is the repair inverter ``rebuffer2527``, which drives the output
queue entries and both head registers.

``rsp1_grant`` drives only its inverter ``rebuffer4157`` in release 1.2, since
the tree stage now buffers the input ports again after its repair. The spare
inverter of the development list is dropped, and the electrical check passes
without it (section 3).

The case was built by the command below, in 51 seconds. The stage itself took
30 seconds, and the testbench targets ran beside it::

    make -j 4 metal-eco metal-eco-bench metal-eco-gatesim FLOW_CORES=4 METAL_ECO_LEVEL=book_lane \
      METAL_ECO_CASE=tests/cases/metal_eco/lane_revision METAL_ECO_RELEASE=$PWD/build/release12

The spares that it took are listed below, from ``spares.txt``. The target is
the mean of the gate's nets' pin centres, and the distance is Manhattan.

===================  =====  ===================  ==============  =============
Gate                 Kind   Spare                Target (um)     Distance (um)
===================  =====  ===================  ==============  =============
ask_1                nand2  spare_00_nand2_1     95.77, 59.94    17.33
ask_1_n              inv    spare_00_inv_1       101.09, 38.88   12.34
register_low_n       nand2  spare_07_nand2_0     97.75, 84.97    2.91
register_high_n      nand2  spare_07_nand2_1     97.16, 84.71    4.08
register_zero        nor2   spare_07_nor2_1      100.55, 85.19   1.94
identity_read_n      nand2  spare_18_nand2_1     99.08, 71.44    28.39
===================  =====  ===================  ==============  =============

Fifteen nets changed, six of them new and three the used clusters' tie nets.
Detailed routing ended with no violation. The stage's own report gave setup
+33.4 ps and hold +15.9 ps before the change, and +33.5 ps and +15.9 ps after
it.

3 Sign-off
==========

Each check ran with ``signoff run signoff/book_lane.metal_eco.toml -j 4 --only
CHECK --out build/signoff/metal_eco.CHECK`` on the outputs of section 2. The
verdicts are listed below.

===========  =======  ==============================================================
Check        Verdict  Report line
===========  =======  ==============================================================
frozen       PASS     base_layers, pins, outline: 0 changes (nets_rerouted=15)
equiv        PASS     5974 of 5974 registers' next states proved equal
routing      PASS     0 violations, 0 shorts, 0 of 28872 signal nets open
timing       PASS     8 checks; setup +35.8 ps at SS, hold +15.8 ps at FF
structure    PASS     6 of 6 items, with no ``[[allow]]`` entry for the spares
lvs          PASS     0 shorts, 0 of 28874 nets open, 0 of 463 ports unlabelled
drc          PASS     3 of 3 items on 65 of 323 windows
===========  =======  ==============================================================

The timing group passed ``port_buffers`` (0 ports meet logic with no buffer or
pad between) and the shift-mode input budgets of section 4.2. The worst setup
path runs from ``rsp1_grant`` to ``u_output.store_write[1][2]``, and the worst
hold path from ``u_update.update_request[16]`` to the scan input of
``u_config.scratch[3]`` at FF in both modes, as in the release's own sign-off.
The change's paths keep more than 100 ps of setup slack, so the worst figures
are those of the release. The figures of the release, from its own sign-off in
clean-5, and of the changed layout are listed below.

=============================  ==============  ==============
Figure                         Release 1.2     After the ECO
=============================  ==============  ==============
Setup, func, SS                +35.8 ps        +35.8 ps
Hold, worst mode, FF           +15.8 ps        +15.8 ps
Signal wire length             372,710.0 um    372,825.2 um
Vias                           316,293         316,358
Router violations              0               0
Cells added, moved, removed    -               0, 0, 0
Nets rerouted                  -               15
=============================  ==============  ==============

4 Failures seen
===============

4.1 A new cell in place of a spare
----------------------------------

``tests/cases/metal_eco/new_cell`` makes the same identity change but forms
``identity_read_n`` with a new NAND2 in place of the nearest fill cell of its
width. The stage wrote its outputs, and the frozen check failed as it must
(``-D case=new_cell``, ``--out build/signoff/metal_eco.new_cell.frozen``)::

    FAIL  frozen       2 of 3 items passed, 101 s
            fail base_layers: 2 changes: FILLER_319_1884 (DECAPx1_ASAP7_75t_R gone from 102.816 87.21 MX),
              eco_identity_read_gate (NAND2xp5_ASAP7_75t_R new at 102.816 87.21 MX)
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

4.2 Port budgets of the sign-off configuration
----------------------------------------------

The case's sign-off configuration lacked the lane's shift-mode entry for the
grants, which the lane's own configuration gained after the development run.
A timing run failed on it (``--out build/signoff/metal_eco.round1.timing``)::

    FAIL  sdc          19 of 20 items passed, 293 s
            fail input_delay/shift: rsp0_grant, rsp1_grant: [0.02, 2] ns against the mean clock
              arrival at SS (min at most 0, max at least 2)

The entry (``rsp*_grant``, shift, input 0.020 to 2.0 ns) was added, so that the
case's port budgets equal the lane's.

4.3 An earlier copy of the release
----------------------------------

The first copy was taken at 05:36, from a lane that an earlier build had left in
the clean-5 folder before ``make signoff`` rebuilt it. In that copy
``rsp1_grant`` still drove an AND2 beside its inverter, and the timing run of
section 4.2, made on it, also failed ``port_buffers`` on that port. Change lists
for that copy were tried and dropped once the copy was found stale: a spare
inverter between the port's inverter and the AND2 stopped the stage at
-3.9 ps, a spare NOR2 in place of the AND2 at -76.6 ps, and a spare AO22 in
place of the AND2 and the OR2 behind it at -30.9 ps, because the nearest
cluster lay 10 um from the port's logic. Rewiring an existing inverter beside
the AND2 met setup at +7.1 ps. None of these layouts was signed off, and none
of them is of release 1.2.

5 Not checked
=============

* DRC ran on sign-off's sample of windows, 65 of the die's 323 with the
  default seed, which need not hold the rerouted nets. The routing check,
  which covers the whole die, judged their spacing. The sample held 37,391
  markers in the 13 rules that stock blocks also break, which are not judged,
  against 37,388 in the release's own sign-off. The three extra markers were
  not looked at.
* Only the checks named above were run, not a whole sign-off. Lock, design,
  bench, coverage, mutants, gatesim, size, rtl, crossings, placement, macros,
  grid, antenna, power, IR drop, goals and record were not judged on the
  changed layout. The testbench runs of section 1 used the simulator with the
  cells' models, not sign-off's own gate simulation.
* The case uses no spare flip-flop, so the clock hook-up of a spare flip-flop
  was not exercised on release 1.2.
* The changed lane identity was not run in the top's or the DR's testbenches,
  which expect 0x4C444C0000000001.
* The change list holds for any layout of this synthesis, but not for a new
  synthesis, whose gate names (``_10614_``, ``_10615_``, ``_10673_``,
  ``_10707_``) and register output nets can differ.
* The flow puts the port buffers back at the tree stage only. A later repair
  that remapped one again would be seen first by sign-off. The build that
  left the stale copy of section 4.3 is not known, so it was not established
  whether its port fault came from such a repair.
