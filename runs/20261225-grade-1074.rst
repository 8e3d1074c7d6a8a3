========================================================
The 1,074.21875 MHz grade: first timing and first builds
========================================================

This record gives the runs that decided the plan and the flow of the new grade
(specification, section 16): the first timing of the released layouts at 930.9 ps,
the first builds of the grade, the two flow changes that they called for, the
budget split and the rebuild of the released grade. The whole runs and the release
runs are in "Release 1.3: the 1,074.21875 MHz grade". All figures are at SS for
setup and FF for hold, from sign-off unless another check is named.

1 First timing
==============

The routed layouts of clean-5 (release 1.2) were copied into the new grade's build
folder and timed by ``signoff run signoff/LEVEL_1074.toml --only slack,clocks``
with the grade's constraints and no new layout (run first1074)::

    book_lane         fail setup/func/SS: -0.046861 ns, u_update.update_from_other to u_update.write_this[151]; 46 of 13572 endpoints miss
    dispatch_reorder  fail setup/func/SS: -0.024473 ns, u_allocator.used[866] to u_allocator.used[224]; 84 of 13930 endpoints miss
    ledger_top        fail setup/func/SS: -0.068679 ns, u_forward1.request[17] to u_lane3/req1_data[17]; 145 of 2867 endpoints miss
    ledger_top        fail min_period/func/SS: -0.054449 ns, u_lane0/clk

Hold was unchanged (15.8, 21.9 and 13.4 ps). The groups and their figures are in
section 16.2 of the specification. Every register-to-register group lost exactly the
93.1 ps of the period, so the layouts held no other weakness at the new grade.

2 First builds
==============

The grade was built with the released flow and the scaled budgets (run g1074-a).
The lane met setup by 24.1 ps and the DR by 64.3 ps, resynthesised and repaired at
930.9 ps with no other change, but the top's global route failed::

    [INFO GRT-9011] Tightest area (217.7, 207.5) (220.0, 209.8) um: 175% of what detailed routing can fill
    Total          6660143        400262            6.01%            12 /  3 / 15671
    [ERROR GRT-0116] Global routing finished with congestion.

Two causes were found, and each was fixed before the next run.

The partitions' pins had moved. The pin placer places a partition's pins from its
placement, and with the new netlist it moved 1,162 of the DR's 1,183 pins and nine
of the lane's (compared with clean-5's DEFs). The new grade now places them from
pin files written from clean-5's DEFs (``flow/pins/``, ``scripts/pin_file.py``).
With the released pins (run g1074-b) the lane met setup by 22.5 ps and the DR by
62.7 ps, and the top still overflowed (17,539 tracks).

The band's return merges had changed form. The flow's regrouping reported::

    spine netlist: 73 result bits regrouped by lane pair, 203 left as synthesized    (g1074-b)
    spine netlist: 276 result bits regrouped by lane pair, 0 left as synthesized     (clean-5)

