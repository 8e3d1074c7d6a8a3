=====================================
Ledger-BLD integration notes
=====================================

Ledger-BLD is delivered to the chip as one hard block, ``ledger_top``, of
405.48 x 405.48 um in ASAP7. It takes one decoded event per cycle from each of
two decoder pipes on its west edge and returns one best bid and offer record
per event to the trigger block on its south edge, at 976.5625 MHz or, in the
second speed grade, at 1,074.21875 MHz. Inside it
lie the dispatch-and-reorder partition (``u_dispatch``), four book lane
partitions (``u_lane0`` to ``u_lane3``) and 42 SRAM macros. Each lane holds
256 books of three price levels per side, stored as 384-bit records, or of four
levels as 512-bit records in the four-level derivative. The ports
and fields are given in the interface specification, and the pipeline and
budgets are derived in the specification.

The layouts handed off are those of release 1.6 in all three builds. Its lanes are
release 1.4's, and its DR and top were laid out again for the rebalancer's
registered choice: run clean-13 at 976.5625 MHz and clean-14 at 1,074.21875 MHz,
with the top rebuilt from its ECO stage at 46f89c5 in each (README and the run
record "Release 1.6: the rebalancer's window choice"), and run clean-20 for the
four-level derivative of section 12 (run record "Release 1.6 of the four-level
derivative (clean-20)"). The DR's and the top's timing, power and size figures in sections 1
to 11 are those of the runs that they name, from release 1.5 and earlier, and the
release 1.6 figures are given in the README and, for the four-level derivative, in
section 12. Release 1.4 was built by ``make signoff`` from clean
checkouts of commit 5192a1b into empty build folders: run clean-8 at 976.5625 MHz,
clean-9 at 1,074.21875 MHz and clean-10 for the four-level derivative. In release
1.4 the DR's layouts are identical to release
1.3's, and the lane and the top changed by the lane's answer to read-out beats past
the book and by the top's hold repair margin. Their release 1.4 figures are given
in the README and in the run record "Release 1.4: the four-level derivative", and
sections 1 to 10 keep the figures of the runs that they name. The 976.5625 MHz
layouts of release 1.3 came from a clean checkout of commit 272fac9 (run clean-6). They are identical to release 1.2's, built in
the run called clean-5 below from commit b8955b3 (the final DEFs of both runs have
the same checksums), so the figures of sections 1 to 10 hold for both. Every level
was built once in each run. The 1,074.21875 MHz grade is given in section 11. Each figure names the run that made it. Release 1.1's figures, from run
clean-4 (commit 6792639, with the top rebuilt from its ECO stage at 0481de6),
are kept only in the tables that compare the two releases.

1 Block
=======

1.1 Instantiation
-----------------

The block is instantiated as below. Its abstract is ``ledger_top`` (class
BLOCK), and it is placed in orientation R0, because the pin orders of section 7
hold the decoder ports on the west edge and the retire ports on the south edge.

::

    ledger_top u_ledger (
      .clk         (clk),
      .rst_n       (rst_n),
      .dec0_valid  (dec0_valid),   .dec0_event  (dec0_event),   .dec0_credit (dec0_credit),
      .dec1_valid  (dec1_valid),   .dec1_event  (dec1_event),   .dec1_credit (dec1_credit),
      .ret0_valid  (ret0_valid),   .ret0_record (ret0_record),  .ret0_credit (ret0_credit),
      .ret1_valid  (ret1_valid),   .ret1_record (ret1_record),  .ret1_credit (ret1_credit),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );

The abstract obstructs every layer from M1 to M9 over the whole block, so no
chip wire may cross it. The standard cells and the three SRAM macros
(``fakeram7_64x256``, ``fakeram7_256x32``, ``fakeregfile_64x64``) are taken
from the ASAP7 kit and are not part of the hand-off. The kit has no layout of
these macros, so their cells in the GDS files of the hand-off are empty and
must be replaced by the chip's SRAM layouts.

1.2 Outline and placements
--------------------------

The die of ``ledger_top`` is 405.48 x 405.48 um, and its core runs from
(1.080, 1.080) to (404.352, 404.190) um. The partitions are placed as listed
below, in the die coordinates of ``ledger_top`` with the origin at its lower
left corner, as the top floorplan file of clean-5 (b8955b3) reads them from the
final database. Each lane is 166.0 x 186.6 um and the DR 39.0 x 385.2 um. The
file differs from that of release 1.1 only in its first line, which names the
database, so the placements, channels, grid and ports of this section and of
sections 4.1 and 7 are those of release 1.1.

============  ====================  ===================  ===================  ===========
Instance      Master                x (um)               y (um)               Orientation
============  ====================  ===================  ===================  ===========
u_dispatch    ``dispatch_reorder``  6.336 to 45.336      6.528 to 391.728     R0
u_lane0       ``book_lane``         57.312 to 223.312    204.982 to 391.582   R0
u_lane1       ``book_lane``         235.256 to 401.256   204.982 to 391.582   MY
u_lane2       ``book_lane``         57.312 to 223.312    6.432 to 193.032     MX
u_lane3       ``book_lane``         235.256 to 401.256   6.432 to 193.032     R180
============  ====================  ===================  ===================  ===========

The channels between the partitions, from the same file, are listed below.
The spine band is the horizontal channel between the lane rows, and its centre
line lies at y = 199.007 um.

=====================  ==========  ===================  ===================  ==========
Between                Runs        x (um)               y (um)               Width (um)
=====================  ==========  ===================  ===================  ==========
u_dispatch, u_lane0    vertical    45.336 to 57.312     204.982 to 391.582   11.976
u_dispatch, u_lane2    vertical    45.336 to 57.312     6.528 to 193.032     11.976
u_lane0, u_lane1       vertical    223.312 to 235.256   204.982 to 391.582   11.944
u_lane2, u_lane3       vertical    223.312 to 235.256   6.432 to 193.032     11.944
u_lane2, u_lane0       horizontal  57.312 to 223.312    193.032 to 204.982   11.950
u_lane3, u_lane1       horizontal  235.256 to 401.256   193.032 to 204.982   11.950
=====================  ==========  ===================  ===================  ==========

1.3 Hand-off files
------------------

``make handoff`` writes the files listed below into ``build/handoff``, with a
``SHA256SUMS`` list of all of them. ``HANDOFF_BUILD=FOLDER`` takes the finished
layouts of another build folder without building them again.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File (under ``build/handoff``)
     - Content
   * - ``ledger_top/ledger_top.gds``
     - merged GDS of the block, partitions included
   * - ``ledger_top/ledger_top.lef``
     - abstract of the block
   * - ``ledger_top/ledger_top_{slow,fast,typical}.lib``
     - Liberty of the block at SS, FF and TT, timed in the func mode
   * - ``LEVEL/LEVEL.v``
     - final netlist of each level, without taps, fillers and decaps
   * - ``LEVEL/LEVEL.spef``
     - parasitics of each level, extracted from its final layout
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - constraints of each mode at each level, with every budget's reference pin
       resolved
   * - ``book_lane/book_lane.gds``, ``dispatch_reorder/dispatch_reorder.gds``
     - GDS of each partition, with via cells under names of its own, as the
       block's GDS holds it
   * - ``book_lane/book_lane.lef``, ``dispatch_reorder/dispatch_reorder.lef``
     - abstract of each partition
   * - ``book_lane/book_lane_{slow,fast,typical}.lib``,
       ``dispatch_reorder/dispatch_reorder_{slow,fast,typical}.lib``
     - Liberty of each partition at SS, FF and TT, timed in the func mode
   * - ``floorplan/ledger_top.decoder.pins.{tcl,csv}``
     - pin order for the decoder pipes (section 7)
   * - ``floorplan/ledger_top.retire.pins.{tcl,csv}``
     - pin order for the trigger block (section 7)
   * - ``floorplan/ledger_top.clock_reset_scan.pins.{tcl,csv}``
     - clock, reset and scan pins (section 7)
   * - ``floorplan/ledger_top.floorplan.txt``
     - die and core, partition placements and orientations, channels, power
       grid, supply pins, clock entry and every port
   * - ``SHA256SUMS``
     - checksums of every file above

In the 976.5625 MHz three-level build ``make handoff`` also writes the views
of release 1.5's metal-only change of the lane into ``build/handoff/dropped``,
as section 13 describes.

LEVEL stands for ``ledger_top``, ``book_lane`` and ``dispatch_reorder``. The
``.tcl`` pin files hold one ``place_pin`` command per port and the ``.csv``
files the same pins as a table (order, pin, edge, layer, x, y, width and height
in um). Both are in the die coordinates of ``ledger_top``, with the origin at
its lower left corner, and begin with a line that names the script and the
database that wrote them.

The ASAP7 platform has one set of extraction rules and no extraction corners,
so each level has one SPEF, which serves every corner. Sign-off's own
extraction has one set for ASAP7 as well, and reads the same wire capacitance at
SS, TT and FF (37.1 pF at the top, 66.6 pF in each lane and 49.9 pF in the
DR, in clean-5 on b8955b3).

1.4 Sign-off
------------

The whole sign-off of every level in clean-5 (b8955b3) gave the verdicts and
worst slacks listed below. Setup is the worst at SS in the func mode, and hold
the worst over every corner and both modes.

====================  ==================================  ===========  ===========
Level                 Verdict                             Setup (ps)   Hold (ps)
====================  ==================================  ===========  ===========
``book_lane``         SIGNOFF PASS, 28 checks             +35.8        +15.8 (FF)
``dispatch_reorder``  SIGNOFF PASS, 28 checks             +68.6        +21.9 (FF)
``ledger_top``        SIGNOFF PASS, 29 checks             +24.4        +13.4 (FF)
====================  ==================================  ===========  ===========

The top's sign-off times the partitions through their Liberty views, and
passed its levels check on both partitions' reports of the same run. Its worst
setup path runs from the top's forward register (``u_forward1.request[17]``)
to the ``req1_data[17]`` pin of ``u_lane3``, and its worst hold path from
``dec1_event[85]`` into ``u_dispatch`` at FF in both modes. Its worst decoder
input is ``dec0_event[133]`` into ``u_dispatch`` at +35.9 ps (section 6). The
``make checks`` of the same run passed the flat timing across all three levels
(setup +23.8 ps at SS, from ``u_forward1.request[17]`` to
``u_lane3/u_issue.input_request[100]``, and hold +23.7 ps at SS and +10.9 ps
at FF), the scan shift simulation of every chain (section 8), the four-state
simulation after reset, the SLVT share and the floorplan check.

2 Clock
=======

There is one clock, ``clk``, synchronous with both neighbours. It enters on the
north edge at x = 50.316 um on M5, in the channel between ``u_dispatch`` and the
west lanes, and drives the first repeater of the clock trunk
(``clk_trunk_1``, BUFx16f_ASAP7_75t_L) with no buffer in between. The trunk runs
down that channel to the spine band, where the band tree drives the top's 820
registers and the five partition clock pins, each pin through a buffer of its
own (``clkpartition_buf_0`` to ``_4``, BUFx4f_ASAP7_75t_L). Each partition
builds its own tree through its clock gates, and the top's tree balances each
partition pin against that partition's own insertion delay. Release 1.2 keeps
the DR's pin buffer, which release 1.1 took out after the tree, so that the DR's
registers are clocked near the top's mean.

Every SRAM clock pin of the partitions has a gate of its own, which opens only
in the cycles in which that macro is accessed (specification, section 2.4). In
the lane each gate is driven by a clock buffer of its own beside it, in the
place of a leaf buffer, and that buffer is fed from an inner net of the tree,
through a tap buffer where the net is far away. In the DR each gate hangs on
the input net of the nearest leaf buffer.

The block was closed at the constraints listed below.

======  ==========  =============  ============  ================================
Mode    Period      Setup uncert.  Hold uncert.  Variation
======  ==========  =============  ============  ================================
func    1.024 ns    30 ps          8 ps          5% early and late, cells and nets
shift   10 ns       30 ps          8 ps          as func
======  ==========  =============  ============  ================================

The clock figures of the top's final layout, as its clock report reads them
(the ``clock-report`` target of ``make signoff`` in clean-5, b8955b3), are
listed below. Insertion delay is counted from the ``clk`` port, and skew is
latest less earliest over the top's own registers. The worst clock slew is at
the input of a band tree buffer, ``clkbuf_5_0_0_clk_band/A`` at SS and TT and
``clkbuf_0_clk_band/A`` at FF. The shift mode reads the same figures.

=========================================  =================  =================  =================
Figure                                     SS                 TT                 FF
=========================================  =================  =================  =================
Insertion to the top's registers, mean     461.1 ps           347.7 ps           283.5 ps
Insertion, earliest                        456.5 ps           342.8 ps           277.9 ps
Insertion, latest                          466.6 ps           353.1 ps           289.3 ps
Skew over the top's 820 registers          10.0 ps            10.3 ps            11.4 ps
Port registers from the mean (14)          5.0 ps             4.9 ps             5.0 ps
Arrival at ``u_dispatch/clk``              258.9 ps           200.2 ps           166.8 ps
Arrival at ``u_lane0/clk`` to ``u_lane3``  251.7 to 261.7 ps  193.5 to 206.0 ps  160.3 to 174.0 ps
Clock slew, worst                          71.6 ps            56.8 ps            54.8 ps
=========================================  =================  =================  =================

The partitions' own trees, from the clock reports of their final layouts in
the same run, are listed below. Insertion is counted from the partition's
``clk`` pin, and the shift mode reads the same figures.

====================  =========================  ========  ========  ========
Partition             Figure                     SS        TT        FF
====================  =========================  ========  ========  ========
``book_lane``         insertion, mean            209.7 ps  156.5 ps  126.9 ps
``book_lane``         skew over 5,966 registers  24.5 ps   19.9 ps   17.0 ps
``book_lane``         port registers from mean   14.1 ps   11.9 ps   10.4 ps
``dispatch_reorder``  insertion, mean            206.5 ps  154.1 ps  125.1 ps
``dispatch_reorder``  skew over 6,690 registers  24.2 ps   22.1 ps   21.7 ps
``dispatch_reorder``  port registers from mean   14.6 ps   12.8 ps   11.8 ps
====================  =========================  ========  ========  ========

A partition pin's arrival at the top plus that partition's mean insertion puts
the DR's registers 4.3 ps after the top's mean at SS and 8.4 ps after it at FF.
The registers of ``u_lane0`` and ``u_lane2`` come within 0.7 ps of the top's
mean at SS (3.9 ps at FF), and those of ``u_lane1`` and ``u_lane3`` 10.3 ps
after it (17.4 ps at FF). These sums join two reports on different extractions
and are given for orientation only.

The SRAM clock pins are clocked against the mean of their partition's registers
as listed below, from the same clock reports, with release 1.1's figures
(clean-4) beside them. A positive figure is later than the mean. The lane's
figures cover its eight ``book_ram`` clock pins. The DR's report lists its four
directory clock pins and the six read clocks (``rclk``) of its reorder macros,
and not their write clocks (``wclk``), so no figure is given for those.

====================  ==================  ==================  ==================  ==================
Partition             SS, release 1.1     SS, release 1.2     FF, release 1.1     FF, release 1.2
====================  ==================  ==================  ==================  ==================
``book_lane``         +23.2 to +55.4 ps   +15.6 to +30.6 ps   +11.5 to +42.0 ps   +10.1 to +19.0 ps
``dispatch_reorder``  -5.2 to +6.4 ps     -0.3 to +14.6 ps    -6.4 to +5.3 ps     -7.1 to +11.7 ps
====================  ==================  ==================  ==================  ==================

A later SRAM clock gives setup margin to the macro's inputs and takes it from
its read data, and the reverse for hold. Every such path lies inside its
partition and is timed by that partition's sign-off.

Sign-off's clock check reads the figures listed below in clean-5 (b8955b3).
Latency is the mean arrival at the level's registers at SS, skew the spread of
arrivals over the level's clock pins, port skew the farthest port register from
the mean at any corner, and slew the worst at a register clock pin at TT. The
check times the tree on sign-off's own extraction, so its figures differ from
those of the clock reports above.

====================  ============  ============  ============  ============
Level                 Latency       Skew          Port skew     Slew (TT)
====================  ============  ============  ============  ============
``book_lane``         208.2 ps      25.0 ps       14.1 ps       28.2 ps
``dispatch_reorder``  204.8 ps      23.7 ps       14.1 ps       26.3 ps
``ledger_top``        475.7 ps      12.0 ps       5.8 ps        26.7 ps
====================  ============  ============  ============  ============

The port budgets of section 6 count from the mean clock arrival at the
block's registers. The chip's tree should therefore treat ``clk`` as a sink
with the mean insertion delay of the top's registers (461.1 ps at SS by the
clock report, 475.7 ps by sign-off's check, both in clean-5), so that the
block's registers and the neighbours' registers see the same edge.

3 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at least 16
cycles. Its input budget is 512 ps (section 6). The top registers it once for
each partition instance and once for its own logic, and each partition
registers it once more, so the logic of a partition sees the reset two cycles
after the top's port. Cycles in this section are counted at the top's ports.

The behaviour at the ports while ``rst_n`` is low is listed below, counted in
cycles with ``rst_n`` low at the top's port.

==============================  ==================================================
Cycles with ``rst_n`` low       Behaviour at the ports
==============================  ==================================================
1 to 3                          keeps running as before the reset, and may still
                                issue a credit, present a record or accept an event
4 until ``rst_n`` rises         no credit is issued, no record is valid, no port
                                accepts a transfer, and every queue, counter and
                                pointer holds its reset value
==============================  ==================================================

A reset in mid-traffic drops every event, request, result and record in
flight. Both neighbours must reset their ends of the decoder and retire
interfaces with the same ``rst_n``, so that their credit counters restart from
zero with the block's and a credit or record of the first three cycles is
discarded with their own state. The reset run of the top testbench
(``ledger_tb +test=reset``) applies ten resets of exactly 16 cycles, from a
random start, in mid-traffic and with random values on every input during each
reset, and checks from the fourth reset cycle on that no credit and no record
leaves the block.

The first cycle in which each port transfers after ``rst_n`` rises is listed
below, with the testbench run that shows it. Cycle 1 is the first cycle with
``rst_n`` high at the top's port, as in the specification (section 2.2). The
runs passed in the design bench of the top's sign-off in clean-5 (b8955b3).

====================  =================  =====================================================
Port                  First transfer     Shown by
====================  =================  =====================================================
``ret{s}_credit``     cycle 1            ``ledger_tb +test=reset``: the trigger block returns
                                         its credits from cycle 1, and exactly as many records
                                         are sent as credits were given
``dec{s}_credit``     cycle 261          ``ledger_tb +test=reset``: cycle 261 on both streams
                                         after each of the ten resets
``dec{s}_valid``      cycle 262          ``ledger_tb +test=reset``: the first event is sent
                                         and accepted in the cycle after the first credit
``ret{s}_valid``      cycle 269          no run shows it: at the earliest, a record
                                         completed in the DR, 7 cycles after its event
====================  =================  =====================================================

The DR's own testbench reads 259 for the same credit (figure
``dr_first_credit_cycles`` of ``dispatch_reorder_tb +test=reset``, in the design
bench of the DR's sign-off in clean-5, b8955b3), because it counts the cycles
after the first cycle with ``rst_n`` high at the DR's port. That credit is in
cycle 260 at the DR's port by the rule above, and the top's reset register puts
it in cycle 261 at the top's port. The DR issues it once its directory sweep is
done, so a decoder must wait for the credit and never count cycles from the
reset.

4 Power
=======

4.1 Supplies and grid
---------------------

The block takes ``VDD`` and ``VSS`` on M9 straps, which the chip's bump array
or grid must reach. M8 and M9 carry power only. The supply pins, as the top
floorplan file of clean-5 (b8955b3) lists them, are given below.

====================  =====  =====  =======  ==================  ======================
Owner                 Net    Layer  Straps   Size (um)           Centres (um)
====================  =====  =====  =======  ==================  ======================
``ledger_top``        VDD    M9     20       1.600 x 403.128     x = 9.28, pitch 20.0
``ledger_top``        VSS    M9     20       1.600 x 403.128     x = 6.08, pitch 20.0
``book_lane``         both   M6     29 each  163.836 x 0.288     pitch 6.4
``dispatch_reorder``  both   M6     60 each  36.828 x 0.288      pitch 6.4
====================  =====  =====  =======  ==================  ======================

The top's grid, as the same file reads it from the final database, is listed
below. The offset is the centre of the first strap of each supply from the die
origin. The M7 and M8 straps are laid in two sets half a pitch apart, which
gives the pitches shown.

=====  ==========  ==========  ==========  ==========  ==========
Layer  Direction   Width (um)  Pitch (um)  VDD offset  VSS offset
=====  ==========  ==========  ==========  ==========  ==========
M1     horizontal  0.018       0.540       1.350       1.080
M2     horizontal  0.018       0.540       1.350       1.080
M5     vertical    0.120       4.320       1.352       1.160
M6     horizontal  0.288       6.400       4.176       3.792
M7     vertical    0.544       5.440       4.824       3.800
M8     horizontal  1.600       10.000      9.280       6.080
M9     vertical    1.600       20.000      9.280       6.080
=====  ==========  ==========  ==========  ==========  ==========

The M1, M2, M5 and M6 straps of the top lie only in its margins and channels.
Each partition carries its own grid on M1 to M6 and joins the top's M7 straps
at its M6 pins.

4.2 IR drop
-----------

The static IR-drop limit of 3% is divided between the levels, because the drop
in the top's grid and in a partition's grid add along every path from a supply
pin to a cell. The top takes 2% and each partition 1%. The drop was measured
with ideal supplies at each level's own pins (M9 at the top, M6 at a
partition), so the chip's grid up to the block's M9 straps needs a budget of its
own. The shares and the drops that sign-off's IR check measured in clean-5
(b8955b3) are listed below, with release 1.1's (clean-4) beside them.

