=====================================
Ledger-BLD interface specification
=====================================

This document gives what is seen at the ports and registers of every level, fully
enough to verify from. Bit 0 is the least significant bit of every field. All
transfers are sampled on the rising edge of ``clk``.

1 Top ports
===========

The ports of ``ledger_top`` are listed below (s = 0, 1), with the die edge on
which each lies as built.

=============================================  =====  ==========================================  ==============
Port                                           Dir    Function                                    Edge
=============================================  =====  ==========================================  ==============
``clk``                                        in     clock                                       north
``rst_n``                                      in     synchronous reset, active low               north
``dec{s}_valid``                               in     event transfer                              west
``dec{s}_event[159:0]``                        in     decoded event (section 3)                   west
``dec{s}_credit``                              out    one-cycle pulse, one entry freed            west
``ret{s}_valid``                               out    record transfer                             south, x < 60
``ret{s}_record[191:0]``                       out    retired record (section 4)                  south, x < 60
``ret{s}_credit``                              in     one-cycle pulse, one record may be sent     south, x < 60
``scan_en``                                    in     scan shift enable                           north
``scan_in[7:0]``, ``scan_in[19:16]``           in     scan chain inputs                           north
``scan_in[15:8]``, ``scan_in[23:20]``          in     scan chain inputs                           south, x > 100
``scan_out[7:0]``, ``scan_out[19:16]``         out    scan chain outputs                          north
``scan_out[15:8]``, ``scan_out[23:20]``        out    scan chain outputs                          south, x > 100
=============================================  =====  ==========================================  ==============

Both ends of a partition's chain lie on the die edge nearest that partition's scan
pins, and the top's own chains end at the south mouth of the centre channel. Chains 0
to 7 (``u_lane0`` and ``u_lane1``) and 16 to 19 (``u_dispatch``) therefore enter and
leave on the north edge, and chains 8 to 15 (``u_lane2`` and ``u_lane3``) and 20 to
23 on the south edge.

1.1 Credit protocol
-------------------

A credit is a one-cycle pulse that returns one buffer entry. A sender may transfer in
any cycle in which it holds a credit, and its credit counter is zero after reset. A
transfer without a credit is a protocol error and its outcome is undefined.

Cycles after reset are counted at each port with the ``rst_n`` of its own level, and
cycle 1 is the first cycle with that ``rst_n`` high. The DR returns 8 credits on each
decoder stream, one per cycle, after the directory sweep that follows reset, and then
one for each event that leaves its entry FIFO. The first is in cycle 261 at the top's
``dec{s}_credit`` and in cycle 260 at the DR's own port, whose ``rst_n`` passes the
top's reset register. The trigger block may hold at most 16 retire credits per stream
outstanding. It may return the first one in cycle 1 at the top's ports, which is the
last cycle with ``rst_n`` low at the DR's port.

2 Partition ports
=================

The ports of ``dispatch_reorder`` are listed below. The ``dec*`` and ``ret*`` ports
are those of the top and connect to them directly.

==============================  =====  ==============================================
Port                            Dir    Function
==============================  =====  ==============================================
``fwd{s}_valid``                out    lane request or agent packet, from the launch register
``fwd{s}_target[2:0]``          out    0 to 3 lane, 4 configuration agent
``fwd{s}_req[82:0]``            out    request (section 5)
``fwd{s}_credit[3:0]``          in     one pulse per freed lane input entry, bit k from lane k
``rtn{s}_valid``                in     result transfer, always accepted
``rtn{s}_result[137:0]``        in     result (section 6)
``clk``, ``rst_n``              in
``scan_en``, ``scan_in[3:0]``   in
``scan_out[3:0]``               out
==============================  =====  ==============================================

The ports of ``book_lane`` are listed below.

==============================  =====  ==============================================
Port                            Dir    Function
==============================  =====  ==============================================
``req{s}_valid``                in     request transfer, needs a credit
``req{s}_data[82:0]``           in     request (section 5)
``req{s}_credit``               out    one pulse per freed input entry; 8 pulses after reset
``rsp{s}_valid``                out    head of the output queue is valid (from a register)
``rsp{s}_data[137:0]``          out    head of the output queue (from a register)
``rsp{s}_grant``                in     pops the head at the end of this cycle
``clk``, ``rst_n``              in
``scan_en``, ``scan_in[3:0]``   in
``scan_out[3:0]``               out
==============================  =====  ==============================================

