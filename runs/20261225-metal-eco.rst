================================================
Metal-only ECO on the lane: identity revision 3
================================================

The metal-only ECO stage (``flow/metal_eco.mk``, ``flow/common/metal_eco.tcl``)
was run on a released routed lane with spare clusters, for its test case
``tests/cases/metal_eco/lane_revision``. The case sets bit 1 of the lane's
identity register, so that register 0x00 reads 0x4C444C0000000003, and keeps
every base-layer cell and fill cell of the release in place. This record gives
the case, the spares that it took, the sign-off of the changed layout, and the
failures seen on the way.

1 Release and case
==================

The release was a build of the lane with 19 spare clusters, finished at 04:05
UTC on 25 December 2026, whose final database, SPEF, SDC and DEF were copied
into ``build/release/book_lane`` and named by ``METAL_ECO_RELEASE``. Its own
sign-off read setup +37.5 ps at SS and hold +9.8 ps at FF (``--only slack``).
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
        expected bid 0 x 0 ask 4c444c00 x 1 rob 55 status 5 changed 0

The patched RTL was synthesised by the level's own rule into
``build/book_lane/metal_eco/lane_revision/synth/book_lane.v`` (18,107 cells, 7
seconds), which is ``files.synth`` of the case's sign-off.

2 Change and spares
===================

The change list ORs the decode of a configuration read of register 0x00 into
the inverted ask[1] net ``_10707_`` after the result mux, and drives the old
ask[1] net from a spare buffer in place of the release's inverter. It also
moves one load of ``rsp1_grant`` behind a spare inverter (section 4.3).
The case was built by the targets below, each run on its own. The stage took 29
seconds, and the two testbench targets about 30 seconds together::

    make metal-eco metal-eco-bench metal-eco-gatesim METAL_ECO_LEVEL=book_lane \
      METAL_ECO_CASE=tests/cases/metal_eco/lane_revision METAL_ECO_RELEASE=$PWD/build/release

The stage ran with the flow's default of 8 threads. A second run with
``FLOW_CORES=4`` wrote the same DEF, netlist, SPEF and SDC. The spares that it
took are listed below, from ``spares.txt``. The target is the mean of the
gate's nets' pin centres, and the distance is Manhattan.

===================  =====  ===================  ==============  =============
Gate                 Kind   Spare                Target (um)     Distance (um)
===================  =====  ===================  ==============  =============
ask_1                nand2  spare_00_nand2_1     95.50, 60.34    17.47
ask_1_drive          buf    spare_17_buf_0       101.88, 31.39   13.65
register_low_n       nand2  spare_07_nand2_0     97.25, 84.81    3.46
register_high_n      nand2  spare_07_nand2_1     97.29, 84.80    3.87
register_zero        nor2   spare_07_nor2_1      100.55, 85.19   1.94
identity_read_n      nand2  spare_18_nand2_1     98.74, 71.30    28.58
rsp1_grant_drive     inv    spare_09_inv_0       142.46, 2.23    17.14
===================  =====  ===================  ==============  =============

Twenty nets were rerouted, the five used clusters' tie nets among them, and
detailed routing ended with no violation after three iterations.

3 Sign-off
==========

Each check ran with ``signoff run signoff/book_lane.metal_eco.toml -j 4 --only
CHECK --out build/signoff/metal_eco2.CHECK`` on the outputs of section 2. The
verdicts are listed below.

===========  =======  ==============================================================
Check        Verdict  Report line
===========  =======  ==============================================================
frozen       PASS     base_layers, pins, outline: 0 changes (nets_rerouted=20)
equiv        PASS     5974 of 5974 registers' next states proved equal
routing      PASS     0 violations, 0 shorts, 0 of 29539 signal nets open
timing       PASS     8 checks; setup +6.0 ps at SS, hold +10.2 ps at FF (shift)
structure    PASS     no ``[[allow]]`` entry needed for the spares
lvs          PASS     0 shorts, 0 of 29541 nets open, 0 of 463 ports unlabelled
drc          PASS     0 violations on 65 of 323 windows
===========  =======  ==============================================================

The worst setup path runs from ``rsp1_grant`` to ``u_output.reserved[1][2]``
(section 4.3); in the release it ran from ``rsp1_grant`` to
``u_output.store_read[1][2]``. The worst hold path runs from ``rsp0_grant`` to
``u_output.reserved[0][2]`` in the shift mode, in both. The figures of the release and of the changed layout are listed below.