====================  ======  ================  ================  ================  ================
Level                 Share   VDD, release 1.1  VDD, release 1.2  VSS, release 1.1  VSS, release 1.2
====================  ======  ================  ================  ================  ================
``ledger_top``        2%      1.01% (7.10 mV)   1.02% (7.11 mV)   0.90% (6.31 mV)   0.90% (6.32 mV)
``book_lane``         1%      0.18% (1.24 mV)   0.30% (2.13 mV)   0.17% (1.19 mV)   0.23% (1.63 mV)
``dispatch_reorder``  1%      0.71% (4.99 mV)   0.71% (4.99 mV)   0.70% (4.90 mV)   0.70% (4.90 mV)
====================  ======  ================  ================  ================  ================

The drops of the top and of a partition add along a path, so no cell sees
more than their sums, 1.73% on VDD and 1.60% on VSS (top and DR on both),
against the 3% limit. The lane's worst drop on both supplies is now at one of
its SRAM clock tap buffers (``clkbuf_sram_tap_1``, section 2).

The top's analysis feeds each partition's current in at the centres of its M6
pin straps, with each partition's power from its own run, so the top's figure
rests on that model.

4.3 Power by level
------------------

The power of each level at TT, from sign-off's power check in clean-5 (b8955b3),
is listed below with release 1.1's (clean-4) beside it. Each level is measured
on the full-rate run and window that the specification (section 11) gives it.
The top's figure is its own cells on its window, with each partition instance
counted at its own level's figure.