``rsp{s}_grant`` may be asserted only while ``rsp{s}_valid`` is asserted. The top
asserts it in the same cycle in which it sees the head.

3 Event
=======

The event has the fields listed below.

=========  ==========  ====================================================
Bits       Field       Notes
=========  ==========  ====================================================
159:157    action      0 add, 1 modify, 2 delete, 3 execute, 4 clear book,
                       7 configuration, 5 and 6 rejected
156        side        0 bid, 1 ask
155:140    locate      0 to 511 valid, others rejected with status 2
139:108    price       unsigned ticks
107:76     quantity    unsigned
75:44      sequence    feed sequence, copied into the record
43:0       timestamp   not used past the entry register
=========  ==========  ====================================================

A configuration event (action 7) uses the locate field as listed below, and carries
64 bits of data as {price, quantity}, price in the upper half.

=========  ==========  ====================================================
Bits       Field       Notes
=========  ==========  ====================================================
155:152    target      0 DR, 1 top agent, 2 to 5 lanes 0 to 3, others status 6
151:144    register    register number (section 7)
143        write       1 write, 0 read
142:140    unused
=========  ==========  ====================================================

4 Record
========

The record has the fields listed below. Level 0 is the best level of a side, and an
empty level reads as price 0 and quantity 0.

=========  ==========  ====================================================
Bits       Field       Notes
=========  ==========  ====================================================
191:160    sequence    from the event
159:144    locate      event bits 155:140, also for configuration
143:141    action      from the event
140        side        from the event
139:137    status      see below
136        changed     level 0 of either side differs from before the event
135:128    zero
127:64     bid         level 0 of the bid side {price, quantity}
63:0       ask         level 0 of the ask side {price, quantity}, or configuration
                       read data
=========  ==========  ====================================================

The status codes are listed below. Records with status 2, 3 or 4, and
configuration records, carry changed 0. Records with status 2, 3, 4 and DR-side
status 6 carry zeros in bits 127:0. A configuration write returns zero data. An
action 5 or 6 returns status 4 whatever its locate.

======  ==========================  ==========================================
Code    Meaning                     Record bits 127:0
======  ==========================  ==========================================
0       ok                          level 0 of both sides after the event
1       level not found             level 0 of both sides, book unchanged
2       unknown locate              zero
3       no free book slot           zero
4       rejected action             zero
5       configuration done          bid zero, ask read data (zero on a write)
6       configuration error         zero
======  ==========================  ==========================================

4.1 Book semantics
------------------

A book holds LEVELS levels per side (3 as built, 4 in the accepted variant), sorted best
first: the bid side by descending price, the ask side by ascending price. Non-empty
levels come before empty ones. A level is empty when its quantity is 0, and every
price, including 0, is valid. The actions are as follows.

* Add: a quantity of 0 changes nothing. If a level has the price, its quantity is
  increased, saturating at 2^32-1. Otherwise a level is inserted at the first
  position that is empty or worse than the price, the worse levels shift down and the
  last is dropped. A price worse than every level of a full side changes nothing.
* Modify: the level with the price takes the new quantity. A quantity of 0 removes
  the level.
* Delete: the level with the price is removed, and the worse levels shift up.
* Execute: the quantity is subtracted from the level with the price. The level is
  removed when the quantity executed is at least the level's.
* Clear: both sides are emptied.

Modify, delete and execute of a price that no level holds return status 1 and change
nothing. The first event of a newly allocated instrument is applied to an empty book.

5 Lane request
==============

The lane request has the fields listed below (83 bits).

=========  ==========  ====================================================
Bits       Field       Notes
=========  ==========  ====================================================
82:80      action      0 to 4 events, 5 read-out beat, 6 write-in beat or commit,
                       7 configuration
79         side        event side; for action 6, 1 marks the commit
78:47      price       configuration and write-in: data bits 63:32
46:15      quantity    configuration and write-in: data bits 31:0
14:7       slot        book slot; configuration: register number
6:1        rob_slot    ROB slot; read-out: beat 0 to LEVELS-1; write-in: beat 0 to 2 LEVELS-1
0          new_book    start from an empty book; configuration: write
=========  ==========  ====================================================

6 Lane result
=============

The lane result has the fields listed below (138 bits).

=========  ==========  ====================================================
Bits       Field       Notes
=========  ==========  ====================================================
137:74     bid         level 0 of the bid side; read-out: beat bits 127:64
73:10      ask         level 0 of the ask side, configuration read data;
                       read-out: beat bits 63:0
