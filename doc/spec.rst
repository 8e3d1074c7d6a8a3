==========================================
Ledger-BLD book lane dispatcher
==========================================

Specification, with floorplan and clocking.

1 Design
========

Ledger-BLD takes decoded market-data events from two decoder pipes, keeps a
price-level book for every instrument, and returns one 192-bit best bid and offer
record for every event. Records of one stream leave in feed order. Records of the
two streams are independent, and their relative order is free.

The design is built in ASAP7 at 976.5625 MHz (period 1.024 ns, 2.5 times the 25GbE
PCS clock). It is one top, ``ledger_top``, that holds one dispatch-and-reorder
partition, ``dispatch_reorder`` (instance ``u_dispatch``, the DR), four instances of
one book lane partition, ``book_lane`` (``u_lane0`` to ``u_lane3``), and the top's own
crossbar, spine registers, configuration agent and reset registers. The three module
names are also the names of the sign-off levels.

Each stream s (0 or 1) belongs to one exchange feed group, and each instrument
belongs to one stream. An event is looked up in its stream's directory by its locate
index, sent through the crossbar to the lane that holds its book, applied there as a
read-modify-write, and its result is written into its stream's reorder buffer (ROB)
slot. The ROB retires records in feed order.

The main figures are listed below.

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Clock                                    976.5625 MHz (1.024 ns), or
                                         1,074.21875 MHz (930.9 ps)
                                         in the grade of section 16
Streams                                  2, one event per cycle each
Instruments                              512 per stream
Lanes                                    4, 256 books each
Price levels per side (LEVELS)           3, or 4 in the derivative of
                                         section 17 (3 to 4 accepted)
Book record                              128 x LEVELS bits (384, or 512)
Reorder buffer                           64 entries per stream
Round trip, dispatch to ROB write        9 cycles (limit 12)
Event to record                          15 cycles (limit 18)
SRAM macros                              42
=======================================  ==============================

The ports, fields, registers and the outcome of every conflict are given in the
Ledger-BLD interface specification. This document derives the sizes, margins and
budgets.

2 Clock, modes and reset
========================

2.1 Clock
---------

There is one clock, ``clk``, synchronous with both neighbours. There are no
asynchronous domains. The clock is timed in two modes, listed below, at the
976.5625 MHz grade. The 1,074.21875 MHz grade of section 16 differs only in the
func period (930.9 ps) and the budgets that follow from it.

======  ==========  =========  ====================================
Mode    Period      scan_en    Use
======  ==========  =========  ====================================
func    1.024 ns    0          normal operation
shift   10 ns       1          scan shift at 100 MHz
======  ==========  =========  ====================================

Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation, early and late, on
cells and nets. Hold is timed at SS and FF. The uncertainty is 30 ps for setup and
8 ps for hold. The kit's SRAM views are typical only, so their delays carry a 10%
derate and every figure that rests on them is an estimate.

Each partition builds its own clock tree. The top's tree runs from the clock port on
the north edge down the west channel and along the spine band, and balances the
partitions' clock pins against the insertion delay that their timing views give.

2.2 Reset
---------

``rst_n`` is synchronous and active low. It must be held low for at least 16 cycles.
The top registers it once for every partition instance and once for its own logic,
and every partition registers it once more at its input, so the logic of a partition
sees the reset two cycles after the top's port. Sixteen cycles cover these two
registers, the two retire credit registers and the one-entry stages of every queue,
with margin for the neighbours' own reset registers.

The reset reaches a partition's logic one cycle after the partition's own port,
and its registered outputs take their reset values at the next edge. At the top's
ports, the block therefore runs on as usual for the first three cycles with
``rst_n`` low, and may still issue a credit, present a record or accept an event
in them. From the fourth cycle with ``rst_n`` low (the third at a partition's own
port) until ``rst_n`` rises, no credit is issued, no record is valid, no port
accepts a transfer, and every queue, counter and pointer holds its reset value.
Datapath registers have no reset, and their valid bits do. A reset in
mid-traffic drops every event, request, result and record in flight. Both neighbours reset their ends of the decoder and
retire interfaces with the same ``rst_n``, so their credit counters restart from
zero with it, and a credit or record of the first three cycles is discarded with
the neighbour's own state.

The first cycle in which each port may transfer after ``rst_n`` rises is listed
below, at the top's ports and at the DR's own ports. Every port counts with the
``rst_n`` at its own level, and cycle 1 is the first cycle with that ``rst_n`` high.
The DR's ``rst_n`` comes from the top's reset register, so a count at the DR's ports
is one less than the count of the same cycle at the top's ports, and cycle 0 there is
the last cycle with the DR's ``rst_n`` low.

======================  =========  =========  ==============================================
Port                    Top        DR         Condition
======================  =========  =========  ==============================================
``ret{s}_credit``       cycle 1    cycle 0    the input passes two registers, as the reset
                                              does, so the credit reaches a counter that is
                                              out of reset
``dec{s}_credit``       cycle 261  cycle 260  the directory sweep is done (section 7.1),
                                              then one credit per cycle up to 8
``dec{s}_valid``        cycle 262  cycle 261  at the earliest, the cycle after the first
                                              credit
``ret{s}_valid``        cycle 269  cycle 268  at the earliest, a record completed in the DR,
                                              7 cycles after its event
======================  =========  =========  ==============================================

The first decoder credit follows from the registers on its path, counted here at the
top's port. The top's reset register and the DR's own reset register release the DR's
logic in cycle 3. The sweep clears one address of every directory macro per cycle,
addresses 0 to 255 in cycles 3 to 258, and the directory reports ready in cycle 259. The entry FIFO loads its 8 owed credits in cycle 260, and its
credit register drives the first pulse on ``dec{s}_credit`` in cycle 261, on both
streams. The DR's port is wired straight to the top's port, so the pulse is in cycle
260 by the DR's count.

2.3 Clock gates
---------------

Register groups that load together and are wide enough to pay for a gate are
clocked through an integrated clock gate. Every gate sits behind the wrapper
``clock_gate``, which holds the kit's latch-based gate ``ICGx2_ASAP7_75t_L``. Its
test enable is the partition's ``scan_en``, so every gate is open in the shift mode
and every register shifts. The gated groups are listed below.

=========================  =========  ==========  ===============================================
Group                      Gates      Bits each   Enable
=========================  =========  ==========  ===============================================
lane input queue entries   2 x 8      83          input register valid and write pointer = k
lane output queue entries  2 x 7      138         result for the stream and write pointer = k
lane write buffers         2          519         the bank's buffer load (slot and book)
DR entry FIFO entries      2 x 8      116         entry register valid and write pointer = k
=========================  =========  ==========  ===============================================

Each enable comes from registers through a pointer decode or the bank schedule, at
most six cells deep. The gate's latch is open while ``clk`` is low, so the enable
must arrive before the rising edge at the gate's clock pin, which is earlier than
the edge at its registers by the branch below the gate. The enable paths are timed
as setup and hold checks on the gate in both modes. In the shift mode the test
enable holds every gate open. Static timing then passes no edge through the kit's
gate, so the project's clock reports and flat timing set the gates' test enables to
0 for the analysis, which leaves the gate's delay unchanged.

The head registers of the lane's output queues are not gated. Their enable includes
``rsp{s}_grant``, which arrives 754 ps into the cycle (section 10.2), and the gate
would leave it less time than the load mux does. Pipeline registers load in every
cycle and are not gated.