=============================  ====================================  ============  ===========  ===========
Level                          Run                                   Window (ns)   Release 1.1  Release 1.2
=============================  ====================================  ============  ===========  ===========
``book_lane``, each of four    ``book_lane_tb +test=full_rate``      131 to 2948   41.92 mW     41.96 mW
``dispatch_reorder``           ``dispatch_reorder_tb +test=retire``  991 to 1232   71.25 mW     71.29 mW
``ledger_top``, own cells      ``ledger_tb +test=workload``          655 to 2031   4.96 mW      4.98 mW
``ledger_top``, whole block    ``ledger_tb +test=workload``          655 to 2031   243.86 mW    244.10 mW
=============================  ====================================  ============  ===========  ===========

The breakdown of each level's figure is listed below, in mW. Leakage is
contained in the other groups. Macro power includes the specification's fixed
3 mW per ``fakeram7_64x256`` and 2 mW per other macro (24 mW in each lane and
20 mW in the DR), and at the top it holds the partition instances' figures.

====================  ===========  ======  =====  ==========  =============  ======  =======
Level                 Release      Total   Clock  Sequential  Combinational  Macro   Leakage
====================  ===========  ======  =====  ==========  =============  ======  =======
``book_lane``         1.1          41.92   1.59   3.94        2.61           33.77   1.06
``book_lane``         1.2          41.96   1.68   3.93        2.58           33.77   1.06
``dispatch_reorder``  1.1          71.25   3.07   6.95        3.84           57.39   1.30
``dispatch_reorder``  1.2          71.29   3.02   6.95        3.94           57.39   1.30
``ledger_top``        1.1          243.86  0.71   1.27        2.98           238.91  0.01
``ledger_top``        1.2          244.10  0.71   1.28        2.99           239.12  0.00
====================  ===========  ======  =====  ==========  =============  ======  =======

Release 1.2 raises each partition's figure by 0.04 mW and the block's by
0.24 mW. The lane's clock group is 0.09 mW higher, and its tree now holds the
eight SRAM gate buffers and eight tap buffers of section 2. The spares' inputs
are tied, so they do not switch.

The lane's window carries 0.816 events per cycle, 1.6 times its share of the
full rate (specification, section 11), so the lane's figure and the four lanes'
part of the top's figure are above what the block's full rate gives.

The activity comes from simulation without cell delays, so glitch power is
left out. The macros' power rests on their typical views (section 9).

5 Credit rules
==============

Both neighbours exchange data with the block under credit flow control, as
the interface specification (section 1.1) defines it. A credit is a one-cycle
pulse that returns one buffer entry, a sender may transfer in any cycle in which
it holds a credit, and every counter is zero after reset. A transfer without a
credit is a protocol error with an undefined outcome. The rules that each
neighbour must keep are listed below, per stream.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Rule
   * - Decoder pipe
     - Send ``dec{s}_valid`` only while holding a credit. The block returns 8
       credits per stream, one per cycle, after its directory sweep (first in
       cycle 261 after reset, section 3), and then one for each event that
       leaves its entry FIFO, so the decoder's counter must hold 8. The credit
       loop is 2 + n cycles over 8 entries, where n is the decoder's own
       cycles from a credit to the event that uses it, so the decoder keeps one
       event per cycle for n up to 6.
   * - Trigger block
     - Hold at most 16 retire credits per stream outstanding. The block's
       counter stops at 16, so a credit beyond that is lost. The first credit
       may be returned in cycle 1 after ``rst_n`` rises. One record per cycle
       per stream needs at least 5 + n credits, where n is the trigger block's
       cycles from a record to the credit that it returns.