=============================  ==============  ==============
Figure                         Release         After the ECO
=============================  ==============  ==============
Setup, func, SS                +37.5 ps        +6.0 ps
Hold, worst mode, FF           +9.8 ps         +10.2 ps
Signal wire length             380,181.5 um    380,360.3 um
Vias                           320,349         320,444
Router violations              0               0
Cells added, moved, removed    -               0, 0, 0
Nets rerouted                  -               20
=============================  ==============  ==============

The release's figures come from sign-off runs on its own DEF: slack from the
release build's ``--only slack`` run, wire length and vias from ``--only
routing`` with ``files.def`` pointed at ``start/book_lane.def`` (``--out
build/signoff/metal_eco.probe_release_routing``).

4 Failures seen
===============

4.1 A new cell in place of a spare
----------------------------------

``tests/cases/metal_eco/new_cell`` makes the same change but forms
``identity_read_n`` with a new NAND2 in place of the nearest fill cell of its
width. The stage wrote its outputs, and the frozen check failed as it must
(``-D case=new_cell``, ``--out build/signoff/metal_eco.new_cell.frozen``)::

    FAIL  frozen       2 of 3 items passed, 54 s
            fail base_layers: 2 changes: FILLER_318_1858 (DECAPx1_ASAP7_75t_R gone from 101.412 86.94 R0),
              eco_identity_read_gate (NAND2xp5_ASAP7_75t_R new at 101.412 86.94 R0)
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

4.2 Equivalence of the unchanged release
----------------------------------------

As a probe, the equivalence check was run with the release's own DEF as the
final layout against the changed synthesis (``--out
build/signoff/metal_eco.probe_release_equiv``). It failed on exactly the
registers that ask[1] feeds::

    fail registers: 16 of 5974 registers' next states differ from the synthesised netlist:
      u_output.g_store[0].g_entry[0].entry[11], ... and 11 more

4.3 The release's port buffer on rsp1_grant
-------------------------------------------

The first round, without the last three lines of the change list, passed
frozen, equiv, routing, structure and LVS, and failed the timing group on one
item (``--out build/signoff/metal_eco.timing``)::

    FAIL  electrical   12 of 13 items passed, 162 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rsp1_grant

The release fails the same item on its own DEF (``--out
build/signoff/metal_eco.probe_release_electrical``). Placement repair left
``rsp1_grant`` driving both its inverter ``rebuffer4157`` and the AND2
``remap4793``. The change list then took ``remap4793`` off the port and fed it
from a spare inverter on the inverter's output. This cost 31 ps of setup on the
port's path (+37.2 ps before, +6.0 ps after). A spare buffer on the port
itself was tried first and stopped the stage at -14.2 ps, because its wire also
slowed the inverter's paths. The fault belongs in the release's port buffering,
where it should be mended.

4.4 Order of the change list
----------------------------

On a trial database with spares added to release 1.1, the first order of the
list put the decode gates first. They took the nearest cluster's two NAND2s,
``ask_1`` went to a cluster 21.9 um from its target, and the stage stopped on
its own slack report at -22.4 ps. With the two gates on ask[1] first, the same
database met setup at +34.1 ps, its figure before the change in the same
session, and the integration notes now say that the gates of the slowest path
come first.

4.5 An exception for the spares
-------------------------------

The first ``[frozen]`` table listed ``except = ["spare_*"]``. On the trial
database the check failed with it, since no spare changes in the base layers::

    FAIL  frozen       3 of 4 items passed, 60 s
            fail listed: 1 frozen.except names that match no change: spare_*

The table now has no exception, and the spares need none.

5 Not checked
=============

* DRC ran on sign-off's samples of windows, 65 of the die's 323 with the
  default seed and 65 more with ``--seed 2`` (PASS, 0 violations, ``--out
  build/signoff/metal_eco2.drc.seed2``). Neither sample need hold the
  rerouted nets. The routing check, which covers the whole die, judged their
  spacing.
* Only the checks named above were run, not a whole sign-off. Lock, design,
  bench, coverage, mutants, gatesim, size, rtl, crossings, placement, macros,
  grid, power, IR drop, goals and record were not judged on the changed
  layout. The testbench runs of section 1 used the simulator with the
  cells' models, not sign-off's own gate simulation.
* The case uses no spare flip-flop. A probe on the trial database wired one
  (``spare_00_dff_1``, D on ``_10707_``), whose clock pin joined the leaf net
  ``clknet_leaf_32_clk`` and routed with no violation, but that layout was not
  signed off.
* The changed lane identity was not run in the top's or the DR's testbenches,
  which expect 0x4C444C0000000001.
* The setup margin after the port repair is 6.0 ps at SS.
* The change list names nets of this release. A rebuilt release can rename the
  repair cells and their nets (``rebuffer2527``, ``net2523``, ``remap4793``,
  ``net4153``), and the list must then be written again.