9:4        rob_slot    ROB slot; read-out: beat number; commit: 0
3:1        status      as the record, and 7 for a read-out beat or a commit
0          changed
=========  ==========  ====================================================

Results with status 5, 6 or 7 carry changed 0. A configuration result carries
zero in its bid field, and zero in its ask field on a write or an error. The
changed bit of an event with the new-book flag compares level 0 after the event
with the empty book.

The stored book is 128 x LEVELS bits (384 in the released design, 512 in the
four-level derivative). Level L of side S lies at bits
64 (LEVELS S + L) + 63 down to 64 (LEVELS S + L) as {price, quantity}. Read-out beat
k carries book bits 128 k + 127 down to 128 k, so that with three levels beat 1
holds bid level 2 in its low half and ask level 0 in its high half. Write-in beat k
carries book bits 64 k + 63 down to 64 k, and goes to the ask side when k is LEVELS
or more. The DR never sends read-out beats of LEVELS or more or write-in beats of
2 x LEVELS or more. A lane answers a read-out beat of LEVELS or more with zero
data and the requested beat number. A lane takes a write-in beat's number from its
bits 2 to 0, so a write-in beat k of 8 or more acts as beat k mod 8, and with three
levels beats 6 and 7 change nothing. One migration puts 3 x LEVELS + 1 requests
forward on its stream (10, or 13 with four levels) and brings LEVELS + 1 results
back (4, or 5). With three levels the upper 64 bits of every macro word are written
as zero.

7 Configuration registers
=========================

Every register is 64 bits wide. An unknown register, or a write to a read-only
register, returns status 6. A read returns the register in record bits 63:0, and a
write returns zero there. Bits that a register does not list read as zero, and a
write ignores them. Counters wrap at their width. Where a register counts per
stream, it counts the stream on which the packet arrived.

7.1 DR (target 0)
-----------------

The DR's registers are listed below.

=======  ====================  ======  ======================  =====================================
Reg      Name                  Access  Reset                   Function
=======  ====================  ======  ======================  =====================================
0x00     id                    RO      0x4C44520000000001      identifies the DR
0x01     lane_enable           RW      0xF                     bits 3:0, lanes that allocation may choose
0x02     rebalance_control     RW      0                       bit 0 enables automatic rebalancing
0x03     rebalance_window      RW      1024                    bits 15:0, window in cycles, 0 acts
                                                               as 1
0x04     rebalance_threshold   RW      64                      bits 15:0, count difference that migrates
0x05     migrate               RW      0                       write: bits 8:0 locate, bits 17:16 lane,
                                                               on the packet's stream; read: bit 0
                                                               busy, bits 31:16 migrations completed
0x08     occupancy0            RO      0                       books allocated in lane 0, bits 8:0
0x09     occupancy1            RO      0                       lane 1
0x0A     occupancy2            RO      0                       lane 2
0x0B     occupancy3            RO      0                       lane 3
0x0C     dispatched            RO      0                       bits 31:0, events of actions 0 to 4
                                                               sent to a lane on this stream
=======  ====================  ======  ======================  =====================================

A write to ``migrate`` returns status 6 when a migration is open, the locate has no
book, the lane is the instrument's own, or the lane has no free slot. The lane may be
one that ``lane_enable`` excludes. Records completed in the DR, packets and migration
requests are not counted in ``dispatched``.

7.2 Top agent (target 1)
------------------------

The agent's registers are listed below.

=======  ====================  ======  ======================  =====================================
Reg      Name                  Access  Reset                   Function
=======  ====================  ======  ======================  =====================================
0x00     id                    RO      0x4C44540000000001      identifies the agent
0x01     scratch               RW      0                       64 bits
0x02     forwarded             RO      0                       bits 31:0, requests forwarded on this
                                                               stream
0x03     returned              RO      0                       bits 31:0, results returned on this
                                                               stream
=======  ====================  ======  ======================  =====================================

``forwarded`` counts every request on the stream's forward path: events, lane and
agent packets, and a migration's read-out, write-in and commit requests.
``returned`` counts every result on the stream's return path, including agent
results and migration beats. The packet that reads either register is not counted in
the value it returns.

7.3 Lane (targets 2 to 5)
-------------------------

The lane's registers are listed below.

=======  ====================  ======  ======================  =====================================
Reg      Name                  Access  Reset                   Function
=======  ====================  ======  ======================  =====================================
0x00     id                    RO      0x4C444C0000000001      identifies a lane
0x01     scratch               RW      0                       64 bits
0x02     applied               RO      0                       bits 31:0, events of actions 0 to 4
                                                               received, both streams, whatever
                                                               their status