The measured throughput under these rules is listed below. In the withheld
cases the trigger block gives its credits once and then no more, and each
stream sends exactly that many records and accepts the events shown before
its decoder credits stop.

==========================  ======================  ==================================================
Case                        Result                  Run
==========================  ======================  ==================================================
8 retire credits            2.000 events per cycle  ``ledger_tb +test=workload``
16 retire credits           2.000 events per cycle  ``ledger_tb +test=workload +retire_credits=16``
8 retire credits withheld   82 events per stream    ``ledger_tb +test=backpressure``
16 retire credits withheld  90 events per stream    ``ledger_tb +test=backpressure``
==========================  ======================  ==================================================

All four runs belong to the design bench of the top's sign-off in clean-5
(b8955b3). No sign-off run covers fewer than 8 credits. The specification (section
4) gives the rate with fewer.

A migration of a book between lanes also pauses a decoder. While it is open,
its stream's dispatch stops at the instrument's first event, so no event
leaves that stream's entry FIFO and its decoder credits stop until the
migration ends. With three levels per side the book moves as 3 read-out beats,
6 write-in beats and a commit, so one migration puts 10 requests forward on its
stream and brings 4 results back (interface specification, section 6). The
other stream is not held. Automatic rebalancing is off after reset (DR register
``rebalance_control``). The migration run of the top testbench
(``ledger_tb +test=migration``) completed 8 migrations, 2 of them started by
the DR's ``migrate`` register, with every record checked, in the design bench of
the top's sign-off in clean-5 (b8955b3).

6 Port budgets
==============

Port budgets count from the mean clock arrival at the registers of the level
that they constrain. Before the clock tree is built they refer to the clock, and
on the built tree to the clock pin of a register at the mean arrival, which the
delivered SDC names with ``-reference_pin``. Every minimum delay is 0 but those
of the DR's decoder inputs (8 ps) and the lane's ``rsp{s}_grant`` inputs
(20 ps), which are part of the top's side of those paths and hold in both
modes. Release 1.2 gives the grants their 20 ps in the shift mode as well,
because the top's return station launches them from the same tree in both
modes. The budgets of every level are listed below. They are those of the
constraints and of the sign-off configurations (``[[timing.port]]``, named in
the last column), and at the top they are the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 13 25 7 10 10 15 7 13

   * - Level
     - Ports
     - Mode
     - Input max (ps)
     - Output max (ps)
     - Driver
     - Load (fF)
     - Sign-off entry
   * - ``ledger_top``
     - ``dec{s}_valid``, ``dec{s}_event``, ``dec{s}_credit``
     - func
     - 665
     - 665
     - BUFx2_ASAP7_75t_R
     - 4
     - ``dec*``
   * - ``ledger_top``
     - ``ret{s}_valid``, ``ret{s}_record``, ``ret{s}_credit``
     - func
     - 410
     - 460
     - BUFx2_ASAP7_75t_R
     - 4
     - ``ret*``
   * - ``ledger_top``
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 512
     - 512
     - BUFx2_ASAP7_75t_R
     - 4
     - ``*``
   * - ``dispatch_reorder``
     - ``dec{s}_valid``, ``dec{s}_event``, ``dec{s}_credit``
     - func
     - 665
     - 665
     - BUFx2_ASAP7_75t_R
     - 4
     - ``dec*``
   * - ``dispatch_reorder``
     - ``ret{s}_valid``, ``ret{s}_record``, ``ret{s}_credit``
     - func
     - 410
     - 460
     - BUFx2_ASAP7_75t_R
     - 4
     - ``ret*``
   * - ``dispatch_reorder``
     - ``fwd{s}_valid``, ``fwd{s}_target``, ``fwd{s}_req``, ``fwd{s}_credit``
     - func
     - 600
     - 512
     - BUFx2_ASAP7_75t_R
     - 4
     - ``fwd*``
   * - ``dispatch_reorder``
     - ``rtn{s}_valid``, ``rtn{s}_result``
     - func
     - 400
     - none
     - BUFx2_ASAP7_75t_R
     - 4
     - ``rtn*``
   * - ``dispatch_reorder``
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 512
     - 512
     - BUFx2_ASAP7_75t_R
     - 4
     - ``*``
   * - ``book_lane``
     - ``req{s}_valid``, ``req{s}_data``, ``req{s}_credit``
     - func
     - 600
     - 512
     - BUFx2_ASAP7_75t_R
     - 4
     - ``req*``
   * - ``book_lane``
     - ``rsp{s}_valid``, ``rsp{s}_data``, ``rsp{s}_grant``
     - func
     - 754
     - 844
     - BUFx2_ASAP7_75t_R
     - 4
     - ``rsp*``
   * - ``book_lane``
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 512
     - 512
     - BUFx2_ASAP7_75t_R
     - 4
     - ``*``
   * - every level
     - every port but ``clk``
     - shift
     - 2000
     - 2000
     - BUFx2_ASAP7_75t_R
     - 4
     - ``*`` (shift)

The same driving cell is set on ``clk``.

The budgets split each path that crosses a level boundary, as listed below for
the func mode. Each figure is that level's share of the 1,024 ps period, and
each level's own sign-off takes the 30 ps setup uncertainty from its share
(the DR's 359 ps behind the decoder input leave 329 ps). "None" marks a
straight wire from a top port to a partition pin, with its port buffer, which
has no share of its own and is timed within the partition's share by the top's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 36 22 20 22

   * - Path
     - Launching level (ps)
     - Top wire and logic (ps)
     - Capturing level (ps)
   * - Decoder to DR entry register
     - decoder 665
     - none
     - DR 359
   * - DR credit register to decoder
     - DR 359
     - none
     - decoder 665
   * - DR retire register to trigger block
     - DR 564
     - none
     - trigger block 460
   * - Trigger block to DR retire credit register
     - trigger block 410
     - none
     - DR 614
   * - DR launch register to the top's forward register
     - DR 512
     - 512
     - top
   * - Top forward register to lane input register
     - top
     - 600
     - lane 424
   * - Lane credit register to the top's credit register
     - lane 512
     - 512
     - top
   * - Top credit register to DR credit counter
     - top
     - 600
     - DR 424
   * - Lane head register to the top's return register
     - lane 180
     - 844
     - top
   * - Lane head register, grant and pop to the next head
     - lane 180
     - 574
     - lane 270
   * - Top return register to DR reorder macros and flags
     - top
     - 400
     - DR 624
   * - Top reset register to a partition's reset register
     - top
     - 512
     - partition 512
   * - ``scan_in`` port to a partition's first scan flop
     - scan source 512
     - none
     - partition 512

The decoder budget is the tightest at the block's ports. The top's sign-off in
clean-5 (b8955b3) meets setup at SS by 35.9 ps on its worst decoder input,
``dec0_event[133]`` into ``u_dispatch``, so the decoder must keep within its
665 ps.

7 Pin orders
============

The pin orders below are taken from the pin files that ``make handoff`` wrote
from the top's final database in clean-5 (b8955b3), which hold the same pins
as those of release 1.1. Positions are pin centres in the die coordinates of
``ledger_top``, and pins run from south to north on the west edge and from west
to east on the south and north edges. Every pin is
0.240 um deep from the die edge, and as wide as its layer's wire (M3 0.018,
M5 0.024, M6 0.032 um).

