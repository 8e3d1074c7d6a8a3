Top agent traffic counters in the top testbench, 27 December 2026
=================================================================

1 The fault
-----------

The top testbench of 938ff96 passed every run with the top agent's ``forwarded``
counter reset to all ones in place of zero (``rtl/top/config_agent.sv``, line 93,
changed by hand in a scratch copy of the RTL). Every read of ``forwarded`` was
accepted from the events and lane packets ahead of it up to that figure plus the
stream's agent and DR packets, and the agent packets ahead of a read already
filled the one count that the fault takes away. b45b261 bounds each read below by
the events, lane packets and agent packets ahead of it, and reads both counters
exactly after a reset with both streams idle, at the start of the config run and
the end of the reset run. The RTL is unchanged.

2 Runs at b45b261
-----------------

The twelve runs of the top testbench were run with the simulator, four-state, on
the RTL, with the cell models of the kit for the clock gates, one simulation per
run. ``make bench-ledger_top`` ran the sign-off command's lock, design, bench,
coverage and mutants groups at the top of each build.

=====================================  ==============================================
Design                                 Result
=====================================  ==============================================
976.5625 MHz, three levels             12 of 12 pass
1,074.21875 MHz, at 0.9309 ns          12 of 12 pass
Four levels                            12 of 12 pass
Patched metal-only copy (eco/dropped)  12 of 12 pass
``forwarded`` reset to all ones        9 fail; migration, backpressure and
                                       rebalance pass
``returned`` reset to all ones         config and reset fail, 10 pass
=====================================  ==============================================

Excerpts of the faulty runs' logs::

    smoke:  ERROR cycle 533: stream 0 record 89 (target 1 register 02): field at bit 0 is 76, not 77 to 77
    config: ERROR cycle 293: stream 0 forwarded counter reads ffffffff after reset, not 0
    config: ERROR cycle 305: stream 0 returned counter reads 0 after reset and one read, not 1

Excerpt of the sign-off command's report at the 976.5625 MHz top (the
1,074.21875 MHz and four-level tops read the same figures)::

    PASS  bench        15 of 15 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 41 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 193 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release

Not run: the twelve runs on the final netlists (``make checks``), since no whole
run was made at this commit. No layout was made, so this record has no picture.
