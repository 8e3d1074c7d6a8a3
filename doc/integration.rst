=====================================
Ledger-BLD integration notes
=====================================

Ledger-BLD is delivered to the chip as one hard block, ``ledger_top``, of
406.48 x 406.48 um in ASAP7. It takes one decoded event per cycle from each of
two decoder pipes on its west edge and returns one best bid and offer record
per event to the trigger block on its south edge, at 976.5625 MHz. Inside it
lie the dispatch-and-reorder partition (``u_dispatch``), four book lane
partitions (``u_lane0`` to ``u_lane3``) and 42 SRAM macros. The ports and
fields are given in the interface specification, and the pipeline and budgets
are derived in the specification.

The layouts handed off are those of the last sign-off at each level
(20261224-book_lane-signoff-3, 20261224-dispatch_reorder-signoff-3 and
20261224-ledger_top-signoff-3, all SIGNOFF PASS), and each figure below names
the run that made it.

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

1.2 Hand-off files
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
     - clock, reset and scan pins (sections 2, 3 and 8)
   * - ``floorplan/ledger_top.floorplan.txt``
     - die and core, partition placements and orientations, channels, power
       grid, supply pins, clock entry and every port
   * - ``SHA256SUMS``
     - checksums of every file above

LEVEL stands for ``ledger_top``, ``book_lane`` and ``dispatch_reorder``. The
``.tcl`` pin files hold one ``place_pin`` command per port and the ``.csv``
files the same pins as a table (order, pin, edge, layer, x, y, width and height
in um). Both are in the die coordinates of ``ledger_top``, with the origin at
its lower left corner, and begin with a line that names the script and the
database that wrote them.

The ASAP7 platform has one set of extraction rules and no extraction corners,
so each level has one SPEF, which serves every corner. Sign-off's own
extraction has one set for ASAP7 as well, and reads the same wire capacitance at
SS, TT and FF (37.1 pF at the top in 20261224-ledger_top-signoff-3).

2 Clock
=======

There is one clock, ``clk``, synchronous with both neighbours. It enters on the
north edge at x = 51.324 um on M5, in the channel between ``u_dispatch`` and the
west lanes, and drives the first repeater of the clock trunk
(``clk_trunk_1``, BUFx16f_ASAP7_75t_L) with no buffer in between. The trunk runs
down that channel to the spine band, where the band tree drives the top's 820
registers and the five partition clock pins. Each partition builds its own
tree, and the top's tree balances each partition pin against that partition's
own insertion delay.

The block was closed at the constraints listed below.

======  ==========  =============  ============  ================================
Mode    Period      Setup uncert.  Hold uncert.  Variation
======  ==========  =============  ============  ================================
func    1.024 ns    30 ps          8 ps          5% early and late, cells and nets
shift   10 ns       30 ps          8 ps          as func
======  ==========  =============  ============  ================================

The clock figures of the final layout, as the clock report of the top reads
them (``make clock-report`` on the layout of 20261224-ledger_top-signoff-3),
are listed below. Insertion delay is counted from the ``clk`` port, and skew
is latest less earliest over the top's own registers.

=========================================  =================  =================  =================
Figure                                     SS                 TT                 FF
=========================================  =================  =================  =================
Insertion to the top's registers, mean     481.3 ps           366.2 ps           300.8 ps
Insertion, earliest                        469.6 ps           356.1 ps           291.6 ps
Insertion, latest                          495.3 ps           378.8 ps           312.6 ps
Skew over the top's 820 registers          25.7 ps            22.7 ps            21.1 ps
Port registers from the mean (14)          10.5 ps            9.1 ps             10.4 ps
Arrival at ``u_dispatch/clk``              253.7 ps           196.8 ps           164.4 ps
Arrival at ``u_lane0/clk`` to ``u_lane3``  271.8 to 272.3 ps  211.7 to 212.0 ps  177.5 to 177.8 ps
=========================================  =================  =================  =================

The partitions' own trees add the mean insertion delays listed below, from
the clock reports of the partitions' final layouts (runs
20261224-book_lane-signoff-3 and 20261224-dispatch_reorder-signoff-3).

====================  ========  ========  ========
Partition             SS        TT        FF
====================  ========  ========  ========
``book_lane``         186.0 ps  138.3 ps  112.0 ps
``dispatch_reorder``  202.0 ps  152.2 ps  124.1 ps
====================  ========  ========  ========

Sign-off's clock check (20261224-ledger_top-signoff-3) reads 495 ps of
latency and 28.0 ps of skew at SS, port registers within 12.5 ps of the mean,
and a clock slew of 27.7 ps at TT. The block meets setup at SS by 1.8 ps and
hold at FF by 8.6 ps in the same run.

The port budgets of section 6 count from the mean clock arrival at the
block's registers. The chip's tree should therefore treat ``clk`` as a sink
with the mean insertion delay above (481.3 ps at SS), so that the block's
registers and the neighbours' registers see the same edge.

3 Reset
=======