.. list-table::
   :header-rows: 1
   :widths: 18 8 9 33 10 22

   * - Group
     - Edge
     - Layer
     - Order
     - Pitch (um)
     - Span (um)
   * - Decoder, stream 1
     - west
     - M6
     - ``dec1_valid``, ``dec1_event[0]`` to ``[159]``, ``dec1_credit``
     - 0.064
     - y 175.184 to 185.488 (10.304)
   * - Decoder, stream 0
     - west
     - M6
     - ``dec0_valid``, ``dec0_event[0]`` to ``[159]``, ``dec0_credit``
     - 0.064
     - y 199.184 to 209.488 (10.304)
   * - Retire, both streams
     - south
     - M3, M5
     - 388 pins of both streams interleaved, in the order of
       ``ledger_top.retire.pins.csv`` (first ``ret0_record[130]``, last
       ``ret1_record[182]``)
     - M3 0.036, M5 0.048 at the tightest
     - x 11.292 to 42.129 (30.837)
   * - Clock
     - north
     - M5
     - ``clk``
     - one pin
     - x 50.316
   * - Reset
     - north
     - M5
     - ``rst_n``
     - one pin
     - x 52.332
   * - Scan enable
     - north
     - M5
     - ``scan_en``
     - one pin
     - x 229.308
   * - Scan chains 16 to 19 (``u_dispatch``)
     - north
     - M3
     - ``scan_in[16]`` to ``[19]``, ``scan_out[16]`` to ``[19]``
     - 0.036
     - x 25.893 to 26.145
   * - Scan chains 0 to 3 (``u_lane0``)
     - north
     - M5
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - 0.096
     - x 139.452 to 140.124
   * - Scan chains 4 to 7 (``u_lane1``)
     - north
     - M5
     - ``scan_out[7]`` to ``[4]``, ``scan_in[7]`` to ``[4]``
     - 0.096
     - x 318.444 to 319.116
   * - Scan chains 8 to 11 (``u_lane2``)
     - south
     - M5
     - ``scan_in[8]`` to ``[11]``, ``scan_out[8]`` to ``[11]``
     - 0.096
     - x 139.452 to 140.124
   * - Scan chains 20 to 23 (top)
     - south
     - M5
     - ``scan_in[20]`` to ``[23]``, ``scan_out[20]`` to ``[23]``
     - 0.480
     - x 227.628 to 230.988
   * - Scan chains 12 to 15 (``u_lane3``)
     - south
     - M5
     - ``scan_out[15]`` to ``[12]``, ``scan_in[15]`` to ``[12]``
     - 0.096
     - x 318.444 to 319.116

The decoder ports of each stream lie opposite the DR's decoder pins, stream 1
below and stream 0 above the centre line of the spine band (y = 199.007 um),
with a gap of 13.696 um between ``dec1_credit`` and ``dec0_valid``. They span
from 23.823 um below to 10.481 um above the centre line.

The retire pins are not in bit order. The 388 ports of both streams
(``ret{s}_valid``, ``ret{s}_record[191:0]`` and ``ret{s}_credit``) lie opposite
the DR's retire pins at its south end, which were placed by range, and the two
streams interleave along the edge on both layers, 219 pins on M3 and 169 on M5.
The trigger block must therefore take its pin order, layer and position for
every port from ``ledger_top.retire.pins.csv`` (or the matching ``.tcl``), and
not from the bit order.

Both ends of a partition's scan chain lie on the die edge nearest that
partition's scan pins, and the top's own chains end at the south mouth of the
centre channel. Chains 0 to 7 and 16 to 19 therefore enter and leave by the
north edge, and chains 8 to 15 and 20 to 23 by the south edge, as the interface
specification (section 1) gives them.

8 Scan
======

The block has 24 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
They are stitched by location in the layout, so the top's own chains 20 to 23
exist only in the final netlist (the RTL ties ``scan_out[23:20]`` low). Every
clock gate of the partitions, the SRAM clock gates included, takes ``scan_en``
as its test enable, so every gate is open in the shift mode, every register
shifts and every macro is clocked. The chains, as the scan trace of the final
netlists reads them in ``make checks`` of clean-5 (b8955b3), are listed below.
A chain with odd parity shifts out the inverse of what was shifted in. The
spare flip-flops of section 10 (38 in each lane, 40 in the DR and 22 at the
top) are on no chain, and the trace sets them apart.

==========  ===============  ====================  ============================
Chains      Instance         Flops                 Parity
==========  ===============  ====================  ============================
0 to 3      ``u_lane0``      1491, 1492, 1491,     odd, even, odd, even
                             1492
4 to 7      ``u_lane1``      as 0 to 3             as 0 to 3
8 to 11     ``u_lane2``      as 0 to 3             as 0 to 3
12 to 15    ``u_lane3``      as 0 to 3             as 0 to 3
16 to 19    ``u_dispatch``   1672, 1673, 1672,     even, odd, even, odd
                             1673
20 to 23    top registers    205 each              odd
==========  ===============  ====================  ============================

The longest chain holds 1,673 flops, so a full load takes 16.73 us at 100 MHz.
The scan shift simulation flushed every chain with random bits at the shift
period on the final netlists, and found no wrong bit (``make checks`` in
clean-5, b8955b3).

The shift mode is constrained as listed below.

==============================  ====================================================
Item                            Constraint
==============================  ====================================================
Clock                           ``clk`` at 10 ns (100 MHz), uncertainty 30 ps setup,
                                8 ps hold
``scan_en``                     held high by case analysis (low in the func mode)
Port budgets                    2,000 ps input and output maximum on every port but
                                ``clk``, 0 minimum but at the DR's decoder inputs
                                and the lane's grant inputs (section 6)
Driver and load                 BUFx2_ASAP7_75t_R on every input, 4 fF on every output
==============================  ====================================================

9 Estimates
===========

The kit's views of the three SRAM macros are typical only. The constraints
derate their delays by 10% early and late, and every figure listed below rests on
those views and is therefore an estimate.

* Timing of every path that starts or ends at a macro, at every corner. Such
  paths lie inside the partitions, and their slow and fast Liberty views were
  written with the macros' typical views. Of the partition arcs that the top
  times, those of the DR's ``rtn{s}_*`` inputs end at the reorder macros.
* The power of every level (section 4.3), since the macros' power is that of
  their typical Liberty and of the specification's figures (3 mW per
  ``fakeram7_64x256``, 2 mW per other macro).
* The IR drop of every level (section 4.2), which follows from that power.

The macros' layouts are not estimates but absent. Their cells are empty in the
GDS (section 1.1), so DRC and LVS of the block do not see inside them.

10 Metal-only changes
=====================

Every level carries clusters of spare cells, which placement adds after its
repair and which are fixed once detailed placement ends
(``flow/common/spares.tcl``). A change after release can then be made on the
released routed database by wiring spares and routing metal, with every cell
and fill cell left where it is. Each cluster holds the kinds listed below and
one ``TIELOx1_ASAP7_75t_R`` (``spare_NN_tie``), whose net ties every input of
the cluster, the spare flip-flops' clock, data and scan pins included. Spare
outputs are open.

=======  ======================  =======================================
Kind     Cell                    Pins named in a change list
=======  ======================  =======================================
inv      INVx2_ASAP7_75t_R       A, Y
buf      BUFx2_ASAP7_75t_R       A, Y
nand2    NAND2xp5_ASAP7_75t_R    A, B, Y
nor2     NOR2xp33_ASAP7_75t_R    A, B, Y
aoi21    AOI21xp5_ASAP7_75t_R    A1, A2, B, Y
oai21    OAI21xp5_ASAP7_75t_R    A1, A2, B, Y
aoi22    AOI22xp5_ASAP7_75t_R    A1, A2, B1, B2, Y
oai22    OAI22xp5_ASAP7_75t_R    A1, A2, B1, B2, Y
ao22     AO22x1_ASAP7_75t_R      A1, A2, B1, B2, Y
xor2     XOR2xp5_ASAP7_75t_R     A, B, Y
dff      SDFHx1_ASAP7_75t_R      D, QN (CLK, SE and SI optional)
=======  ======================  =======================================

Each cluster holds 18 cells (1.983 um2). The clusters of release 1.2, as placed
in clean-5 (specification, section 15.1), are listed below. Half of each
level's clusters follow the registers of the logic in which a change is
likeliest, named in the table, and the other half follow every register of the
level. The last column is the largest distance from any register of the level
to the centre of its nearest cluster.

====================  ========  =====  ==========  ===========================================  ========
Level                 Clusters  Cells  Area (um2)  Likeliest change                             Farthest
                                                                                                register
====================  ========  =====  ==========  ===========================================  ========
``book_lane``         19        342    37.7        ``u_issue``, ``u_update``                    25.5 um
``dispatch_reorder``  20        360    39.7        ``u_allocator``, ``u_rebalancer``,           27.1 um
                                                   ``g_stream[s].u_reorder``
``ledger_top``        11        198    21.8        ``u_agent``, ``u_forward{s}``,               29.5 um
                                                   ``u_return{s}``
====================  ========  =====  ==========  ===========================================  ========

The spares are counted in each level's cells and utilisation. At placement the
lane's core is 54.08% and the DR's 54.85% full. The spare flip-flops are on no
scan chain, and their clock pins stay on the tie net until a change uses one.

10.1 Change list
----------------

A change is a folder that holds ``changes.tcl`` and, where the RTL changes,
``design.patch``. Requested changes are kept in ``eco/``, and the stage's own
test case in ``tests/cases/metal_eco/``. The patch changes the RTL, the
reference model, the testbenches and their test cases (``rtl/``, ``model/``,
``tb/`` and ``tests/``), with ``a/`` and ``b/`` prefixes. It is applied by make
to a copy in the build folder, never to the committed files, so that the
released design still builds as it was. The change list is a Tcl file on the released
netlist's names, with the commands listed below.

==================================================  ==========================================================
Command                                             Effect
==================================================  ==========================================================
``spare KIND NAME {PIN NET ...} {PIN NET}``         one gate of the change, taken from the nearest free spare
                                                    of KIND; the output net is created if it does not exist