Each partition's tree is built through its gates and balances the gated branches
against the free ones. A partition's clock insertion delay changes with its gates,
and the top's tree balances the partitions' clock pins against the insertion delay
that their timing views give (section 2.1), so it follows the change. Before reset,
an enable can be unknown and so can the gated clock. Every enable is known from the
first cycle after reset has acted, because the valid bits and pointers that drive it
have a reset, and the four-state simulation checks every gate's enable from then on.
The gated registers have no reset. Some of them feed control (the queue entries'
action, side and slot fields, and the write buffers' slot), and each is masked by a
fill count or valid bit that resets to zero until the entry is written after reset.

2.4 SRAM clock gates
--------------------

Every SRAM clock pin is fed through a gate of its own, which opens in the cycles
in which that macro is accessed. The kit's views charge a macro's clock pin on every
edge, whatever its enables are, and that energy was most of each partition's power
in release 1.0. The gates are listed below.

=======================  =====  ==========  ==============================================
Macro pin                Gates  Level       Enable (the macro's own enable pin)
=======================  =====  ==========  ==============================================
``book_ram`` ``clk``     8      lane        ``ce_in``: the bank's read from the issue
                                            register, else its buffer drain, else the
                                            write register's write, for that half
``dir_ram`` ``clk``      2 x 2  DR          ``ce_in``: the reset sweep, or a write or read
                                            of that half (locate bit 8)
``rob_ram`` ``wclk``     3 x 2  DR          ``wen_in``: the launch register's header write
                                            (header), or ``rtn{s}_valid`` and not a
                                            migration beat (bid, ask)
``rob_ram`` ``rclk``     3 x 2  DR          ``ren_in``: retire, from the head valid and
                                            credit registers
=======================  =====  ==========  ==============================================

Each gate is a ``clock_gate`` inside the macro's wrapper, built on the kit's strong
gate ``ICGx8DC_ASAP7_75t_L``, since it drives the macro's 25 fF clock pin alone and the
standard gate takes about 90 ps to do so at SS. Its enable is the same
signal that drives the macro's enable pin, which stays connected. The kit's macro
and its model ignore an edge with that pin low, and the read data then holds, so
the gate removes only edges that change nothing. Each enable is decoded from
registers in the cycle of the access, at most six cells deep. The one enable that
starts at a port is the bid and ask write, from ``rtn{s}_valid`` and the migration beat
decode of ``rtn{s}_result``, which have 400 ps of their budget outside the DR (section
10.2). The gate's enable is timed one leaf buffer ahead of the macro's own pins, and it
shares its net with the hold buffers that the macro's write enable needs. A read or write in
the first cycle after reset, after an issue stall or after a migration beat gets its
edge, because the enable of that cycle is the one that the gate's latch passes.

The gate sits beside its macro's clock pin. Its clock pin leaves the clock net
before the tree is built, so that the tree builder neither balances it as a sink nor
puts the macros on a tree of their own. After the tree, the gates are hung on the
register tree in one of two ways.

In the lane, each gate is driven by a clock buffer of its own beside it
(``BUFx4f``, ``BUFx8`` or ``BUFx12f``), in the place of a leaf buffer, so that the
gate's input net is about 2 um long. The buffer is fed from the inner net of the tree
(a net that drives tree buffers alone) that brings the macro's clock pin nearest to
22 ps after the mean of the registers at SS, counting 0.1 ps for each micron from the
net, and its size is chosen with it. Where that net is more than 20 um away, the
buffer is fed through a tap buffer (``BUFx8``) of its own beside the net, so that the
long wire loads no register. Nets more than 140 um away are passed over, because the
placement estimate prices such wires 10 to 15 ps slower than the routed ones. The plan
expects the lane's SRAM clock pins within 10 to 39 ps after the register mean at SS,
the range of release 1.0 without gates, and 5 to 25 ps at FF.

In the DR, each gate hangs on the input net of the nearest leaf buffer, as in
release 1.1. Its macros lie along the east edge beside the logic, the gates are at
most 58 um from their leaf, and in clean-5 its SRAM clock pins came 0.3 ps before
to 14.6 ps after the register mean at SS. The lane's scheme, tried on the DR, clocked its SRAMs 13 to 26 ps after
the mean and cost 5 ps of setup on a rebalancer path.

A later macro edge takes hold margin from the macro's inputs and gives setup margin
to them, and the reverse for its read data. The macro inputs' hold is repaired after
the gates are hung. The walk that finds the tree's nets goes from the clock port
through buffers and stops at gates, so that no macro gate is clocked from another
gate's branch, and the hook stops unless each gate has exactly one buffer (and in the
lane, each buffer at most one tap) and traces back to the clock port through buffers
alone. The macro's address, data and enables are timed for setup and hold at the
gated clock pin, and its read data is launched from it, with the 10% derate of
section 2.1. The gate's enable is timed at the gate's clock pin.

The test enable of every SRAM gate is the partition's ``scan_en``, as for the
register gates, so every macro is clocked in each cycle of the shift mode, as it was
in release 1.0. The macros hold no scan state, and the capture registers select
their scan inputs throughout the shift, so the macros' contents and read data are
not used there. With the test enable held at 1, static timing passes no edge
through the kit's gate, so the macro pins and the paths from their read data are
left untimed in the shift mode by the flow's own analyses, as the register gates'
branches are (section 2.3). Sign-off times them.

Before reset an SRAM gate's enable can be unknown. The enables' sources (the issue
and write registers' valid bits, the buffer valid bits, the sweep's ready flag, the
launch and head registers) have a reset, so every SRAM gate's enable is known from
the first cycle after reset has acted, and the four-state simulation checks each
of them from then on. A macro's contents are not read before they are written after
reset, so an unknown edge during reset leaves nothing behind.

3 Pipeline
==========

The uncontended pipeline of one event is listed below. The event is on its port in
cycle 0. Each stage is loaded at the end of its cycle.

=====  ======  =====================================================================
Cycle  Level   Stage
=====  ======  =====================================================================
0      DR      entry register captures the event
1      DR      entry FIFO (bypassed when empty), directory address to ``dir_ram``
2      DR      directory data, lookup register
3      DR      hit or allocate, lane credit, ROB slot, ROB header write, launch register
4      top     spine, forward register
5      lane    lane input register
6      lane    arbitration, issue register
7      lane    ``book_ram`` read address sampled
8      lane    read data, bank and half mux, forwarding, read register RR
9      lane    ``book_update``, write register W
10     lane    write of W (or into the bank's write buffer), output queue, head register
11     top     grant, lane pair merge, return register
12     DR      spine, ROB write of both BBO macros, valid flag
13     DR      head valid, ROB read address
14     DR      read data, retire output register
15     DR      record on ``ret{s}_record``
=====  ======  =====================================================================

The dispatch launch register is loaded at the end of cycle 3 and the ROB write is
sampled at the end of cycle 12, so the round trip is 9 cycles against the
specification's bound of 12. Event in to record out is 15 cycles against 18. The
three spare cycles are kept for spine registers if placement shows that they are
needed. The bound holds for every lane because the forward and return paths have
the same register count to each lane.

The DR's own depths at its ports are 4 cycles in (event on ``dec{s}_event`` in cycle
0, request on ``fwd{s}_req`` in cycle 4) and 3 cycles out (result on ``rtn{s}_result``
in cycle 12, record on ``ret{s}_record`` in cycle 15). The top testbench measures
event to record at the top's ports and derives the round trip as that figure less 6
cycles (3 from the port to the launch register, 3 from the ROB write to the port).
The DR testbench checks the two depths at the DR's ports.

Records that do not pass a lane are faster. With both streams idle, a record completed
in the DR (status 2, 4, or 6 for an unknown target) leaves 7 cycles after its event.
A DR packet leaves after 8 cycles, an agent packet after 10, and a lane packet after
15, the same as an event.

4 Flow control and buffer sizes
===============================

Every credit is a one-cycle pulse that returns one buffer entry. A sender may
transfer in any cycle in which it holds a credit, and its counter starts at zero
after reset. The loops that size the buffers are listed below, counted from the
cycle in which a credit is used to the first cycle in which the same credit can be
used again.

========================  =================================================  ======  =======
Buffer                    Loop                                               Cycles  Entries
========================  =================================================  ======  =======
lane input queue          launch, forward register, lane input register,     7       8
                          issue and credit register, top credit register,
                          DR credit input register, DR counter
lane output queue         reservation at issue, pipeline to the head         6       8
                          register, grant and pop, reservation free
decoder entry FIFO        DR pop and credit register, decoder counter,       2 + n   8
                          decoder send (n cycles inside the decoder)
ROB                       launch to retire, uncontended                      12      64
retire credits            retire, record on the port, turnaround in the      5 + n   16 max
                          trigger block (n cycles), two input registers,
                          counter
========================  =================================================  ======  =======

The lane output queue reserves one entry at issue for every request that gives a
result, so the lane pipeline never stalls after the bank read. A reservation that
is freed by a pop at the end of cycle 11 serves an issue at the end of cycle 12.

The trigger block may hold at most 16 retire credits per stream outstanding, and
the DR's counter is sized for 16. The counter stops at 16. One record per cycle per
stream needs at least 5 + n credits, where n is the trigger block's turnaround from
record to credit. With a turnaround of one cycle, 6 credits sustain the full rate and
5 give five sixths of it. The testbench runs with 8 and with 16.

5 Throughput
============

Each stream carries one event per cycle, so the design must sustain two events per
cycle. The workload figure is the number of events accepted on both decoder ports
per cycle over a window after warm-up, and the target is 2.0.

The directory takes one read per cycle per stream. An allocation writes the
directory and stalls its own stream's lookups for one cycle, so allocations are made
in warm-up. The ROB has one write port per stream, and the return crossbar grants one
result per stream per cycle, so every returning result finds the ROB free. With
instruments spread over all lanes each lane receives 0.5 events per cycle and can
issue one.

On the way back the crossbar's grant reaches the lane's output queue in the cycle
in which it is made (head register, grant, pop, next head in the head register), so
one lane returns one result per stream per cycle. One book with an event every cycle
then runs at one event per cycle, and the top holds no return queues.

6 Lane
======

6.1 Book store
--------------

Each lane holds 256 books of 128 x LEVELS bits (384 bits, or 512 in the
four-level derivative of section 17) in eight ``fakeram7_64x256`` macros. The bank
is slot bit 0 and the half is slot bit 7. Each macro holds one side of one half of
one bank, so a book is one word of the bid macro and the same word of the ask macro
(address slot bits 6 to 1). A side takes the low 64 x LEVELS bits of its 256-bit
word. With three levels the upper 64 bits are written as zero and never read, and
with four the side fills the word, so the macros keep their full size whatever
LEVELS is. A bank does one access per cycle, read or write. A read
and a write in different banks proceed together.

6.2 Forwarding
--------------

Every issued event reads its bank in cycle 7, and no read is skipped. An older
event on the same slot whose write the macro had not sampled when this event's read
was sampled is forwarded, as follows.

* As RR loads in cycle 8, it takes the youngest match among W and the bank's write
  buffer in place of the macro's data.
* In the update stage of cycle 9, the event takes W when the event in W is on the
  same slot. This is the only one-cycle loop.
* A request with the new-book flag starts from an empty book and takes neither.

6.3 Writes and stalls
---------------------

A read wins over a waiting write. In cycle 10, W is written to its bank when the bank
has no read in that cycle and its write buffer is empty or holds the same slot.
Otherwise W goes into the bank's one-entry write buffer. When the buffer already
holds the same slot, W replaces it, because W's record already contains the
buffer's update. The buffer drains in a cycle in which its bank has no read.

A read is held at issue for one cycle only when, in the cycle of that read, the
bank's buffer would be full with another slot than that of the write then due to
the same bank. The condition is tested again in every cycle. One book with an event
every cycle therefore never stalls, because each W replaces the buffer entry of the
same slot.

7 Dispatch and reorder
======================

7.1 Directory
-------------

Each stream has a 512-entry directory in two ``fakeram7_256x32`` macros (locate bit
8 selects the macro). An entry holds a valid bit, the lane and the book slot. After
reset the DR writes zeros into all 256 words of its four directory macros in
parallel, then issues the first decoder credit.

Every directory write (allocation and migration commit) is compared with the
locates of the two lookups behind it and of the event held at the launch stage, and
replaces their lane, slot and new-book flag on a match. The write is sampled after
both of those lookups were read, so without this bypass they would act on the old
entry. Configuration packets never write the directory.

7.2 Allocation
--------------

An event of actions 0 to 4 whose locate has no entry allocates a book (actions 5 and
6 allocate none). The allocation is made at the launch stage, also when the launch
itself must then wait for a lane credit or a ROB slot, and the event keeps its
new-book flag while it waits. A directory write holds every lookup of its stream for
that cycle. The slot allocator keeps a 256-bit free map and an occupancy count per
lane, and chooses the least-loaded enabled lane, with ties to the lowest index. It
makes one allocation per cycle for both streams. When no enabled lane has a free
slot the event completes in the DR with status 3, except while a migration is open,
when the stream stalls until the migration frees its old slot.

7.3 Migration
-------------

The rebalancer counts the events dispatched to each lane over a window and keeps one
majority candidate per lane. At the end of a window, when enabled, it migrates the
hottest lane's candidate to the lightest lane if the counts differ by more than the
threshold and the lightest lane has a free slot. When the votes in the hottest lane
have cancelled out, that lane holds no candidate and no migration starts at the end
of the window. A candidate that has moved since it was counted moves from its
current lane, and no migration starts when that lane is the lightest. The choice is
made from the window's own counts two cycles after its last cycle, and a window
whose choice meets an open migration starts none. The DR's migrate register starts a
migration of a named instrument for test. One migration is open at a time.

The window is counted in cycles from the end of reset, whether rebalancing is
enabled or not, and ends in the cycle in which the count reaches the window
register's value. A write of a shorter window therefore ends the current window at
once if its count has passed the new value. The window's cycles are counted from
cycle 1 at the DR's ports (section 2.2), and an event counts in the window of the
cycle in which it loads the launch register (section 3). With window W unchanged
since reset, an event sent on ``dec{s}`` in cycle c at the top's ports counts in
window k when (k - 1) W - 1 <= c <= k W - 2. Among lanes of equal count, the hottest
and the lightest are each the lowest lane index, and only enabled lanes can be the
lightest.

A migration may only start for an instrument whose allocating event has already
launched, because the read-out would otherwise copy a slot that was never written.
Automatic candidates come from launched events, and a migrate packet waits for an
empty ROB, so both keep this rule. A write to the migrate register completes its
record (status 5) when the migration starts, not when it ends. Automatic rebalancing has no hysteresis, so one
hot instrument can move back and forth once per window. The rebalancer's own
requests take the launch register ahead of the stream's events and are never held
by a stream stall, because an allocation that waits for the old slot would
otherwise hold the migration that frees it.

Instrument i of stream s moves from lane A slot a to lane B slot b in these steps.

1. Slot b is allocated in lane B.
2. Stream s's dispatch stops at its first event for i.
3. LEVELS read-out requests (3) follow i's earlier events in lane A's stream-s
   queue, and lane A returns the book as LEVELS 128-bit beats to the rebalancer.
4. 2 x LEVELS 64-bit write-in requests (6) and a commit go to lane B on stream s.
5. The commit's acknowledgement writes the directory entry of i (with the bypass of
   section 7.1), frees slot a and releases stream s. The held event then goes to
   lane B slot b.