``rst_n`` is synchronous and active low, and must be held low for at least 16
cycles. Its input budget is 512 ps (section 6). The top registers it once for
each partition instance and once for its own logic, and each partition
registers it once more, so the logic of a partition sees the reset two cycles
after the top's port.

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
``rst_n`` high at the top's port. Both runs passed in the design bench of
20261224-ledger_top-signoff-3.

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
``ret{s}_valid``      cycle 277          ``ledger_tb +test=latency``: event to record is 15
                                         cycles on every lane and stream
====================  =================  =====================================================

The specification (section 2.2) gives cycle 259 for the first decoder credit,
which is two cycles earlier than the testbench measures at the top's ports.
The DR issues it once its directory sweep is done, so a decoder must wait for
the credit and never count cycles from the reset.

4 Power
=======

4.1 Supplies and grid
---------------------

The block takes ``VDD`` and ``VSS`` on M9 straps, which the chip's bump array
or grid must reach. M8 and M9 carry power only. The supply pins, as the top
floorplan file lists them, are given below.

====================  =====  =====  ======  ==================  ======================
Owner                 Net    Layer  Straps  Size (um)           Centres (um)
====================  =====  =====  ======  ==================  ======================
``ledger_top``        VDD    M9     20      1.600 x 404.208     x = 9.28, pitch 20.0
``ledger_top``        VSS    M9     20      1.600 x 404.208     x = 6.08, pitch 20.0
``book_lane``         both   M6     30      163.836 x 0.288     pitch 6.4
``dispatch_reorder``  both   M6     62      37.800 x 0.288      pitch 6.4
====================  =====  =====  ======  ==================  ======================

The top's grid, as the floorplan file reads it from the final database, is
listed below. The offset is the centre of the first strap of each supply from
the die origin. The M7 and M8 straps are laid in two sets half a pitch apart,
which gives the pitches shown.

=====  ==========  ==========  ==========  ==========  ==========
Layer  Direction   Width (um)  Pitch (um)  VDD offset  VSS offset
=====  ==========  ==========  ==========  ==========  ==========
M1     horizontal  0.018       0.540       1.350       1.080
M2     horizontal  0.018       0.540       1.350       1.080
M5     vertical    0.120       4.320       2.352       2.160
M6     horizontal  0.288       6.400       3.064       2.680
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
own. The shares and the measured drops are listed below.

====================  ======  ==================  ==================  ===============================
Level                 Share   VDD                 VSS                 Run
====================  ======  ==================  ==================  ===============================
``ledger_top``        2%      1.28% (8.96 mV)     1.23% (8.62 mV)     20261224-ledger_top-signoff-3
``book_lane``         1%      0.30% (2.07 mV)     0.33% (2.33 mV)     20261224-book_lane-signoff-3
``dispatch_reorder``  1%      0.73% (5.11 mV)     0.76% (5.32 mV)     20261224-dispatch_reorder-signoff-3
====================  ======  ==================  ==================  ===============================

The top's analysis feeds each partition's current in at the centres of its M6
pin straps, with each partition's power from its own run, so the top's figure
rests on that model.

4.3 Power by level
------------------

The power of each level at TT, from sign-off's power check on its workload,
is listed below. The partitions' workloads are the smoke runs of their own
testbenches, and the top's is the workload run of the top testbench, in which
each partition counts with the figure of its own run.

=================================  ==========  ===================================  ==============================
Level                              Power       Workload                             Run
=================================  ==========  ===================================  ==============================
``book_lane``, each of four        59.97 mW    ``book_lane_tb +test=smoke``         20261224-book_lane-signoff-3
``dispatch_reorder``               76.87 mW    ``dispatch_reorder_tb +test=smoke``  20261224-dispatch_reorder-signoff-3
``ledger_top``, own cells          4.0 mW      ``ledger_tb +test=workload``         20261224-ledger_top-signoff-3
``ledger_top``, whole block        320.7 mW    ``ledger_tb +test=workload``         20261224-ledger_top-signoff-3
=================================  ==========  ===================================  ==============================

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
       loop is 3 + n cycles over 8 entries, where n is the decoder's own
       cycles from a credit to the event that uses it, so the decoder keeps one
       event per cycle for n up to 5.
   * - Trigger block
     - Hold at most 16 retire credits per stream outstanding. The block's
       counter stops at 16, so a credit beyond that is lost. The first credit
       may be returned in cycle 1 after ``rst_n`` rises. One record per cycle
       per stream needs at least 7 + n credits, where n is the trigger block's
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

All four runs belong to the design bench of 20261224-ledger_top-signoff-3.
The specification (section 4) also records 6 credits sustaining the full rate
with a turnaround of one cycle and 5 credits giving 1.69 events per cycle. No
sign-off run covers fewer than 8 credits.

6 Port budgets
==============

Port budgets count from the mean clock arrival at the registers of the level
that they constrain. Before the clock tree is built they refer to the clock,
and on the built tree to the clock pin of a register at the mean arrival, which
the delivered SDC names with ``-reference_pin``. Every minimum delay is 0. The
budgets of every level are listed below. They are those of the constraints and
of the sign-off configurations (``[[timing.port]]``, named in the last column),
and at the top they are the specification's limits.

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