``disconnect INSTANCE PIN``                         takes a pin off its net, such as the old driver of a net
                                                    that a spare is to drive
``connect INSTANCE PIN NET``                        puts a pin of an existing instance on a net
==================================================  ==========================================================

A spare is free while all its inputs are on its cluster's tie net. Each gate
takes the free spare of its kind that lies nearest (Manhattan, between cell
centres) to the mean of the centres of its nets' pins. Gates are mapped in the
order of the list, and a later gate counts the spares taken before it, so the
gates of the path with the least slack should come first.
Every input of a used gate must be named, except the scan pins of a flip-flop,
which stay tied. A flip-flop whose ``CLK`` is not named takes the leaf clock
net of the register tree that has the nearest clock pin, so that it is never
clocked behind a clock gate. An output may not be put on a net that another pin
drives.

10.2 Stage
----------

The stage runs as below. ``METAL_ECO_RELEASE`` names a build folder laid out as
``build/`` is, from which the released database, its SDC and parasitics
(``flow/results/asap7/LEVEL/eco/6_final.*``) and its DEF
(``final/LEVEL.def``) are read. By default it is ``build/`` itself, so that make
first builds the level.

::

    make metal-eco METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=eco/NAME
    make metal-eco-bench METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=eco/NAME
    make metal-eco-gatesim METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=eco/NAME

``metal-eco`` reads the released database with both corners and its SPEF, maps
the gates onto spares, and opens an incremental global route. It then makes the
edits, destroys the wires of every net whose pins changed (the used clusters'
tie nets among them), closes the global route and routes those nets in detail.
No cell is added, moved or removed and no fill cell is taken out. The stage
stops if detailed routing leaves a violation, or if setup, hold, slew or
capacitance misses on the extracted result. Such a miss is mended by a further
change on spare buffers and inverters, never by a repair that places cells. The
flow's final report and GDS steps, the final netlist and DEF, and the mode SDCs
then follow as for the level's own layout. The same target synthesises the
patched RTL with the level's synthesis script and constraints.

The outputs lie in ``build/LEVEL/metal_eco/NAME/`` as listed below.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File (under ``build/LEVEL/metal_eco/NAME``)
     - Content
   * - ``final/LEVEL.def``, ``final/LEVEL.gds``
     - DEF and GDS of the changed layout
   * - ``final/LEVEL.v``
     - final netlist, without taps, fillers and decaps
   * - ``final/LEVEL.spef``
     - parasitics of the changed layout
   * - ``final/LEVEL.func.sdc``, ``final/LEVEL.shift.sdc``
     - constraints of each mode, with every budget's reference pin resolved
   * - ``gds/LEVEL.gds``
     - GDS with via cells under the level's own names
   * - ``flow/results/asap7/LEVEL/metal_eco/6_final.odb``
     - database of the changed layout
   * - ``start/LEVEL.def``
     - released DEF, the start of the frozen check
   * - ``synth/LEVEL.v``
     - netlist of the patched RTL
   * - ``source/``
     - patched copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/``
   * - ``designs/book_lane.json``, ``designs/ledger_top.json``
     - design descriptions of the patched RTL, whose RTL, model and testbench
       files lie in ``source/``
   * - ``spares.txt``
     - each gate's spare, target point and distance, and a flip-flop's clock net

``metal-eco-bench`` runs every test of the level's design description with the
patched testbench, on the patched RTL and on the released RTL.
``metal-eco-gatesim`` does the same on the final netlist of the change and on
the released level's final netlist, with the cells' models and no delays. Each
passes only if the patched testbench passes every test on the patched design
and fails at least one on the released design, so that its tests see the
change. A released run that ends without the testbench's own verdict, such as a
compile error, fails the target, because such a run shows nothing of the
change. ``metal-eco-designs`` writes the design descriptions, which the
change's sign-off configurations read.

10.3 Sign-off
-------------

Each change has a sign-off configuration of its own, with the level's limits,
modes, port budgets and scan entries, its files in the change's build folder,
and a ``[frozen]`` table that holds the base layers, pins and outline to the
released DEF. ``files.synth`` is the patched RTL's netlist, so that the
equivalence check proves the changed layout against the changed RTL's
synthesis. The lane has one configuration for each build, listed in section
10.4, with the case as the variable ``case`` (``-D case=NAME``), whose default
is that build's own test case. Every run has an ``--out`` folder of its own,
for example::

    signoff run signoff/book_lane.metal_eco.toml -j 4 --only frozen --out build/signoff/metal_eco.frozen

A frozen check with ``except = ["spare_*"]`` fails, since no spare changes in
its base layers and sign-off refuses an exception that matches no change. The
spares need no ``[[allow]]`` entry in the structure check.

10.4 Test case
--------------

The test case sets bit 1 of the lane's identity, so that register 0x00 reads
0x4C444C0000000003, with five spares. Two spare NAND2 and a NOR2 decode
register 0x00 from the write register ``u_update.write_request``. A spare
AOI21 combines that decode and a configuration read with the result's ask[1]
ahead of the output queues, a spare inverter restores the sense, and every load
of the ask[1] net moves onto the inverter's output. The cells that repair put
behind ask[1] are found from the database, so a change list names only nets of
the synthesised netlist and holds for any layout of that netlist.

Each build synthesises its own lane netlist with its own net names, so each
has its own change list with the same ``design.patch``, as listed below.

=========================  ============  ============================================
Case                       make          Sign-off configuration
=========================  ============  ============================================
``lane_revision``          (none)        ``signoff/book_lane.metal_eco.toml``
``lane_revision_1074``     GRADE=1074    ``signoff/book_lane_1074.metal_eco.toml``
``lane_revision_levels4``  LEVELS=4      ``signoff/book_lane_levels4.metal_eco.toml``
=========================  ============  ============================================

The cases lie in ``tests/cases/metal_eco/``. The nets of each list are found by
their function on the build's synthesised netlist. The ask[1] net is the one
that drives bit 11 of every output queue entry, and each decode net is the one
whose function of the write register's bits is the one required. The list's
comment names each net and its gate. Every list must be written again when the
RTL or its synthesis changes, since both renumber the nets, and its nets must
be checked on the final netlist of the layout that it is run on, since repair
can remap their drivers. ``tests/cases/metal_eco/new_cell`` makes the change of
``lane_revision`` with a new cell in place of a fill cell, and must fail the
frozen check.

A case is run as below, here on the four-level lane. ``METAL_ECO_RELEASE``
names the released build's own folder (``build/levels4`` of a release
checkout for ``LEVELS=4``)::

    make -j 4 metal-eco metal-eco-bench metal-eco-gatesim FLOW_CORES=4 LEVELS=4 METAL_ECO_LEVEL=book_lane \
      METAL_ECO_CASE=tests/cases/metal_eco/lane_revision_levels4 METAL_ECO_RELEASE=$RELEASE/build/levels4
    signoff run signoff/book_lane_levels4.metal_eco.toml -j 4 \
      --only frozen,equiv,routing,timing,structure,lvs,drc --out build/signoff/metal_eco.levels4

The gate-level simulation of ``metal-eco-gatesim`` reads the final netlist with
the RTL's packages, the level count package of ``rtl/levels/`` included. The runs
below gave that list on make's command line, before the make include took it.

The cases were run on development builds of the lane from the RTL of 3184b9e,
routed at 15:34 UTC on 25 December 2026 for both grades and at 16:17 UTC for
four levels. The four-level lane's database, SPEF, SDC and DEF were first
copied and checked against their sources by SHA-256, and sign-off's timing
check read the lane before the change on that copy, as it had read the other
two lanes. The synthesised netlists of all three lanes equal those of the
change lists' commit byte for byte. The spares and the changed nets are listed
below, from ``spares.txt`` and the stage's log. The count of changed nets
includes the five new nets and the tie net of every cluster that gave a spare.
No cell was added, moved or removed in any case.

=========================  ================================  ============
Case                       Spares (clusters)                 Nets changed
=========================  ================================  ============
``lane_revision``          five of cluster 9                 12
``lane_revision_1074``     five of cluster 8                 12
``lane_revision_levels4``  four of cluster 4, one of 0       13
=========================  ================================  ============

The timing before and after each change is listed below. Setup is the worst at
SS in the func mode and hold the worst over every corner and both modes, from
sign-off's timing check. Every worst hold path is at FF. The 1,074.21875 MHz
lane's worst setup path (``req1_data[16]`` to ``u_issue.input_request[99]``) is
the same before and after. Its input delay is taken from the latest register
clock pin, which was an output queue entry at 210.0 ps before the change and is
a book buffer register at 208.7 ps after it, so the path gained 1.3 ps. Why the
entry's clock arrives earlier after the change was not traced.