7.4 Reorder buffer
------------------

Each stream's ROB has 64 entries in three ``fakeregfile_64x64`` macros (header,
bid, ask) with valid, status and changed flags in registers. The header macro is
written at dispatch and the two BBO macros by the returning result, so each macro
has one writer. Events completed in the DR (status 2, 3, 4, and DR configuration)
set only the flags, and the retire stage supplies zeros or the configuration data.

8 Memories
==========

The 42 macros are listed below. The kit's views of these macros are typical only.

==============  ===================  ==========  =====  ===============================
Memory          Macro                Count       Level  Organisation
==============  ===================  ==========  =====  ===============================
directory       fakeram7_256x32      2 x 2       DR     locate bit 8 selects the macro
reorder buffer  fakeregfile_64x64    3 x 2       DR     header, bid, ask
book store      fakeram7_64x256      8 x 4       lane   bank, half, side
==============  ===================  ==========  =====  ===============================

9 Floorplan
===========

The die is a square with the DR along the west edge and the four lanes around a
central spine band, their ports facing it. Decoder ports enter on the west edge,
and retired records and their credits leave on the western half of the south edge,
toward the trigger block. The clock and reset enter on the north edge at the channel
east of the DR, because the top has no horizontal signal layer over a partition.

The plan's first outlines (lane 160 x 180 um, DR 28 x 372 um, die 376 x 376 um) rested
on an estimate of 3,100 um2 of cells per lane and 2,800 um2 in the DR. The outlines
as built come from a placement of the frozen netlist at 54% utilisation (section
13), and are listed below.

=========  =====================  ===============  ==============  ===============
Level      Macro area (um2)       Cells (um2)      Core (um2)      Outline (um)
=========  =====================  ===============  ==============  ===============
lane       8 x 33.25 x 46.8       3,758            30,213          166.0 x 186.6
           = 12,449
DR         4 x 8.36 x 42 +        4,710            14,100          39.0 x 385.2
           6 x 8.36 x 28 = 2,809
=========  =====================  ===============  ==============  ===============

The lane's width holds two columns of macros with two 15 um pin channels between
them, which leave room for taps and the hold buffers on the macro pins, and its
height follows from 54%. The DR spans two lanes and the spine channel. The die
follows from the partitions, the margins and the 12 um channels. Every top port has
its own buffer beside its partition pin, so the west margin is 6.34 um (two rows of
decoder buffers, with row pieces of at least 3 um for taps), the south margin
6.43 um and the east margin 4.22 um. The width sets the square die of
405.48 x 405.48 um, and the north margin takes the 13.75 um that is left in height.

The regions of the top are listed below, as placed. Every gap between partitions is
12 um, the specification's limit, less up to 0.06 um of snapping.

===============  ================  ================  ================================
Region           x (um)            y (um)            Notes
===============  ================  ================  ================================
``u_dispatch``   6.34 to 45.34     6.53 to 391.73    directory north, ROB macros south
west channel     45.34 to 57.31    6.53 to 391.73    clock and reset enter at its north end
``u_lane0``      57.31 to 223.31   204.98 to 391.58  R0, ports on its south edge
``u_lane1``      235.26 to 401.26  204.98 to 391.58  MY, ports on its south edge
``u_lane2``      57.31 to 223.31   6.43 to 193.03    MX, ports on its north edge
``u_lane3``      235.26 to 401.26  6.43 to 193.03    R180, ports on its north edge
spine band       57.31 to 401.26   193.03 to 204.98  forward and return registers, grants
centre channel   223.31 to 235.26  outside the band
===============  ================  ================  ================================

In the lane the eight macros stand as two columns of three at the outer side (bid
west, ask east) with a facing pair back to back at the far end between them, their
pins toward the logic. The update datapath, queues and ports lie on the band side.
In the DR the macros form one column on its east edge, with the directory at the
north end and the reorder buffer at the south end. The decoder ports lie within
24.2 um of the spine centre line (y = 199 um), the spine ports within 16.4 um of it,
and the retire ports on the DR's south face.

The top has no horizontal signal layer above a partition (M7 is vertical, M8 and M9
carry power), so the spine runs in the band on M2, M4 and M6. Each cross-section of
the band carries about 460 wires (forward 2 x 84, return 2 x 138, lane credits and
grants), about 60% of its 770 horizontal tracks. The grant logic is central and
one-hot, and each lane pair's results are merged at that pair's ports, so no cut of
the band carries more.

10 Timing budgets
=================

10.1 Top ports
--------------

The top's port budgets are listed below, in the func mode. Port budgets count from
the mean clock arrival at the registers, so the port registers are kept within
30 ps of it.

===================  ======  ===========  =======================================
Port                 Dir     Delay (ps)   Left for the design at SS
===================  ======  ===========  =======================================
``dec{s}_*``         in      665          329 ps to the entry register
``dec{s}_credit``    out     665          329 ps from the credit register
``ret{s}_*``         out     460          534 ps from the retire register
``ret{s}_credit``    in      410          584 ps to the first credit register
other ports          both    512
===================  ======  ===========  =======================================

The figure left is the period less the delay and the 30 ps setup uncertainty. The
decoder budget leaves about a third of a cycle, so the entry registers and decoder
credit registers sit at the DR's west edge beside the decoder ports.

10.2 Partition ports
--------------------

The partition port budgets split each top-level path between the two partitions
and the top's wire, as listed below for the func mode. Every port has 2,000 ps in
the shift mode. The driver is ``BUFx2_ASAP7_75t_R`` and the load 4 fF. Minimum
delays are 0 except at two groups of inputs, whose minimum is part of the top's
side of the path. The DR's decoder inputs take 8 ps in both modes, since the top's
input buffer and wire before the DR's pins took at least 10.6 ps at FF in clean-3. The lane's grants
take 20 ps, since each grant is launched by a register of the top's return station
and reached the lanes' pins at least 64 ps after the top's mean arrival at FF in
clean-3. Flat timing judges both paths whole.

=====  ===============================  ====  ========  =============================================
Level  Ports                            Dir   Max (ps)  Reason
=====  ===============================  ====  ========  =============================================
DR     ``dec*_valid``, ``dec*_event``   in    665       wired straight to the top's decoder ports
DR     ``dec*_credit``                  out   665       wired straight to the top's port
DR     ``ret*_valid``, ``ret*_record``  out   460       wired straight to the top's retire ports
DR     ``ret*_credit``                  in    410       wired straight to the top's port
DR     ``fwd*``                         out   512       launch register to the top's forward register
DR     ``fwd*_credit``                  in    600       the top's credit register sits at its lane
DR     ``rtn*``                         in    400       624 ps left to the ROB macros and valid flags
lane   ``req*_valid``, ``req*_data``    in    600       the forward register is up to 250 um away
lane   ``req*_credit``                  out   512       credit register to the top's credit register
lane   ``rsp*_valid``, ``rsp*_data``    out   844       180 ps from the head register to the port
lane   ``rsp*_grant``                   in    754       270 ps for the pop and the next head
both   ``rst_n``, scan ports            both  512       half of the cycle each side
=====  ===============================  ====  ========  =============================================

