Surviving mutants after release 1.0, 24 December 2026
=====================================================

1 Survivors of the release
--------------------------

The release runs of 06afcde left seven mutants alive in the default draw,
within the bars at every level. Each was worked against the specification,
and a test was added to the design bench of its level where a behaviour at
the ports changes. The RTL is unchanged. Each new check was first seen to
fail on the mutation applied by hand to a scratch copy of the RTL.

======  ====  ==========================================================  ========================================================
Level   No.   Mutation                                                    Test, or reason for none
======  ====  ==========================================================  ========================================================
lane    92    bank macro 0 enabled for the other half's slots             none: an extra read, whose data is never selected; the
                                                                          ports differ only on ``rsp{s}_data`` while
                                                                          ``rsp{s}_valid`` is low, which the interface leaves
                                                                          undefined
lane    97    store enable taken for every book request                   ``full_rate``: read-outs and commits on one bank must add
                                                                          no issue stall (section 6.3)
DR      28    rebalancer's single vote inverted in the count              ``rebalance``: pairs of launches to one lane ahead of a
                                                                          majority book, which must move (section 7.3)
DR      100   stream 0 reads the directory for every event                none: the extra reads land only in the placement
                                                                          register of events that never use it, and every
                                                                          lookup or probe reads the directory again
DR      103   stream 1 probe granted during a directory write             ``rebalance``: an allocation whose directory write meets
                                                                          the first cycle of the probe; the move must happen
top     92    a lane packet takes a bank read                             ``forwarding``: a lane packet between writes of two
                                                                          books of one bank, in every lane and both streams
top     108   a lane answers write-in beats and drops the commit          ``migration``: 10 requests and 4 results per migration
                                                                          into every lane (interface specification, section 6)
======  ====  ==========================================================  ========================================================

2 Another draw
--------------

The same checks were run with ``--seed 2``, which draws other mutants. The
new survivors there were worked the same way. The tests added for them check
the stall count on fixed bank orders and on events between configuration
reads (lane), the ROB filling all 64 entries under withheld retire credits
and both streams' counts in the pair windows (DR), and the forwarding
patterns on books in the upper half of every lane (top). The survivors left
in that draw are listed below.

======  ====  ==========================================================  ========================================================
Level   No.   Mutation                                                    Reason
======  ====  ==========================================================  ========================================================
lane    19    stream 1's output queue fill count not reset                differs only while ``rst_n`` is low; equal at the ports
                                                                          after the 16-cycle minimum reset
lane    101   ``write_valid`` and ``write_store`` not reset               an event in flight may reach its book in the first reset
                                                                          cycle; books are not defined after a reset
DR      8     entry FIFO gate on an inverted clock                        not proved; the entry loads half a cycle early from a
                                                                          register that holds the same data all cycle
DR      16    stream 1 ROB result flag not reset                          needs a result in the last cycle of reset, when the
                                                                          lanes and crossbar hold nothing
DR      29    allocator slot 195 of lane 1 always looks used              caught since, by the ``fill`` run (section 4)
DR      99    stream 1 launch flag not reset                              its effect ends inside the minimum reset
top     2     automatic rebalance with no majority candidate (line 225)   caught since, by the ``rebalance`` run (section 4)
top     106   the same case (line 279)                                    caught since, by the ``rebalance`` run (section 4)
top     100   automatic migration taken as started by a register write    caught since, by the ``rebalance`` run (section 4)
top     17    clock into one DR entry FIFO gate inverted                  not worked
top     27    stream 0 ROB entry 56 set by a stale header flag            shows only after a reset of one cycle, which the
                                                                          specification does not allow
======  ====  ==========================================================  ========================================================

3 Result
--------

After the three bench changes were merged (0b662d6), ``signoff run
signoff/NAME.toml --only bench,coverage,mutants -j 4`` was run at every level,
each with its own output folder. Every item passed, with the figures below
(release 1.0 in parentheses).

====================  ===========  ==========  ==============  ==============
Level                 Lines        Branches    Mutants, all    Control
====================  ===========  ==========  ==============  ==============
``book_lane``         100%         100%        30/30 (30/30)   19/20 (18/20)
``dispatch_reorder``  100%         100%        30/30 (29/30)   19/20 (18/20)
``ledger_top``        100%         99.8%       30/30 (30/30)   20/20 (18/20)
====================  ===========  ==========  ==============  ==============

The DR's branch coverage rose from 99.6% to 100% with the pair windows. The
survivors left in the default draw are lane 92 and DR 100 of section 1. The
bench runs simulate in under one second at every level, and the bench check's
time is mostly the build of the bench. These tests came after release 1.0 and
are not in its sign-off runs.

4 Second round on the draw of seed 2
------------------------------------

Section 7.3 of the specification did not say what the rebalancer does when
the hottest lane holds no candidate. The frozen RTL starts no migration then,
because the hottest lane is chosen by count alone and its snapshot has no
candidate, and the specification now says so. The benches then gained these
checks (e2235c9): windows in which lane 2 is the hottest lane and its votes
cancel, from one stream and from both, and two windows of one cycle, must
start no migration (DR and top ``rebalance`` runs); a migrate write for a
book that was never allocated, sent 1 to 4 cycles after a window's end into
the probe, lookup, check and first read-out of an automatic migration, must
be refused with status 6 while the automatic migration completes (top
``rebalance`` run); and with lane 1 full, the book of slot 195 migrates out
and the next new book must take slot 195 (DR ``fill`` run).

After a last edit that dropped an unused task argument from the top bench,
the checks were run again on the merged benches (bench, coverage and mutants,
``-j 4``). The DR gives 100% of lines and branches and catches 30 of 30 and
19 of 20 in the default draw (DR 100 of section 1 is left). The top gives
100% of lines and 99.8% of branches and catches 30 of 30 and 20 of 20 in the
default draw, and 28 of 30 and 20 of 20 with seed 2 (90% and 90% before this
round). The two left at the top with seed 2 are 27 above and 17, a clock
inverted at the pin of a DR entry FIFO gate, which was not worked. The lane's
bench was not changed in this round, and the DR's draw of seed 2 was run by
the same checks before the last edit, leaving DR 8, 16 and 99 of section 2.