=========================  ============  ============  ============  ============
Case                       Setup before  Setup after   Hold before   Hold after
=========================  ============  ============  ============  ============
``lane_revision``          +35.6 ps      +35.6 ps      +15.4 ps      +15.4 ps
``lane_revision_1074``     +34.1 ps      +35.4 ps      +15.1 ps      +15.1 ps
``lane_revision_levels4``  +29.1 ps      +29.1 ps      +14.9 ps      +14.9 ps
=========================  ============  ============  ============  ============

The frozen, equiv, routing, timing, structure, LVS and DRC checks passed on
every changed layout. The committed testbench failed ``smoke``, ``full_rate``,
``config`` and both ``random`` runs on the read of register 0x00, and the
patched testbench passed all 11 tests, on the patched RTL and on the final
netlist of each change. The new cell, run on the 976.5625 MHz lane, failed the
frozen check on its base layers::

    fail base_layers: 2 changes: FILLER_308_1850 (DECAPx1_ASAP7_75t_R gone from 100.98 84.24 R0),
      eco_register_high_gate (NAND2xp5_ASAP7_75t_R new at 100.98 84.24 R0)

The first run of the stage, on release 1.2's lane with the change list of that
netlist, is recorded in the run record "Metal-only ECO on the lane: identity
revision 3".

11 The 1,074.21875 MHz grade
============================

The block is also delivered in a second speed grade at 1,074.21875 MHz, timed at
930.9 ps, as a drop-in for the 976.5625 MHz grade. Its abstract, outline, pins and
pin orders, ports, reset, credit rules, scan chains and spares make-up are those of
sections 1, 3, 5, 7 and 8 (the lane holds one spare cluster more). Its layouts come
from run clean-7 of commit aba43bd, and ``make handoff GRADE=1074`` writes its
views into ``build/1074/handoff`` in the layout of section 9. The LEF abstracts
and pin files are the same at both grades. The Liberty views, netlists, SPEF, SDC
and GDS belong to their grade and must not be mixed.

11.1 Port budgets
-----------------

The neighbours' budgets at the top's ports in the func mode are listed below. The
shift mode keeps 10 ns and 2 ns at every port, as in section 6.

===================  ======  ============  ======================================
Port                 Dir     Delay (ps)    Left for the design at SS
===================  ======  ============  ======================================
``dec{s}_*``         in      605.1         295.8 ps to the entry register
``dec{s}_credit``    out     605.1         295.8 ps from the credit register
``ret{s}_*``         out     460           440.9 ps from the retire register
``ret{s}_credit``    in      410           490.9 ps to the first credit register
other ports          both    465.5
===================  ======  ============  ======================================

The trigger block keeps its budgets of the 976.5625 MHz grade. The decoder budget
is 65% of the period.

11.2 Clock
----------

The clock figures of the new grade's final layouts, from the clock reports of
clean-7, are listed below. Insertion at the top is counted from the ``clk`` port,
and in a partition from its ``clk`` pin. Skew is latest less earliest over the
level's registers.

=========================================  =================  =================  =================
Figure                                     SS                 TT                 FF
=========================================  =================  =================  =================
Top: insertion to its registers, mean      471.7 ps           358.1 ps           293.0 ps
Top: skew over its 820 registers           16.0 ps            12.3 ps            10.6 ps
Top: port registers from the mean          7.0 ps             4.7 ps             4.3 ps
Arrival at ``u_dispatch/clk``              261.1 ps           199.9 ps           165.0 ps
Arrival at ``u_lane0/clk`` to ``u_lane3``  283.9 to 291.2 ps  216.3 to 225.2 ps  177.8 to 187.1 ps
``book_lane``: insertion, mean             198.2 ps           148.5 ps           121.1 ps
``book_lane``: skew                        21.7 ps            20.4 ps            19.9 ps
``dispatch_reorder``: insertion, mean      214.3 ps           158.5 ps           127.7 ps
``dispatch_reorder``: skew                 25.7 ps            21.2 ps            19.1 ps
=========================================  =================  =================  =================

The lane's SRAM clock pins arrive 19.8 to 38.1 ps after its register mean at SS
and 14.2 to 28.0 ps at FF, and the DR's 6.6 ps before to 3.5 ps after it at SS.
The worst clock slew is 66.9 ps at SS at the top.

11.3 Timing, power and checks
-----------------------------

Sign-off of clean-7 at 930.9 ps read setup at SS of +29.9 ps in the lane, +62.5
ps in the DR and +16.7 ps at the top, and hold at FF of +16.1, +17.2 and +11.6 ps.
In release 1.4 (clean-9) it read +34.1, +62.5 and +22.6 ps, and +15.1, +17.2 and
+12.3 ps.
Flat timing across the levels read setup +25.9 ps at SS, hold +20.4 ps at SS and
+6.2 ps at FF in the func mode. Power at TT on the windows of section 4 is 46.29
mW per lane, 78.41 mW in the DR and 269.03 mW for the block, about 10% above the
976.5625 MHz grade, with the fixed macro power scaled by the clock ratio (3.3 mW
per ``fakeram7_64x256`` and 2.2 mW per other macro). IR drop is 0.21% in the lane,
0.78% in the DR and 1.12% at the top. The SLVT share is 6.4%, 3.1% and 11.6%.

The testbenches of the new grade, the compact rate testbench included, run at the
grade's period of 0.9309 ns (specification, section 16.1).

12 The four-level derivative
============================

The block is also delivered as a four-level derivative (specification, section
17), with four price levels per side in place of three. Its ports, port budgets,
reset, credit rules, request, result and record formats, latencies, scan chains
and spare make-up are those of sections 1 to 8, at 976.5625 MHz. A book is 512
bits, a migration puts 13 requests forward on its stream and brings 5 results back,
and a lane answers read-out beats 0 to 3 with the book and higher beats with zero.
``make LEVELS=4`` builds it in ``build/levels4``, and ``make handoff LEVELS=4``
writes its views into ``build/levels4/handoff`` in the layout of section 9. Its
layouts come from run clean-20, one ``make signoff LEVELS=4`` from a clean checkout
of commit e530de6 into an empty build folder, whose flow wrote the hand-off and
whose sign-off passed at the release bars at every level: ``book_lane_levels4`` and
``dispatch_reorder_levels4`` with 29 checks each and ``ledger_top_levels4`` with 30.
The lane's layout is that of release 1.4 (its final DEF equals that of release
1.4's lane built again from commit 61cf214), and the DR and the top were laid out
again with the RTL of section 13 of the specification.

=====================  ==============  ==============  ==============
Figure (clean-20)      ``book_lane``   DR              Top
=====================  ==============  ==============  ==============
Setup at SS            +29.1 ps        +66.7 ps        +19.6 ps
Hold at FF             +14.9 ps        +20.7 ps        +12.3 ps
Skew (sign-off)        27.2 ps         23.7 ps         22.8 ps
Placed cells           30,529          40,437          6,298
Power, TT              42.95 mW        71.49 mW        248.29 mW
Static IR drop         0.18%           0.71%           1.01%
=====================  ==============  ==============  ==============

``make checks LEVELS=4`` in the same run passed: flat setup +21.0 ps at SS, flat
hold +21.2 ps at SS and +6.7 and +7.8 ps at FF (func and shift), utilisation at
placement 53.9% in the lane and the DR, SLVT shares of 8.4, 1.6 and 5.8%, the scan
shift simulation of all 24 chains, the four-state simulation, the clock reports and
the top testbench's twelve runs on the final netlists of all three levels.

12.1 Outlines and die
---------------------

The derivative's outlines are listed below against the released design's. The
die is square, and its height sets it.

=====================  ====================  ====================
Level                  Released (um)         Four levels (um)
=====================  ====================  ====================
``book_lane``          166.0 x 186.6         166.0 x 193.08
``dispatch_reorder``   39.0 x 385.2          39.0 x 398.16
``ledger_top``         405.48 x 405.48       408.76 x 408.76
=====================  ====================  ====================

Every x position of the top is the released design's: the DR, both lane columns,
the channels and the band's ports. The north lanes stand 6.48 um higher, the band
moves up by 6.48 um, and the die grows by 3.28 um to the east and north.

12.2 Pins that move
-------------------

The lanes' band pins keep their order and their positions in the lane, so the band
between the lanes is the released one, and the pair merges line up as before. The
pins that move are listed below, in each level's own coordinates for a partition
and in the die's for the top.

=====================  =========================================  ==================
Level                  Pins                                       Move
=====================  =========================================  ==================
``book_lane``          ``scan_en``, ``scan_in*``, ``scan_out*``   up 6.48 um, with
                       (outer edge)                               the outer edge
``dispatch_reorder``   ``dec*`` (west edge), ``fwd*``, ``rtn*``,  up 6.48 um (M4)
                       ``clk``, ``rst_n`` (east edge)             or 6.464 um (M6)
``dispatch_reorder``   ``scan_en``, ``scan_in*``, ``scan_out*``   up 12.96 um, with
                       (north edge)                               the north edge