The grant loop (head register, port, central grant, port, pop, next head) is one
cycle. The lane keeps 450 ps of it (180 out, 270 in) and the top 574 ps.

11 Power
========

Partitions route on M1 to M6 and have their power pins on M6. The top routes
signals on M1 to M7, and M8 and M9 carry only power from the bump array. Macro power
is taken as 3 mW per ``fakeram7_64x256`` and 2 mW per other macro.

The static IR-drop limit of 3% is shared between the levels, because the drop in the
top's grid and the drop in a partition's grid add along every path from a bump to a
cell. The top takes 2% and each partition 1%.

A partition's grid has M5 straps every 4.32 um and M6 straps every 6.4 um for each
supply. The top's grid adds M7 straps every 5.44 um, which cross every M6 pin strap of
the partitions, and M8 and M9 straps every 10 and 20 um. The drop analysis feeds each
partition's current in at the middle of its M6 pin straps, so the top's M7 and M8
straps are laid in two sets, half a pitch apart, to shorten that path.

Power is measured on the traffic that the block is built for, at two events per
cycle. Each partition carries its share of that rate, so a lane takes 0.5 events per
cycle over both streams and the DR one event per cycle on each stream. The run and
window of each level are listed below. The rate is counted by ``make
workload-rate`` from the events on both streams' inputs within the window.

=====  ====================  =============  ===========  ================================
Level  Run                   Window (ns)    Events per   Reason
                                            cycle
=====  ====================  =============  ===========  ================================
lane   ``test=full_rate``    131 to 2948    0.816        no run holds 0.5 in a window of
                                                         random books, and this run is
                                                         the nearest above it
DR     ``test=retire``       991 to 1232    2.000        the sustained retire section,
                                                         one event per cycle per stream
top    ``test=workload``     655 to 2031    2.000        the sustained workload of both
                                                         decoder streams
=====  ====================  =============  ===========  ================================

The top's figure is its own logic on its run, with each partition instance counted at
its own level's figure. The lane's window carries 1.6 times its share, so the lane's
figure and the four lanes' part of the top's figure are above what the block's full
rate gives.

12 Scan
=======

Scan shift runs at 100 MHz in the shift mode. Each partition instance has four
chains and the top has four of its own, 24 in all at the top's ports. Chains 4k to
4k+3 run through ``u_lane{k}``, chains 16 to 19 through ``u_dispatch`` and chains 20
to 23 through the top's own registers. The chains are stitched by location after a
first global placement, and ``scan_en`` is distributed by a buffer tree.

13 RTL freeze and outlines
==========================

The RTL of every level is frozen at the content of ``rtl/`` in commit 05434d0, which
holds the clock gates of sections 2.3 and 2.4, LEVELS of 3 (section 14) and the
rebalancer's count of a window's last cycle (section 7.3). Release 1.0 was built from
the content of commit 0b5c23e, which differs in the SRAM gates of section 2.4 and one
comment. From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message. Release 1.4 is built from the content
of ``rtl/`` in commit 3184b9e: the frozen RTL with the level count in a package of
its own (``rtl/levels/``) and the lane's answer to read-out beats past the book
(section 17.1). Release 1.6 is built from the content of ``rtl/`` in commit 8fb5ba8,
which adds the rebalancer's registered choice of section 7.3 (45 flops in the DR):
the hot and light lanes' counts and the hot lane's candidate are taken from the
window's own snapshot in the cycle in which the lanes are picked.

Utilisation is the area of the standard cells, taps and macros over the core area,
as sign-off counts it on a layout, measured on the placement after repair and
before the clock tree (fillers and decaps are not counted). The outlines were derived
on that basis from a placement of the netlist of f16371d (the frozen RTL less the
rebalancer's change, which adds a few cells to the DR), in which the lane held
3,758 um2 of cells and the DR 4,710 um2, with taps at 0.30% and 0.71% of the core.
Each partition's core is that area over 54%, on whole rows. The lane keeps the width
of its macro columns and pin channels (section 9), and the DR spans two lanes and the
spine channel. The outlines are listed below.

======================  ==================  ====================  ===================
Level                   Die (um)            Core (um)             At placement
======================  ==================  ====================  ===================
``book_lane``           166.0 x 186.6       163.84 x 184.41       53.9% of 30,213 um2
``dispatch_reorder``    39.0 x 385.2        36.83 x 382.86        53.9% of 14,100 um2
``ledger_top``          405.48 x 405.48     403.32 x 403.32       square
======================  ==================  ====================  ===================

The top's width (the DR, two lanes, two 12 um channels and the margins) sets the
square die, and the north margin takes the 13.75 um left over in height. The clock
tree, hold buffers and repair after placement add about 2 points of utilisation,
so the routed partitions hold about 56% of their cores. The floorplan check holds
each partition's placement to 54% within 1 point.

14 Size
=======

The requirements estimate about 117,000 placed cells: about 21,000 per lane, 20,000
for the DR and 13,000 for the top's own crossbars, stations and configuration logic.
Price levels per side move the size most, and 3 or 4 are accepted. The clock gates
of section 2.3 were built first, and each level was then synthesized and placed at
both values on the outlines of section 9. Standard cells were counted on each
level's placement after repair, without taps, fillers, decaps, macros or
partitions. The counts are listed below.

=====================  =========  ==========  ==========  =====================
Level                  Copies     LEVELS = 4  LEVELS = 3  Estimate
=====================  =========  ==========  ==========  =====================
``book_lane``          4          24,439      21,253      21,000
``dispatch_reorder``   1          31,091      30,454      20,000
``ledger_top``         1          5,477       5,505       13,000
Total                             134,324     120,971     117,000
=====================  =========  ==========  ==========  =====================

LEVELS is 3, whose total comes nearest the estimate. The lane meets its estimate.
The DR holds 6,690 registers. The estimate did not count the allocator's four
256-bit free maps (1,073 registers with their find-first and least-loaded logic) or
the ROB's per-slot state and the directory bypass compares, which are held in
registers, so its planned size is corrected to 30,500 cells. The top's crossbar is
one registered station per lane pair and stream with a two-way merge, and the
configuration agent is small, so the top holds 820 registers and about 2,200 logic
cells. Its port buffers (one for each of 762 ports) and the spine and repair
buffers make up the rest, and its planned size is corrected to 5,500 cells. The
planned total is then about 121,000 cells. The counts come from the placement runs
size-1 (LEVELS = 4) and size-2 (LEVELS = 3) of ``runs/``, made by
``scripts/cell_count.tcl``.

15 Spare cells and metal-only changes
=====================================

15.1 Spare cells
----------------

Every level holds clusters of spare cells, so that a fix in its logic found after
tape-out can be made in the metal layers alone. A cluster holds the cells that such a
fix needs, in the design's main threshold flavour, and one tie cell. Its make-up is
listed below.

=====================  ==============================  =====  ============
Kind                   Cell                            Count  Area (um2)
=====================  ==============================  =====  ============
``inv``                ``INVx2_ASAP7_75t_R``           2      0.117
``buf``                ``BUFx2_ASAP7_75t_R``           2      0.146
``nand2``              ``NAND2xp5_ASAP7_75t_R``        2      0.117
``nor2``               ``NOR2xp33_ASAP7_75t_R``        2      0.117
``aoi21``              ``AOI21xp5_ASAP7_75t_R``        1      0.073
``oai21``              ``OAI21xp5_ASAP7_75t_R``        1      0.073
``aoi22``              ``AOI22xp5_ASAP7_75t_R``        1      0.087
``oai22``              ``OAI22xp5_ASAP7_75t_R``        1      0.087
``ao22``               ``AO22x1_ASAP7_75t_R``          2      0.262
``xor2``               ``XOR2xp5_ASAP7_75t_R``         1      0.131
``dff``                ``SDFHx1_ASAP7_75t_R``          2      0.729
``tie``                ``TIELOx1_ASAP7_75t_R``         1      0.044
Cluster                                                18     1.983
=====================  ==============================  =====  ============

The kit has no two-input multiplexer, so an ``ao22`` with an ``inv`` serves as one.
A cluster serves a fix of up to about a dozen gates and two registers, such as a
two-bit select with its decode or a changed compare. A larger fix draws on the next
clusters.
The flip-flop is the scan flop that every register of the design uses. Instances are
named ``spare_NN_KIND_N``, and the tie cell ``spare_NN_tie`` with its net
``spare_NN_tie_lo``, so that every spare matches ``spare_*``.

Every input of a spare is tied low by its cluster's tie cell, and every output is
left open. The spare flip-flops' clock, scan input and scan enable are tied low as
well, so a spare never switches, loads the clock tree or joins a scan chain, and a
fix that uses one joins its clock pin to the nearest leaf clock net in metal. Spares
are added after the placement stage's repair, so that repair never sizes or buffers
them, are marked as not to be touched by later repair and the clock tree, and are
fixed in place once detailed placement has legalised them. Fill and decap cells are
placed around them and never replace them.

The number of clusters is 1% of the level's placed standard-cell area (ties
included, taps aside) over the cluster's area, rounded up. The top's own logic is
small and spread over five register groups, so it takes 3%, to keep every register
within about 40 um of a cluster. The DR's placement stands within 0.1 point of the
floorplan check's limit, so it takes 0.8% (section 15.2). Half the clusters follow
the registers of the logic in which a change is likeliest, and are placed first.
The other half follow every register, around the first half's sites. Each half is
placed by k-means over the register positions after global placement, started from
points chosen farthest first, and each site is then moved onto its nearest register
so that no cluster falls inside a macro. Two sites closer than 5 um stop the stage.
The groups and shares are listed below.

=====================  ===============================================  ========
Level                  Likeliest change                                 Share
=====================  ===============================================  ========
``book_lane``          issue and update stages (``u_issue``,            1%
                       ``u_update``)
``dispatch_reorder``   allocator, rebalancer and ROB control            0.8%
                       (``u_allocator``, ``u_rebalancer``,
                       ``g_stream[s].u_reorder``)