0x03     stalls                RO      0                       bits 31:0, cycles in which a request
                                                               is held at issue by a full write
                                                               buffer and no request issues
0x04     dropped               RW1C    0                       bit 0 bid, bit 1 ask: an add met a full
                                                               side; a write clears the bits set in
                                                               data 1:0
=======  ====================  ======  ======================  =====================================

Packets and migration beats are not counted in ``applied``.

Register 0x04 exists in the 976.5625 MHz three-level build from release 1.5, where
it is added to the lane by a metal-only change (specification, section 18). In the
1,074.21875 MHz grade and in the four-level derivative it is unknown and returns
status 6.

A side's bit of ``dropped`` is set by an add with a non-zero quantity, of a price that
no level of that side holds, on a side whose LEVELS levels are all non-empty. This
covers both outcomes of section 4.1: the price is inserted and the last level is
pushed out, or the price is worse than every level and the add changes nothing.
Nothing else sets a bit. In particular an add to a side with an empty level, an add
to a price that a level holds, an add of quantity 0, modify, delete, execute, clear,
and a migration's read-out beats, write-in beats and commit leave it unchanged. An event with the
new-book flag is applied to an empty book and never sets it. A read returns the two
bits in data bits 1:0 and zero above, and ignores its own data field. A write
clears each bit that is 1 in data bits 1:0, ignores data bits 63:2, and returns zero
data with status 5. The record of
the event, and every other register, are the same as without the register.

8 Ordering and conflicts
========================

Where requests can meet on one address or resource, the outcome is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Events on one book in consecutive cycles
     - Each event is applied to the book as left by the one before it, in feed
       order, at one event per cycle.
   * - Events of the two streams on one lane in one cycle
     - The lane issues one per cycle, alternating between the streams. A stream
       whose head cannot issue gives its turn to the other. Each stream's order is
       kept.
   * - A read and a write in one bank in one cycle
     - The read goes ahead. The write waits in the bank's write buffer, and the
       read's data is corrected from the buffer and from W.
   * - A read and a write in different banks
     - Both proceed in the same cycle.
   * - A directory read and an allocation write on one macro
     - The write takes the cycle, and that stream's lookups wait one cycle. The
       two lookups behind the write and the event held at launch take the new
       entry if they have the same locate.
   * - Both streams allocating in one cycle
     - One allocation is made per cycle. The streams take turns, and the other
       waits one cycle. Each sees the occupancy left by the one before.
   * - A migration against events of the instrument
     - Events before the first one held at launch are applied in the old lane
       before the read-out. Held and later events are applied in the new lane.
   * - A migration against allocations
     - Allocations go on. One that finds no free slot stalls its stream until
       the migration frees its old slot.
   * - A configuration packet to the DR or the agent against traffic
     - It waits until its stream's ROB is empty, takes effect at dispatch (DR) or
       on arrival (agent), and holds the stream until its record retires. The
       other stream is not held.
   * - A configuration packet to a lane against traffic
     - It is a lane request and takes its place in the stream's order at that
       lane. It does not wait.
   * - Records of the two streams
     - Their relative order is free.
   * - Reset against traffic
     - Every event, request, result and record in flight is dropped.
   * - A lane's ``dropped`` register against events of that lane
     - Events and configuration packets of both streams take their place in the
       lane's issue order (one request per cycle), and each stream's order is kept
       (row above). A read of register 0x04 returns every bit set by the events of
       its own stream ahead of it, and none set by events behind it. A clearing
       write clears what those events set, and events behind it set bits again.
       Against events of the other stream, the lane issues the two streams' requests
       in an order that its ports do not show (a bank's write buffer or a full
       result queue can hold one stream), so the outcome is free, except that an
       event or a clearing write whose result left the lane before the read or
       write reached the lane's request port is always ahead of it (at the top, one
       whose record retired before the packet entered its decoder port). An event issued in the
       cycle just before a read, from either stream, is seen by the read. The
       register takes an event and a write in issue order, so the two never take
       effect in one cycle. Were they to, the set would win and the bit would stay
       set.
   * - Reset against the ``dropped`` register
     - Reset clears both bits, whatever events were in flight, so a read issued in
       the first cycle after reset returns zero (at the top, the first cycle in
       which the decoder port holds a credit, section 1.1).