The decoder path is the tightest of the block. The top's sign-off
(20261224-ledger_top-signoff-3) meets setup at SS by 1.8 ps on
``dec0_event[123]`` into ``u_dispatch``, so the decoder must keep within its
665 ps.

7 Pin orders
============

The pin orders below are taken from the pin files that ``make handoff`` wrote
from the top's final database (the layout of 20261224-ledger_top-signoff-3).
Positions are pin centres in the die coordinates of ``ledger_top``, and pins
run from south to north on the west edge and from west to east on the south
and north edges. Every pin is 0.240 um deep from the die edge, and as wide as
its layer's wire (M3 0.018, M5 0.024, M6 0.032 um).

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
     - y 192.272 to 202.576 (10.304)
   * - Decoder, stream 0
     - west
     - M6
     - ``dec0_valid``, ``dec0_event[0]`` to ``[159]``, ``dec0_credit``
     - 0.064
     - y 218.192 to 228.496 (10.304)
   * - Retire, both streams
     - south
     - M3, M5
     - the order of the DR's retire pins, which interleave both streams and
       are not in bit order (first ``ret1_credit``, last ``ret1_record[130]``)
     - M3 0.036, M5 0.048
     - x 11.964 to 43.533 (31.569)
   * - Clock
     - north
     - M5
     - ``clk``
     - one pin
     - x 51.324
   * - Reset
     - north
     - M5
     - ``rst_n``
     - one pin
     - x 53.340
   * - Scan enable
     - north
     - M5
     - ``scan_en``
     - one pin
     - x 230.316
   * - Scan chains 16 to 19 (``u_dispatch``)
     - north
     - M5
     - ``scan_in[16]`` to ``[19]``, ``scan_out[16]`` to ``[19]``
     - 0.048
     - x 26.748 to 27.084
   * - Scan chains 0 to 3 (``u_lane0``)
     - north
     - M5
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - 0.096
     - x 138.540 to 139.212
   * - Scan chains 4 to 7 (``u_lane1``)
     - north
     - M5
     - ``scan_out[7]`` to ``[4]``, ``scan_in[7]`` to ``[4]``
     - 0.096
     - x 321.372 to 322.044
   * - Scan chains 8 to 11 (``u_lane2``)
     - south
     - M5
     - ``scan_in[8]`` to ``[11]``, ``scan_out[8]`` to ``[11]``
     - 0.096
     - x 138.540 to 139.212
   * - Scan chains 20 to 23 (top)
     - south
     - M5
     - ``scan_in[20]`` to ``[23]``, ``scan_out[20]`` to ``[23]``
     - 0.480
     - x 228.636 to 231.996
   * - Scan chains 12 to 15 (``u_lane3``)
     - south
     - M5
     - ``scan_out[15]`` to ``[12]``, ``scan_in[15]`` to ``[12]``
     - 0.096
     - x 321.372 to 322.044

The decoder ports of each stream lie opposite the DR's decoder pins, stream 1
below and stream 0 above the centre line of the spine band (y = 204.407 um),
15.616 um apart. The retire ports lie opposite the DR's retire pins at its
south end. Because those pins were placed by range and not by order, the
trigger block must take its order from ``ledger_top.retire.pins.csv``. The scan
ports of each chain lie at the outer edge of the partition that the chain runs
through, so chains 8 to 15 and 20 to 23 leave by the south edge. The interface
specification (section 1) gives the plan's edges, with every ``scan_in`` on the
north edge and every ``scan_out`` on the south edge.

8 Scan
======

The block has 24 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
They are stitched by location in the layout, so the top's own chains 20 to 23
exist only in the final netlist (the RTL ties ``scan_out[23:20]`` low). The
chains, as the scan trace of the final netlists reads them, are listed below. A chain with odd parity shifts out
the inverse of what was shifted in.

==========  =====================  ============  ======
Chains      Instance               Flops         Parity
==========  =====================  ============  ======
0 to 3      ``u_lane0``            1619, 1620,   odd, even, odd, even
                                   1619, 1620
4 to 7      ``u_lane1``            as 0 to 3     as 0 to 3
8 to 11     ``u_lane2``            as 0 to 3     as 0 to 3
12 to 15    ``u_lane3``            as 0 to 3     as 0 to 3
16 to 19    ``u_dispatch``         1704, 1705,   even, odd, even, odd
                                   1704, 1705
20 to 23    top registers          205 each      odd
==========  =====================  ============  ======

The longest chain holds 1,705 flops, so a full load takes 17.05 us at 100 MHz.
The scan shift simulation flushed every chain with random bits at the shift
period on the final netlists, and found no wrong bit (``make checks``, recorded
with 20261224-ledger_top-signoff-2 on the same layouts).

The shift mode is constrained as listed below.

==============================  ====================================================
Item                            Constraint
==============================  ====================================================
Clock                           ``clk`` at 10 ns (100 MHz), uncertainty 30 ps setup,
                                8 ps hold
``scan_en``                     held high by case analysis (low in the func mode)
Port budgets                    2,000 ps input and output maximum, 0 minimum, on every
                                port but ``clk``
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