``ledger_top``         configuration agent and stations (``u_agent``,   3%
                       ``u_forward{s}``, ``u_return{s}``)
=====================  ===============================================  ========

The clusters of each level, as placed in run clean-5 (the build of release 1.2),
are listed below. The distance is the largest from any register of the level to
the centre of the nearest cluster, after legalisation.

=====================  ========  =====  ==========  ======================  ========
Level                  Clusters  Cells  Area (um2)  Share of placed cells   Farthest
                                                                            register
=====================  ========  =====  ==========  ======================  ========
``book_lane``          19        342    37.7        1.00% of 3,763 um2      25.5 um
``dispatch_reorder``   20        360    39.7        0.83% of 4,782 um2      27.1 um
``ledger_top``         11        198    21.8        3.06% of 713 um2        29.5 um
=====================  ========  =====  ==========  ======================  ========

Each cluster is placed as two rows of cells about its site, and legalisation left
every cell within 5.9 um of its cluster's centre. The sites of two clusters are at
least 11.4 um apart.

15.2 Utilisation
----------------

Spares are counted in the cells and in the utilisation. In clean-5 they take 0.13
point of the lane's core (37.7 of 30,213 um2) and 0.28 point of the DR's (39.7 of
14,100 um2). At placement the lane holds 54.08% and the DR 54.85%, both within the
floorplan check's point of 54%, so the DR has 0.15 point left. The DR held 54.6% in
release 1.1 without spares. The outlines, die,
pins and pin orders of section 13 do not change.

15.3 Metal-only changes
-----------------------

A metal-only change starts from a level's released routed database with its
extraction and constraints, and from a change list. The change list names each gate
to add by its kind, with the nets on its inputs and output, and each existing pin to
move from one net to another. For an RTL change, the changed RTL is synthesised by
the project's own synthesis script, and the change list implements the difference
on the released netlist. The layout is then proved equal to the resynthesised
netlist, so an error in the change list fails.

The stage works on a copy of the released database in a build folder of its own:

1. Each added gate takes the nearest free spare of its kind, by Manhattan distance
   from the pins that it joins. The spares that the change uses, and their tie
   nets, lose their protection from repair for the edit alone, and their inputs
   leave the tie net.
2. A spare flip-flop's clock pin joins the nearest leaf net of the ungated tree,
   found by the walk of section 2.4, and the stage stops unless that net traces to
   the clock port through buffers alone. Unless the change list names its scan
   pins, the flip-flop joins the chain of the nearest scan flip-flop ahead of it,
   in metal (section 18.4).
3. Logic that the change leaves without a load stays in place, its output open.
4. Every net whose pins changed loses its wires and is routed again, by an
   incremental global route and a detailed route of the changed nets.
5. Hold under the stage's bar at a used flip-flop's inputs, or at a scan input
   that the change moved, takes the nearest free spare buffer ahead of it, and the
   changed nets are routed again (section 18.5). The stage stops on any other
   miss of its setup or hold bar, at the slow and the fast corner, or on a slew or
   capacitance miss, and the change list then takes a further spare, such as a
   buffer on a long net or an inverter on a port's extra load. A change list may
   ask for the farthest spares instead of the nearest, to see the bar fail.
6. The database, GDS, netlist, extraction, DEF and the constraints of each mode are
   written beside it.

No cell is added, removed, moved or resized, and fill and decap cells stay, so the
base layers of the released layout are kept. The stage's sign-off configuration
uses the level's limits and compares the layout with the released one, keeping its
base layers, pins and outline, with the spares excepted because their connections
change. The stage's own test is one such change to the lane, kept with its change
list among the test cases.

16 The 1,074.21875 MHz grade
============================

The block has a second speed grade at 1,074.21875 MHz, 2.75 times the 25GbE PCS
clock, timed at a period of 930.9 ps (930.909 ps rounded down). It is a drop-in for
the 976.5625 MHz grade: the RTL, the cycle behaviour at every port, the macros, the
outlines, the die, the pins and pin orders, the spares and the testbench are those
of the released grade, and the clock is still one clock synchronous with both
neighbours. The 976.5625 MHz grade stays the default build. ``make GRADE=1074``
builds the new grade in a build folder of its own (``build/1074``), and the sign-off
configurations ``book_lane_1074``, ``dispatch_reorder_1074`` and
``ledger_top_1074`` judge it.

16.1 Limits
-----------

The limits that differ between the grades are listed below. Everything else
(uncertainty, corners, derates, die ceilings, IR-drop shares, routing layers, cell
ceilings and the bench goals) is the same at both grades.

==============================  ==============  ================  =====================
Item                            976.5625 MHz    1,074.21875 MHz   Reason
==============================  ==============  ================  =====================
func period                     1024 ps         930.9 ps          the grade
``dec*`` port budget            665 ps          605.1 ps          65% of the period
``ret*`` port budgets           410 / 460 ps    410 / 460 ps      the trigger block's
                                                                  interface is the same
other top ports                 512 ps          465.5 ps          half the period
``fakeram7_64x256`` power       3.0 mW          3.3 mW            scaled by the clock
other macros' power             2.0 mW          2.2 mW            scaled by the clock
shift period, port budgets      10 ns, 2 ns     10 ns, 2 ns       scan shift is the same
==============================  ==============  ================  =====================

The func constraints of every level are one set of files for both grades. Each
takes the grade from ``LEDGER_GRADE`` and reads its period and port budgets from a
table at its head, and the shift constraints do not depend on the grade. The
design descriptions of the new grade (``designs/LEVEL_1074.json``) are generated
from the default grade's with a target of 0.9309 ns, and CI checks that they match.
Their bench period is the grade's 0.9309 ns, at which the bench, the gate simulation
and the power runs work, the compact rate testbench included. The SRAM models count
an access by the bench's clock edges. Until release 1.4 they counted it from its
duration, and since the simulator delays each half period of 465.45 ps as 465 ps,
the DR's count came out one short after 274 cycles at 0.9309 ns, so release 1.3 ran
its benches at 0.930 ns and its rate testbench at 1.024 ns. The power windows of
section 11 are scaled to the grade, and hold the same clock edges.

16.2 What fails at 930.9 ps
---------------------------

The routed layouts of the 976.5625 MHz grade (release 1.2, clean-5) were timed by
sign-off at 930.9 ps with the new budgets and no new layout (run first1074). Hold
at FF is unchanged (15.8, 21.9 and 13.4 ps). The groups with the least setup slack
at SS are listed below, against the same layouts at 1024 ps.

=====  =====================================  =======  ========  =======
Level  Path group                             1024 ps  930.9 ps  Failing
=====  =====================================  =======  ========  =======
lane   update loop (``u_update``, one cycle)  +46.2    -46.9     46
lane   ``rsp*_grant`` inputs                  +35.8    +11.7     0
lane   ``rsp*`` outputs                       +56.2    +40.1     0
lane   SRAM writes                            +131.3   +38.2     0
DR     allocator (``u_allocator``)            +68.6    -24.5     74
DR     rebalancer                             +73.2    -19.9     10
DR     ``rtn*`` inputs                        +75.5    +18.4     0
DR     decoder entry registers (``dec*``)     +91.1    +57.9     0
top    forward requests to the lanes          +24.4    -68.7     16
top    top return registers to the DR         +28.2    -64.9     10
top    forward registers to the agent         +37.2    -55.9     47
top    lane results to the return registers   +44.0    -49.1     41
top    agent to the return registers          +53.1    -40.0     61
top    ``scan_in`` to the lanes               +37.1    -9.5      3
top    decoder inputs                         +35.9    +2.7      0
top    grants to the lanes                    +162.1   +69.0     0
=====  =====================================  =======  ========  =======

A register-to-register group loses the 93.1 ps of the period and nothing else, and
a group from or to a top port loses 93.1 ps less the change of its budget (33.2 ps
at the decoder ports, 46.6 ps at the scan and reset ports). A partition's need
inside (the period less uncertainty, budget and slack) is the same in both runs to
0.1 ps. The views give the lanes a minimum period of 985.3 ps and the DR 964.8
ps. The decoder entry path keeps 325.8 ps of the period after its 605.1 ps budget.
The uncertainty takes 30 ps of it, the DR's port buffer and entry logic 237.9 ps,
and the top's own input buffer and wire to the DR's pins (29.9 and 33.2 ps at SS)
come out of the rest, so the path is met at the top by only 2.7 ps on these
layouts. The DR's own budget counts none of the top's part, so the top's sign-off
and flat timing judge this path whole.

16.3 Partition port budgets
---------------------------

The budgets of section 10.2 were first scaled by 930.9/1024 (half the period at the
reset and scan ports), and the first layouts of the new grade were built with them
(run g1074-b, with the top of run g1074-f). Every level met setup there, the lane
by 22.5 ps on its grants, the DR by 62.7 ps and the top by 23.8 ps on the decoder
inputs. The budgets were then split again from the two sides of each path on those
layouts, as listed below in ps at SS.

A partition's need is the delay from its port to its first register, or from its
last register to the port, on the group's worst path (the period less the
uncertainty, the budget and the partition's slack). The top's part is the rest of
the same path counted against the partition's register mean: for an input, the
arrival at the partition's pin after that mean, and for an output, the time that
the top takes after the pin. The budget is the outside's share, so the partition
keeps 900.9 ps (the period less 30 ps of uncertainty) less the budget, and the
margins listed are 900.9 ps less the budget and the need for the partition, and
the budget less the top's part for the top.