``ledger_top``         ``dec*`` (west edge)                       up with the DR's
``ledger_top``         ``clk``, ``rst_n``, scan (north edge)      to the new edge
=====================  =========================================  ==================

The DR's retire pins and the top's retire ports on the south edge do not move. The
pin files of the derivative's partitions are ``flow/pins/book_lane_levels4.pins``
and ``flow/pins/dispatch_reorder_levels4.pins``, and the top's port positions are
in ``handoff/ledger_top.floorplan.txt`` of the derivative's hand-off.

12.3 Views
----------

The LEF abstracts, Liberty views, netlists, SPEF, SDC and GDS of the derivative
belong to it alone and must not be mixed with the released design's, whose
outlines, pins, netlists and tree differ. The constraints are the released grade's
files, read with ``LEDGER_GRADE=976``.

12.4 Timing on the views
------------------------

The top of the derivative was timed on its partitions' Liberty views and flat with
their netlists and parasitics (``make abstract-timing LEVELS=4`` on clean-20's
files). The views read setup within 11.5 ps of flat timing, 5.7 ps optimistic on
the scan group at SS, and hold up to 21.4 ps optimistic on the decoder inputs at SS
(10.2 ps at FF) and 18.4 ps on the scan group at SS. The worst flat hold is 6.7 ps
on the decoder inputs at FF. Hold at the neighbours' ports is therefore judged by
flat timing, as at the released design.

Sign-off's DRC on a further sample of windows (seed 2, ``make drc-seeds LEVELS=4``
on clean-20's files) passed at the derivative's lane (68 of 340 windows), DR (36 of
160) and top (337 of 1,681) with no judged marker.

13 Release 1.5: the lane's dropped register
===========================================

Release 1.5 adds the lane register ``dropped`` (0x04, interface specification,
section 7.3) to the 976.5625 MHz three-level build. It is made by a metal-only
change of release 1.4's routed lane on its spares (section 10, specification,
section 18), whose case is ``eco/dropped``. The change takes spare flip-flops,
which join the lane's scan chains, so the lane's chains grow. Every cell of
release 1.4 keeps its master and place, and the lane keeps its outline and pins.
The top's own layout and the DR are those of the build (release 1.6's), and all
four lane instances take the changed lane. The 1,074.21875 MHz grade and the
four-level derivative are not changed.

13.1 Hand-off files
-------------------

``make handoff`` writes release 1.4's views into ``build/handoff`` as section
1.3 lists them, and the change's views into ``build/handoff/dropped`` with a
``SHA256SUMS`` list of their own. The files of ``build/handoff/dropped`` are
listed below. Each replaces the file of the same name under ``build/handoff``
for release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File (under ``build/handoff/dropped``)
     - Content
   * - ``ledger_top/ledger_top.gds``
     - GDS of the block, with the changed lane in all four lane instances
   * - ``ledger_top/ledger_top.lef``
     - abstract of the block, written again from the build's top database
   * - ``ledger_top/ledger_top_{slow,fast,typical}.lib``
     - Liberty of the block at SS, FF and TT, timed in the func mode on the
       changed lane's Liberty, each corner written in a session of its own
   * - ``book_lane/book_lane.gds``
     - GDS of the changed lane, with via cells under the lane's own names
   * - ``book_lane/book_lane.v``
     - final netlist of the changed lane, without taps, fillers and decaps
   * - ``book_lane/book_lane.spef``
     - parasitics of the changed lane, extracted from its final layout
   * - ``book_lane/book_lane.func.sdc``, ``book_lane/book_lane.shift.sdc``
     - constraints of each mode of the changed lane, with every budget's
       reference pin resolved on its tree
   * - ``book_lane/book_lane.lef``
     - abstract of the changed lane
   * - ``book_lane/book_lane_{slow,fast,typical}.lib``
     - Liberty of the changed lane at SS, FF and TT, timed in the func mode,
       each corner written in a session of its own
   * - ``book_lane/scan_chains.txt``
     - each of the lane's four chains with its flops, inversions and end flops,
       traced on the changed netlist
   * - ``book_lane/scan_chains.order``
     - every flop of each chain in shift order, from ``scan_in`` on
   * - ``SHA256SUMS``
     - checksums of every file above

The block's netlist, SPEF and SDC, the DR's views, the pin files and the top
floorplan file are taken from ``build/handoff`` unchanged, because the top's own
layout and the DR are the build's. The block's Liberty under ``build/handoff``
was timed on the lane without the change, and the GDS files there hold that
lane, so none of them may be mixed with the change's files.

13.2 Scan
---------

A used spare flip-flop is stitched into one of the lane's chains, so chains 0 to
15 of the block are longer than section 8 lists by the spare flip-flops that the
change put on each lane chain: in release 1.5 one on each of the lane's chains 0
to 2, which then hold 1,492, 1,493 and 1,492 flops, and chain 3 keeps 1,492. Each such flip-flop shifts out its inverse, so it
also turns the chain's parity. The DR's and the top's own chains are unchanged.
``book_lane/scan_chains.txt`` and ``scan_chains.order`` give the lane's chains,
and each lane instance carries them on its own chains of the block, in the order
of section 8.

13.3 Make targets and sign-off
------------------------------

The change is made and judged by the targets listed below, each with
``METAL_ECO_LEVEL=book_lane METAL_ECO_CASE=eco/dropped``, which the 976.5625 MHz
three-level build takes by default. ``METAL_ECO_RELEASE`` names a release 1.4
build folder to read from in place of ``build/``.

=========================  ==========================================================
Target                     Work
=========================  ==========================================================
``metal-eco``              the change on the lane's routed database, and synthesis
                           of the patched RTL
``metal-eco-bench``        the patched testbench on the patched and the released RTL
``metal-eco-gatesim``      the same on the change's and the released final netlists
``metal-eco-designs``      design descriptions of the patched lane and top
``metal-eco-views``        the changed lane's abstract, Liberty and scan chains
``metal-eco-clock``        clock reports of the changed lane in both modes at SS, TT
                           and FF
``metal-eco-top``          the top's DEF and its GDS with the changed lane
``metal-eco-top-views``    the block's abstract and Liberty on the changed lane's
                           Liberty
``metal-eco-handoff``      ``build/handoff/dropped``; ``make handoff`` runs it
``checks-eco``             scan shift simulation at the lane and the top, the
                           four-state simulation of the patched top, flat timing
                           with the changed lane, the lane's SLVT share, the clock
                           reports and the release targets (``eco-targets``)
=========================  ==========================================================

``signoff/book_lane_dropped.toml`` signs off the changed lane: its design is the
patched RTL, its synthesised netlist that of the patched RTL, and its
``[frozen]`` table holds the base layers, pins and outline to release 1.4's DEF.
``signoff/ledger_top_dropped.toml`` signs off the top with the changed lane's
views and its sign-off report, the build's DR views and report, the
patched RTL as its design and the GDS of section 13.1. Its ``[frozen]`` table
holds the top's netlist, clock tree, placement, base layers, ports, pins, pin
order, outline and every routing layer to the build's top. Its start is the
DEF that the flow wrote of the build's top database, because its final DEF is a
copy of the build's sign-off DEF and sign-off refuses a start that equals the
final layout byte for byte. Both configurations take the case as ``-D
case=NAME``, and the top takes the build folder as ``-D
release=FOLDER``. The lane's run must pass whole before the top's, whose levels
check reads its report. ``make signoff`` runs the change, its testbenches and
the hand-off once the build's layouts exist, then the changed lane's sign-off,
the top's after it and the DR's, and ``checks-eco`` after the changed lane's and
the released top's and DR's runs, whose parasitics its flat timing reads. The
change's configurations take ``SIGNOFF_ECO_ARGS`` (``--record`` or ``--release``),
and ``runs/signoff.csv`` holds their rows from release 1.5's runs.

The release's own targets are held as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Held by
   * - Setup at SS at least +10 ps and hold at FF at least +10 ps, in both
       modes, at the lane and at the top
     - ``[[goal]]`` entries of both sign-off configurations
   * - Lane skew at most 27.9 ps
     - ``[[goal]]`` on sign-off's ``clock_skew_ns`` of the lane
   * - No cell added, moved, removed or resized
     - ``[[goal]]`` entries and the frozen check of the lane
   * - Lane SRAM clock pins 10 to 39 ps after the register mean at SS
     - ``eco-targets``, from the lane's clock report in the func mode
   * - Flat setup at least +10 ps and flat hold at least 0, at SS and FF in
       both modes
     - ``eco-targets``, from the flat timing of ``checks-eco``
   * - No flat figure more than 3 ps below the released build's
     - ``eco-targets``, against the figures of ``make checks`` of release 1.6
       (clean-13, top rebuilt at 46f89c5)
   * - Routing, DRC and LVS clean
     - sign-off of both configurations
   * - Scan shift through every chain
     - ``checks-eco``, at the lane and at the top
   * - Four-state simulation of the patched RTL
     - ``checks-eco``