Synthesised at 930.9 ps, 203 of the 276 merges came out as an AO332 into an AO21,
which the regrouping cannot split by lane pair, so their wires ran east and back
along the band. Two other fixes were tried on the way, each on its own run, and
each left the band overflowing: timing-driven placement off (run g1074-c, 16,259
tracks) and repair with BUFx4f and larger cells only (run g1074-d, 15,997 tracks,
with 947 buffers from slew repair in place of 456). The top's own logic is now
synthesised at the released grade's period at both grades (``SYNTH_GRADE_ledger_top``),
and the layout's repair works at 930.9 ps. In run g1074-e the band routed with no
overflow (demand 341,729 against clean-5's 340,243), and the top met setup by
23.8 ps and hold by 12.1 ps on the partitions of run g1074-b (run g1074-f)::

    figures: period_ns=0.9309 setup_slack_ns=0.023824 hold_slack_ns=0.012119

Flat timing of those layouts at 930.9 ps passed: setup +30.5 ps at SS, hold
+15.8 ps at SS and +8.5 ps at FF in the func mode.

=====================  ========  ========  ========  =============  ===========
Run                    Lane      DR        Top       Top overflow   Change
=====================  ========  ========  ========  =============  ===========
first1074              -46.9     -24.5     -68.7     (released)     none
g1074-a                +24.1     +64.3     no route  15,671         grade build
g1074-b                +22.5     +62.7     no route  17,539         pin files
g1074-c                                    no route  16,259         no timing-driven
                                                                    placement
g1074-d                                    no route  15,997         BUFx4f and up
g1074-e, g1074-f                           +23.8     0              top at 1024 ps
=====================  ========  ========  ========  =============  ===========

3 Benches at the grade's period
===============================

The first whole sign-off of the DR at the new grade failed every bench and gate
simulation run::

    fail run/test=smoke: BENCH FAIL, after: [275] MISMATCH dispatch_reorder_tb.dut.g_stream[0].u_directory.g_half[0].u_ram.u_macro: 275 clk edges in 274 cycles of ce_in

The benches time their clock in whole picoseconds, so a half period of 465.45 ps
rounds, and the SRAM models, which count an access's cycles from its duration,
came out one short after 274 cycles. The benches and models are locked, so the
grade's design descriptions now give a bench period of 0.930 ns, the nearest with a
whole half, and a target of 0.9309 ns. The DR's and the top's benches then passed
(15 of 15 each, with the round trip of 9 cycles, 15 cycles from event to record and
two events per cycle).

4 Budget split
==============

Sign-off's sessions of runs g1074-b and g1074-f were timed again by group, and the
partitions' need and the top's part of every band path measured (specification,
section 16.3). With the scaled budgets the top's part was over its budget on the
requests (646.7 against 545 ps), the DR's forward outputs (582.8 against 465.5),
the returns into the DR (412.5 against 364), the retire ports and the decoder
credits. The budgets were split again so that each covers the top's part or leaves
the partition 25 ps over its need (run g1074-g). On the rebuilt layouts the lane
met setup by 29.9 ps (22.5 before, its grants now with 85 ps more budget), the DR
by 62.5 ps and the top by 16.7 ps, where the top's worst path moved from the
decoder inputs (+23.8 ps before) to the lanes' scan inputs in the func mode::

    Startpoint: scan_in[7] (input port clocked by clk)    Endpoint: u_lane1    slack (MET) 0.0167

These paths carry the ECO's hold round on the lanes' chain inputs (40 ps hold
margin, 25 ps setup margin, section 2 of the top's ECO hook). Flat timing of the
same layouts in clean-7 read the scan group +25.9 ps at SS. Hold was +16.1, +17.2
and +11.6 ps. These layouts are those that clean-7 built again from a clean
checkout.

5 The released grade rebuilt
============================

The released grade was rebuilt with the grade's scripts in place. With the pin
files at both grades the rebuild differed from clean-5: the lane met setup by
34.6 ps and hold by 15.1 ps, the DR by 71.7 and 16.0 ps, and the top by 25.1 and
12.3 ps, and the top's ECO left one M4 end-of-line marker::

    violation type: Lef58SpacingEndOfLine  srcs: net:net1276 net:net1408  bbox = (45.4610, 188.8800) - (45.4930, 188.9040) on Layer M4

The DR's hold of 16.0 ps was under release 1.2's 21.9 ps less 3. The ECO stages now
route the nets of a leftover violation once more (this case then routed clean),
and the pin files apply only at the new grade, since the pin placer gives the
released pins from the released netlist. The next rebuild's final DEFs were
identical to clean-5's at every level::

    book_lane         eacce4f06e82 (clean-5)  eacce4f06e82 (rebuild)
    dispatch_reorder  8f6e6269a104            8f6e6269a104
    ledger_top        2fd5c5447670            2fd5c5447670

(first 12 hex digits of each DEF's SHA-256; the GDS files differ only in the date
of their header).