=====  ==============================  ====  ===  ======  =====  ==========  =====  =========  =====
Level  Ports                           Dir   976  Scaled  1074   Top's part  Need   Partition  Top
=====  ==============================  ====  ===  ======  =====  ==========  =====  =========  =====
DR     ``dec*_valid``, ``dec*_event``  in    665  605.1   605.1  673.1       233.1  62.7       -68.0
DR     ``dec*_credit``                 out   665  605.1   640    604.5       174.2  86.7       35.5
DR     ``ret*``                        out   460  460     500    495.6       249.5  151.4      4.4
DR     ``ret*_credit``                 in    410  410     490    487.0       243.6  167.3      3.0
DR     ``fwd*``                        out   512  465.5   585    582.8       259.9  56.0       2.2
DR     ``fwd*_credit``                 in    600  545     545    496.7       240.4  115.5      48.3
DR     ``rtn*``                        in    400  364     400    412.5       472.8  28.1       -12.5
lane   ``req*_valid``, ``req*_data``   in    600  545     635    646.7       238.5  27.4       -11.7
lane   ``req*_credit``                 out   512  465.5   465.5  145.0       192.2  243.2      320.5
lane   ``rsp*_valid``, ``rsp*_data``   out   844  767     767    715.8       82.3   51.6       51.2
lane   ``rsp*_grant``                  in    754  685     600    454.5       193.4  107.5      145.5
both   ``rst_n``, scan ports           both  512  465.5   465.5
=====  ==============================  ====  ===  ======  =====  ==========  =====  =========  =====

Each budget was set to cover the top's part where the partition keeps at least
25 ps over its need, and else to leave the partition those 25 ps. The decoder
inputs keep the chip's budget of 605.1 ps, since the DR cannot also carry the
top's port buffer and wire (673.1 ps in all), and the top's sign-off and flat
timing judge that path whole. On the requests and the returns into the DR the top's
part stays 11.7 and 12.5 ps over the budget. These margins count from the
partition's register mean and give no credit for the clock tree's common path,
which the top's own sign-off does (23 to 40 ps), so the top met those groups by
39.1 and 53.2 ps and the decoder inputs by 23.8 ps on the same layouts. The lane's
grant budget was lowered from 685 to 600 ps, where the lane had its worst path
and the top 230 ps to spare. The minimum delays are those of section 10.2 (8 ps
at the decoder inputs, 20 ps at the grants), since hold does not change with the
period.

16.4 Means of closure
---------------------

Each short class is taken in order, cheapest first, and a means is used only if the
one before it cannot close the class:

1. Clock balance. The partitions' registers and the top's station registers that
   talk to them are balanced at SS, as in section 16.5.
2. Synthesis, placement and buffering at the grade's period. Each partition is
   synthesised, placed and repaired against 930.9 ps, which maps the update loop,
   the allocator and the rebalancer for the shorter cycle. The top's paths are
   repaired on the layout at 930.9 ps.
3. SLVT cells on critical paths, within 25% of the standard cells at each level.
4. Only where a report shows that the layout cannot close a path, an RTL change that
   keeps every port's cycle behaviour: a retiming inside a stage, a compare computed
   a cycle earlier, or a duplicated high-fanout register (the forward request
   registers drive both lanes of their side over 340 um of band). The update loop
   stays one cycle. An RTL change is taken by both grades, and the 976.5625 MHz
   grade is then rebuilt and signed off again.

The first two means closed every class: each partition resynthesised and repaired
at 930.9 ps met its own timing (the lane by 22.5 ps, the DR by 62.7 ps in run
g1074-b), and the top met its band groups by repair on the layout. SLVT cells came
only where repair chose them (section 16.6), and no RTL change was made.

Two changes to the flow came first, because the first build of the new grade could
not be judged without them:

- The pin placer puts a partition's pins by its placement, and with the netlist of
  the new grade it moved 1,162 of the DR's 1,183 pins and nine of the lane's. At
  the new grade each partition's pins are therefore placed from a pin file written
  from the routed layout of release 1.2 (``flow/pins/``, by
  ``scripts/pin_file.py``), so that the pins and pin orders are exactly the
  released ones. The released grade keeps the pin placer, which gives the same
  pins from its own netlist, and its rebuild gave final DEFs identical to those of
  clean-5 at every level.
- Synthesised at 930.9 ps, the top's own logic built 203 of its 276 return merges as
  an ``AO332`` into an ``AO21``, which the band's regrouping by lane pair (section
  9) cannot split, and global routing of the band overflowed by 16,000 tracks on
  M2, M4 and M6. The top's own logic is therefore synthesised at the 976.5625 MHz
  grade's period at both grades, which gives the form that the band was planned
  for, and the layout's repair works at the grade's period. Timing-driven
  placement off and repair with BUFx4f and larger cells alone were tried first and
  overflowed by 16,259 and 15,997 tracks.

16.5 Clocking of the top
------------------------

The insertion delay of each level, from its clock pin to its register mean in the
flow's clock reports, is listed below for releases 1.1 and 1.2.

==========================  ========  ========  ========  ========
Level                       1.1 SS    1.2 SS    1.1 FF    1.2 FF
==========================  ========  ========  ========  ========
``book_lane``               200.3     209.7     118.8     126.9
``dispatch_reorder``        215.4     206.5     125.8     125.1
``ledger_top`` (own mean)   489.7     461.1     299.2     283.5
==========================  ========  ========  ========  ========

From release 1.1 to 1.2 the worst forward request lost 81.6 ps at SS. Its launch
clock came 28.4 ps earlier and its capture clock at the lane's pin 27.4 ps earlier,
so the clock terms cancel to 1.0 ps, and 95.6 ps were lost in the inverter, buffers
and wire to the lane pin: in release 1.2 the bit's five repeaters are BUFx2 and
BUFx3 cells and one HB1xp67 at slews of 137 to 160 ps, where release 1.1 had a
BUFx6f driver. The worst grant lost 77.1 ps in its data and 40.5 ps at its capture
clock, and the worst return 2.6 ps. The forward request registers sit within 1 ps of
the top's register mean in both releases, and the return registers within 4 ps, and the lanes' registers from 8 ps early to
6 ps late against them in release 1.2, lanes 0 and 2 14 ps ahead of lanes 1 and 3,
because each pin buffer of the top's tree is a 15 ps step.

The top's tree therefore balances each partition's registers to the mean of the
top's own registers at SS, by buffers on the partition's clock pin in steps of
15 ps (section 2.1), and the new grade keeps that scheme. Each partition's pin is
due one insertion before the mean, from the partition's own clock report of the
same build, so a partition rebuilt for the new grade brings its own insertion. The
step bounds the balance to about 8 ps at SS, and the FF tree, about 40% faster,
scales the residue down. On the first layouts of the new grade (runs g1074-b and
g1074-f) the lanes' registers sat 3 to 9 ps ahead of the top's register mean at SS
and 1 to 9 ps after it at FF, and the DR's 11.4 ps ahead at SS and 4.3 ps at FF,
with the station registers within 0.3 ps of the mean. The band's data paths, not
the clock, carry the loss, and they are closed by synthesis structure and repair
(section 16.4). Flat timing judges the residue at both corners.

16.6 Utilisation, power and IR drop
-----------------------------------

The outlines do not change. Placement is aimed at 54% within 1 point, as the
floorplan check holds it at both grades, and the new grade reached 54.3% in the
lane and 54.9% in the DR at placement (clean-7), against 54.1% and 54.9% at the
released grade. Power is measured on the windows of section 11, which hold the
same clock edges at the shorter period, and is stated against the 976.5625 MHz
grade's with no target: 46.29 mW per lane (+10.3%), 78.41 mW in the DR (+10.0%)
and 269.03 mW for the block (+10.2%) at TT in clean-7. IR drop is judged with the
scaled macro power of section 16.1 and the SLVT cells' leakage, within the same
shares of the 3% limit, and read 0.21%, 0.78% and 1.12%.

The SLVT share stayed far under 25% at every level (lane 6.4%, DR 3.1%, top 11.6%
of each level's standard cells in its final netlist, spares included), because
synthesis and repair at 930.9 ps chose SLVT only on the critical paths. Leakage at
TT was 1.06 mW in the lane and 1.31 mW in the DR, within 0.02 mW of the released
grade's, so no SLVT budget was needed.

17 The four-level derivative
============================

The requirements plan four price levels per side and accept three to four. The
released design has three (section 14), so a book fills 384 bits of a lane's two
256-bit macro words and the upper 64 bits of each word are written as zero. The
four-level derivative fills the words exactly, for feeds that need the deeper book.
It is built from the same RTL, with the same units and macros at full size, the
same ports, request, result and record formats, latencies and targets, at
976.5625 MHz, on outlines of its own at 54%. ``make LEVELS=4`` builds it in
``build/levels4``, and the configurations ``book_lane_levels4``,
``dispatch_reorder_levels4`` and ``ledger_top_levels4`` judge it. Their limits are
the released grade's, with die ceilings that hold the derivative's outlines. The
released three-level design stays the default build at both grades.

The level count is the only difference in the RTL. It is set by one package file
that the build lists ahead of ``ledger_pkg`` (``rtl/levels/ledger_levels3.sv`` or
``ledger_levels4.sv``), and the design descriptions of the derivative
(``designs/LEVEL_levels4.json``) are generated from the released ones with that file
exchanged. With ``ledger_levels3.sv`` the DR synthesises to a netlist identical to
release 1.3's. The lane differs from release 1.3's by the read-out fix of section
17.1 alone, which both builds take, so the released design was rebuilt and signed
off again at both grades (section 17.6), and the lane's metal-only change lists
were written again on the new netlists.

17.1 What four levels change
----------------------------

The items that depend on LEVELS are listed below. Everything else stays: the ports
and their widths (event 160 bits, lane request 83, lane result 138, record 192), the
pipeline of section 3, the round trip and the event-to-record latency, the queue
depths and credits of section 4, the directory, the allocator and the reorder
buffer.

============================================  ==============  ==============
Item                                          3 levels        4 levels
============================================  ==============  ==============
book bits (both sides)                        384             512
side bits in a 256-bit macro word             192             256
update loop positions per side                3               4
read-out beats (128 bits), request beat       3, 0 to 2       4, 0 to 3
write-in beats (64 bits), request beat        6, 0 to 5       8, 0 to 7
migration requests forward, results back      10, 4           13, 5
rebalancer book register                      384 bits        512 bits
============================================  ==============  ==============

The fields of the interface document that depend on LEVELS are the lane request's
``rob_slot`` for read-out and write-in beats (section 5), the book layout and the
migration counts (section 6). Each was checked against the RTL and the testbench
for a constant that assumes three. The rebalancer counts received beats in 3 bits
and sent write-in beats in 4 bits, which hold 4 and 8. The lane decodes a write-in
beat from ``rob_slot`` bits 2:0, which cover beats 0 to 7, and forms read-out beats
from a 512-bit copy of the book. The lane took a read-out beat's number from
``rob_slot`` bits 1:0 alone, so that a read-out beat of 4 to 63 returned book beat 0
to 3 at either level count, where the interface document gives zero. The lane now
answers every read-out beat of LEVELS or more with zero and returns the requested
beat number, at both level counts. This is the one RTL change of this release
(section 13), found by the review of section 6 of the design review. The DR never
sends such a beat. The lane takes a write-in beat's number from its bits 2 to 0, so
a write-in beat of 8 or more acts as that beat mod 8, and the interface document
states this. The DR never sends one either.

17.2 Size
---------

Each level was placed at LEVELS = 4 on the RTL of section 13 with its clock gates,
SRAM gates and spares, and counted as in section 14 (standard cells after placement and
repair, without taps, fillers, decaps, macros or partitions). The counts are listed
below against release 1.3 (clean-6).

=====================  ======  ==========  ============  ==========  ============
Level                  Copies  4 levels    Registers     3 levels    Change
=====================  ======  ==========  ============  ==========  ============
``book_lane``          4       25,261      6,478         21,529      +17.3%
``dispatch_reorder``   1       32,188      6,818         31,087      +3.5%
``ledger_top``         1       5,758       820           5,766       -0.1%
Total                          138,990                   122,969     +13.0%
=====================  ======  ==========  ============  ==========  ============

The lane grows by the fourth position's compare, shift and sum on both sides and the
wider forwarding and read registers (512 bits of book). The DR grows by the
rebalancer's wider book register and write-in data path. The counts include the
spares (44, 40 and 22 spare registers), the register counts do not. Every level
stays under its ceiling of twice its estimate.

17.3 Outlines and pins
----------------------

The outlines follow section 13. The placed cell area of each level at LEVELS = 4
sets its core at 54%, and the lane keeps the width of its two macro columns and pin
channels (section 9), so it grows in height only. Its height grows by 6.48 um, three
of the 2.16 um steps in y by which the top moves its partitions (the common step of
sites, rows and macro grid), so that the upper lanes move by whole steps and the
band and its channels keep their widths after snapping. The DR spans
the two taller lanes and the spine channel, so it grows by twice that. It keeps its
width, so that every x position of the top (the DR, both lane columns, the channels
and the band's ports) is that of the released design. The outlines are listed below
with their utilisation at placement, as the floorplan check counts it.

======================  ==================  ====================  ===================
Level                   Die (um)            Core (um)             At placement
======================  ==================  ====================  ===================
``book_lane``           166.0 x 193.08      163.84 x 190.89       53.9% of 31,275 um2
``dispatch_reorder``    39.0 x 398.16       36.83 x 395.82        53.7% of 14,577 um2
``ledger_top``          408.76 x 408.76     406.60 x 406.60       square
======================  ==================  ====================  ===================

The top's height now sets the square die: the south margin (6.43 um), two lanes and
the band take 404.54 um, and the north margin keeps 4.22 um, the released east
margin, which holds one row piece of port buffers between the core inset and the
halo and the scan buffers of the DR and the north lanes (4.17 um over the DR, which
stands 0.05 um above the lanes). The width of 405.48 um is then 3.28 um short, and
the east margin takes it (7.50 um). The die is 167,085 um2, within its ceiling of
175,380 um2.

A partition of the derivative places its pins from a pin file of its own,
``flow/pins/LEVEL_levels4.pins``, which ``scripts/derived_pins.py`` writes from the
release 1.2 pin files of section 16.4 (CI checks that they match). Each lane keeps
its band-facing pins and their order and positions exactly, so the band and the
lanes' pair merges are unchanged, and its nine scan pins stay on its outer edge,
6.48 um further out. The DR's decoder pins (west edge), spine pins and its clock and
reset (east edge) move up with the spine centre line by 6.48 um (by 6.464 um on M6,
the nearest whole number of its tracks), and its scan pins stay on its north edge.
Its retire pins keep their places on its south edge. At the top the spine centre
line moves from y = 199.0 to 205.5 um, so the decoder ports on the west edge and the
spine registers move up with it, the retire ports stay where they are, and the
scan ports and the clock and reset ports move to the new north edge at the same x.

17.4 Timing
-----------

The one-cycle update loop with four positions is the risk: each position adds a
compare and a sum to the loop and a leg to the shift multiplexers. The lane's
first placement at LEVELS = 4 on its outline met setup by 23.4 ps after repair at
placement, in the flow's estimate at SS with scan, the clock gates, 5% OCV and 30 ps
of uncertainty (ideal clocks), against 23.5 ps in size-1. Routed and signed off in
the first build of the derivative (run levels4-a), the lane met setup by 28.6 ps at
SS and hold by 14.9 ps at FF, and the DR by 68.3 and 20.3 ps. In the derivative's
whole run of release 1.6 (clean-20) the lane met setup by 29.1 ps and hold by 14.9
ps, the DR by 66.7 and 20.7 ps and the top by 19.6 and 12.3 ps, and flat timing is
given in section 17.6.

The means are taken cheapest first: placement and buffering at the released
settings, then the clock tree's balance, then SLVT cells within 25% of each level's
standard cells. An RTL change is made only where a report shows that the layout
cannot close a path. It must keep every port's cycle behaviour and the update loop
at one cycle, and the three-level build takes it too. The first means closed every
level, so no RTL change was made for timing. The one change that the lane needed,
its clock tree, is described in section 17.5.

17.5 Clocks, spares, power and IR drop
--------------------------------------

The clock plan is that of section 2.4, with the derivative's targets: the lane's
SRAM clock pins within 10 to 39 ps after the register mean at SS, and the lane's
skew at most 27.9 ps (release 1.0's lane). The taller lane lengthens the branch
that feeds the registers between the macro columns. In run levels4-a the tree built
with the released settings drove that branch through a ``BUFx4f`` middle stage into
eleven leaf buffers (51 ps from input to output), so those registers came up to
18 ps after the register mean and the skew was 29.3 ps at sign-off. A tree of
``BUFx8`` and ``BUFx12f`` alone cut the skew to 26.6 ps but brought the registers
16 ps earlier, while the far SRAMs, 80 to 100 um from the only inner net that
reaches them, kept their time and came 41 ps after the mean. The derivative's lane
therefore builds its inner tree of ``BUFx8`` and ``BUFx12f`` and its leaves of
``BUFx4f`` (``flow/book_lane/route.mk``), which keeps the released leaf delay and
met both bounds (run record "The four-level derivative: first builds"). The DR and
the top keep the released tree.

Spares follow section 15.1, so the lane holds 22 clusters (20 at three levels in
release 1.4), the DR 20 and the top 11. Power is measured on the windows of section 11, which
hold the same requests in the same cycles at four levels, and is stated against
three levels with no target. IR drop is judged within the shares of section 11
(1% per partition, 2% at the top) with the same macro power, and the SLVT share is
held to 25% per level. The figures of the derivative's whole run are given in
section 17.6.

17.6 Results and the released design
------------------------------------

The whole runs of release 1.6 (clean-13 at 976.5625 MHz and clean-14 at
1,074 MHz, each with its top judged again after the run, and clean-20 for four
levels) gave the figures listed below, setup at SS and hold at FF from sign-off,
and flat timing from ``make checks``.

=====================  ==============  ==============  ==============
Figure                 976.5625 MHz    1,074 MHz       Four levels
=====================  ==============  ==============  ==============
lane setup, hold       +35.6, +15.4    +34.1, +15.1    +29.1, +14.9
DR setup, hold         +68.1, +15.2    +64.7, +18.6    +66.7, +20.7
top setup, hold        +23.9, +11.6    +19.2, +13.4    +19.6, +12.3
flat setup (SS)        +23.9           +19.1           +21.0
flat hold (FF, func)   +8.4            +6.9            +6.7
lane skew (sign-off)   23.0            21.3            27.2
power lane (mW)        41.99           46.07           42.95
power DR (mW)          71.45           78.46           71.49
power block (mW)       244.38          268.14          248.29
IR drop lane (%)       0.24            0.23            0.18
IR drop DR (%)         0.71            0.78            0.71
IR drop top (%)        1.02            1.11            1.01
SLVT lane, DR, top %   6.1, 1.7, 6.2   6.7, 2.9, 8.4   8.4, 1.6, 5.8
=====================  ==============  ==============  ==============

Four levels cost 2.3% of a lane's power on the same windows (0.96 mW) and 1.6% of
the block's. The lanes' layouts are release 1.4's in every build. The top's ECO
stage repairs the paths from the DR and the lanes to 28 ps of hold and every scan
input to 40 ps, and aims the routed setup round at 35 ps at the 1,074 MHz grade
(run record of release 1.6).

18 The dropped-level register
=============================

A feed handler must know when a lane's book has lost depth, so that it can ask the
exchange for a snapshot. Release 1.5 adds register 0x04, ``dropped``, to the lane of
the 976.5625 MHz three-level design (interface document, sections 7.3 and 8). A
side's bit is set by an add that meets a full side with a price that the side does
not hold, whether the price is inserted and the last level pushed out or the add is
ignored, and a configuration write clears the bits that are 1 in its data. The
released design is treated as taped out, so the change is made on release 1.4's
routed lane by a metal-only change on its spares (section 15.3). Its base layers,
pins and outline stay, and the top's own layout is unchanged. The 1,074.21875 MHz
grade and the four-level derivative keep release 1.4's function, in which register
0x04 is unknown.

``rtl/`` and ``tb/`` stay as released, so that ``make`` rebuilds release 1.4's
databases unchanged. The change is kept in ``eco/dropped/``. ``design.patch``
holds the lane RTL, the reference model, the testbenches and the reference model's
cases, and ``make`` applies it to a copy of ``rtl/``, ``tb/``, ``model/`` and
``tests/``. ``changes.tcl`` is the gate-level change on release 1.4's lane netlist.

18.1 Where the condition is taken
---------------------------------

The write register holds the side after the event and level 0 of the side before
it. That cannot tell an insert into a full side from an insert into a side with one
empty level, since both leave a full side with the new price in it. The condition
therefore needs the occupancy of the old last level, which exists only inside the
update stage's one-cycle loop. The RTL takes it as

    ``write_dropped <= update_valid && insert && occupied[LEVELS-1]``

in the write register, where ``occupied[LEVELS-1]`` is the last level of the
forwarded side non-empty. Since non-empty levels come before empty ones, that is a
full side. ``insert`` is an add of a non-zero quantity of a price that no level
holds. The register has no reset, as ``write_not_found`` beside it.

The two loop nets are tapped for this register alone, whose input then has most of
a cycle. In the released netlist they are ``_12476_`` (no insert) and ``_11946_``
(level 2 of the side empty). Each gains one gate input, on a spare about 18 um from
the loop's gates, and that wire is what the loop pays (section 18.5). A spare
buffer would not shorten it, since the nearest buffers lie in the same clusters.
The sticky bits are set from ``write_dropped`` and
the write register's side bit at the end of the event's write stage, and a
configuration request forms its result from the bits in its own write stage, one
cycle or more later. A read or a clearing write issued in the cycle after a
dropping event therefore sees the bit, and the choice costs nothing in read
ordering. An event and a clearing write never take effect in the same cycle. The
logic gives the set precedence all the same.

The sticky bits are

    ``dropped <= dropped & ~dropped_clear | dropped_set``

with ``dropped_set`` the condition register on the event's side and
``dropped_clear`` a configuration write of register 4 with data bits 1:0. Register 4
reads the two bits with status 5, and a write returns zero with status 5.

18.2 Reset
----------

The spare flip-flops have no reset pin, and the lane's reset is synchronous, through
the reset register ``rst_n_q``. Each sticky bit's input is ``rst_n_q`` AND its next
state, from a positive leaf of the reset register's buffer tree next to the
configuration decode, so that reset clears both bits as the RTL's reset branch does.
The condition register is not reset. ``update_valid`` is low from the second cycle
of a reset, so the register is low from the third, and the minimum reset of 16
cycles (section 2.2) clears every bit that an event in flight may set.

18.3 Gates, spares and tapped nets
----------------------------------

The change takes the gates listed below, on the nets of the released netlist that
the change list names. The nets were found by simulating the released final netlist
beside the RTL on the lane's random run and matching each net with an RTL signal in
every cycle, and then read in the netlist. Synthesis names them, so they hold for
any layout of the released netlist.

===========================  ======================================  ====================
Function                     Gates                                   Released nets tapped
===========================  ======================================  ====================
Register 4 and its read      2 NAND2, 2 NOR2, AO22 as AND2, AOI22    ``_00146_ _00147_``
                             and OAI21 each as a NAND2               ``_00148_ _00149_``
                                                                     ``_10482_ _10561_``
Read data into ask bits 0    AO22 into the status input of ask bit   ``_10485_ _10590_``
and 1                        0's configuration product, AOI21 and
                             INV into ask bit 1's configuration OR
Status 5 in place of 6       AO22 as AND2, behind the error flag     ``_10486_``
Clear                        AOI21 as NOR2, NOR2, AO22 as AND2       ``_05943_ _10444_``
                                                                     ``_00139_``
Sticky bits (each)           flip-flop, AO22 (reset and next         ``_00154_ _00155_``
                             state), AOI21, AOI22 as NOR2, 2 INV,    ``_00218_``
                             and one INV of the side bit for both
Condition register           flip-flop, 2 NOR2, INV                  ``_12476_ _11946_``
                                                                     ``_05961_``
===========================  ======================================  ====================

Synthesis itself joins input pairs of AO332 and AO32 cells, and the change list does
the same where a cluster lacks the kind that it needs: an AO22 with one pair tied
low is an AND2, and an AOI21 or AOI22 with its inputs paired is a NOR2. Each gate
takes the nearest free spare of its kind, in the order of the change list, so the
register-4 decode and the read terms come first and take the cluster beside the
write register (``spare_09``), and the clear and sticky logic take the next
clusters. The read terms join the configuration inputs of the
result's ask multiplexers, not their outputs, because an OR behind the multiplexer
lies on the read-out and event paths to the output queues and its first placement
missed setup there by 84 ps.

18.4 Scan
---------

Each used flip-flop joins the chain of its nearest scan flip-flop, ahead of it. Its
scan input takes that flop's scan input net and its enable that flop's enable net,
and the flop's scan input moves to the spare's output, all in metal. SDFHx1 has only
QN, so every element of a chain inverts, and each spare adds one inversion, which
the scan trace counts. The chains of the changed lane and of the top are listed in
section 18.7, with their lengths before and after.

18.5 Timing
-----------

The stage's own timing runs on the extraction of the changed layout at the slow and
fast corners. Its bars are this release's targets of setup at SS of at least +10 ps
and hold at FF of at least +10 ps. Hold at the change's flip-flop inputs and at the
scan inputs that it moved is mended before the gate: where one is under the bar,
the nearest free spare buffer is put ahead of it and the changed nets are routed
again, for up to three rounds. The endpoints are measured again after each round,
and hold still under the bar after three rounds stops the stage. Setup is not
repaired in the stage. A miss there moves the gates, as above, or takes a spare
buffer to isolate a tap. The stage reports the worst setup through every released
net that the change taps, before and after it.

The targets of the changed lane and of the top with it are listed below. The
configurations ``book_lane_dropped`` and ``ledger_top_dropped`` and ``make checks``
hold them. The released build is the one that the change is made on, release 1.4's
lane with release 1.6's DR and top, and its flat figures are those that ``make
checks`` measured for release 1.6 (run clean-13, top rebuilt at 46f89c5).

==========================================  ==============================================
Target                                      Limit
==========================================  ==============================================
Setup at SS, lane and top                   at least +10 ps
Hold at FF, lane and top                    at least +10 ps
Flat setup, SS                              at least +10 ps, and not more than 3 ps below
                                            the released build's
Flat hold, SS and FF, both modes            at least 0, and not more than 3 ps below
                                            the released build's
Lane skew                                   at most 27.9 ps
Lane SRAM clock pins                        10 to 39 ps after the register mean at SS
Cells added, moved or removed               none
Routing, DRC, LVS                           clean
Scan shift, lane and top                    every chain, with the new lengths
Four-state simulation                       no control output unknown after reset
==========================================  ==============================================

18.6 Sign-off and hand-off
--------------------------

``make signoff`` of the default build makes the change after release 1.4's layouts
are rebuilt: the stage, the patched RTL's synthesis, the patched reference model on
its patched cases, the patched testbenches on the patched and the released RTL and
final netlists (every run must pass on the patched design and at least one must
fail on the released one), the changed lane's views, clock reports and scan trace,
and the top's block views and GDS with the changed lane in all four instances. The
configuration ``book_lane_dropped`` then judges the changed lane with the patched
RTL as its design, the patched RTL's netlist as ``files.synth`` and the released
DEF as the frozen start, keeping base layers, pins and outline. The configuration
``ledger_top_dropped`` judges the top with the changed lane's views and report, the
released DR and the patched RTL, and freezes the top's own netlist, clock tree and
layout to release 1.4's. Both include the level's locked limits unchanged and hold
the targets of section 18.5 as goals. ``make checks-eco`` runs the scan shift
simulation at the lane and at the top, the four-state simulation of the patched top,
flat timing with the changed lane, and the flat targets of section 18.5. ``make
handoff`` writes the change's views beside release 1.4's (integration notes,
section 13).

18.7 Results
------------

The change was made and signed off in release 1.5's whole run, clean-11, and the
runs after it (run record of release 1.5), on a layout identical to that of the
development runs (run record of the dropped register). It took 31 spares in seven
clusters (7 INV, 2 NAND2, 5 NOR2, 4 AOI21, 1 OAI21, 3 AOI22, 6 AO22 and 3
flip-flops) and changed 66 nets, and no cell was added, moved or removed. The taps
of the update loop lowered the worst setup through its two nets from +85.3 and
+93.5 ps to +73.3 ps, and the lane's worst paths stayed those of release 1.4. The
lane's and the top's chains are listed below.

===========  ================================  ================================
Chains       Release 1.4 (flops)               Release 1.5 (flops)
===========  ================================  ================================
Lane 0 to 3  1,491, 1,492, 1,491, 1,492        1,492, 1,493, 1,492, 1,492
Top 4k to    1,491, 1,492, 1,491, 1,492        1,492, 1,493, 1,492, 1,492
4k+3
Top 16 to    1,672, 1,673, 1,672, 1,673        the same
19 (DR)
Top 20 to    205 each                          the same
23
===========  ================================  ================================

Each of the lane's chains 0 to 2 gains one flop and one inversion. The margins
against the targets of section 18.5 are listed below.

==========================================  ==================  ==================
Figure                                      Release 1.4         Release 1.5
==========================================  ==================  ==================
Setup at SS, lane and top                   +35.6, +34.1 ps     +35.5, +34.1 ps
Hold at FF, lane and top                    +15.4, +14.7 ps     +15.4, +14.7 ps
Flat setup at SS                            +38.7 ps            +38.7 ps
Flat hold at SS, func and shift             +23.9, +22.7 ps     +21.6, +22.6 ps
Flat hold at FF, func and shift             +9.6, +8.5 ps       +9.0, +8.5 ps
Lane skew (sign-off)                        23.0 ps             23.1 ps
Lane SRAM clock pins after the mean, SS     +15.9 to +28.0 ps   +16.0 to +28.1 ps
==========================================  ==================  ==================
