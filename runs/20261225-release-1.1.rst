======================================
Release 1.1: SRAM clock gates at size
======================================

Release 1.1 gates every SRAM clock pin to the cycles of its accesses
(specification, section 2.4), measures power on full-rate windows of the design
benches (section 11), and restores hold at FF in both partitions to more than
10 ps. This record gives the clean build, the top's rebuild, the release runs and
the figures before and after. The baseline is ``runs/20261224-power-baseline.rst``
and the trial builds are ``runs/20261224-gates-trials.rst``.

1 Builds
========

Commit 6792639 was cloned beside the locked benches into an empty folder, with an
empty build folder, and ``make signoff JOBS=8 FLOW_CORES=8 SIGNOFF_ARGS=--record``
ran there from 22:54 to 00:26 UTC on 24 and 25 December 2026 (run clean-4, 92
minutes). It ended with exit 0::

    SIGNOFF PASS book_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ledger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make checks`` passed: flat timing (setup +43.9 ps at SS, hold +21.2 ps at SS
and +6.7 ps at FF in both modes), the scan shift simulation of every chain (4, 4
and 24), the four-state simulation (48 control signals, 144 register gate enables
and 48 SRAM gate enables known for 1,234 cycles), the SLVT share (lane 5.5%,
DR 1.4%, top 6.5%), the clock reports and the floorplan check (lane 54.0%
and DR 54.6% of the core at placement, channels 11.976 um at the widest).

The first lines of the run's log come from the processes of a stopped earlier
attempt in the same folder, which failed at once and wrote nothing that the run
used; every stage was then built by this run, and its equivalence, gate
simulation and LVS checks passed. The top's hold at FF was +6.7 ps, on a path
between two of its own registers::

    Startpoint: u_agent.result_data[1][16]$_DFFE_PP_
    Endpoint:   u_agent.result_data[1][45]$_DFFE_PP_
    slack (MET) 0.0067   (func and shift, FF)

That is below release 1.0's +8.2 ps, so the top's ECO gained a hold round between
its own registers to a 12 ps margin (commit 0481de6). Commit 0481de6 was pulled
into the same checkout, and the flow's content stamps rebuilt the top from its ECO
stage alone; the partitions' stages were found up to date. The top's sign-off was
then run again with ``--record``, and ``make checks`` again, from 00:27 to 01:10
UTC (43 minutes)::

    SIGNOFF PASS ledger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    hold at FF +8.8 ps; flat timing setup +43.9 ps (SS), hold +21.2 ps (SS), +8.3 ps (FF)

The partitions' sign-off reports of clean-4 stand. No whole ``make signoff`` from
an empty folder was run on 0481de6 or later.

2 Release runs
==============

The sign-off record (``runs/signoff.csv``) renewed by these runs was committed as
712fee4, and the checkout was brought to it. ``make flow-build`` there took 7
seconds and ran no stage, since the commits after 0481de6 change documents and run
records only. Each level was then run with ``signoff run signoff/NAME.toml
--release -j 8 --out build/release/NAME``, one after another, on 25 December 2026::

    01:11  SIGNOFF PASS book_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults         (10 min)
    01:22  SIGNOFF PASS dispatch_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (12 min)
    01:34  SIGNOFF PASS ledger_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (37 min)

Each run passed the lock check against the locked limits and benches (``PASS lock
3 of 3 items``) and the record check against ``runs/signoff.csv``. The top's levels
check read the partitions' release reports. CI (``make ci``) passed on a clean
clone of 712fee4 with an empty home folder in 10.1 minutes.

3 Timing
========

The worst slack of each level at the release is listed below, with release 1.0's
(clean-3) beside it. Setup is at SS in the func mode; hold is the worst of both
modes at FF.

================  ==============  ==============  ==============  ==============
Level             Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
================  ==============  ==============  ==============  ==============
book_lane         +29.0           +35.0           +4.9            +11.2
dispatch_reorder  +38.7           +59.2           +3.9            +14.9
ledger_top        +24.8           +33.3    +8.2            +8.8
flat              +26.6           +43.9   +6.3            +8.3
================  ==============  ==============  ==============  ==============

The worst paths of release 1.1 at each level are these::

    book_lane         setup SS  rsp1_grant (port) to the output queue head        +35.0
    book_lane         hold FF   rsp1_grant (port), shift mode                     +11.2
    book_lane         hold FF   u_issue.issue_read to u_update.read_request[7]    +15.8 (func)
    dispatch_reorder  setup SS  rtn0_result[7] (port)                             +59.2
    dispatch_reorder  hold FF   dec0_event[108] (port), both modes                +14.9

The two paths that set release 1.0's partition hold were read again on the
release 1.1 layouts, by sign-off's own timing script at FF with an added report::

    release 1.0  scan_in[1] to u_store.g_buffer[1].book[162]/SI          +4.9
    release 1.1  scan_in[1] to u_store.g_buffer[0].book[142]/SI          +29.6  (the chains were stitched anew)
    release 1.0  dec1_event[61] to g_stream[1].u_entry.entry_data[17]    +3.9
    release 1.1  dec1_event[61] to g_stream[1].u_entry.entry_data[17]    +22.6  (minimum 8 ps)

Hold was restored at its causes. The DR's decoder inputs take a minimum of 8 ps,
the least that the top's input buffer and wire gave at FF on the release 1.0 top
(10.6 ps), and their repair margin rose by the same 8 ps, so that they keep
release 1.0's buffers. The lane's grants take 20 ps, since each is launched by a
register of the top's return station and reached the lanes' pins at least 64 ps
after the top's mean arrival. Each partition's ECO repairs setup on its routed
database and then hold on its inputs to 18 ps and on its register paths to 14 ps.
The top's decoder setup did not pay for it: the decoder group reads +47.9 ps at
SS in the third trial and +42.9 ps at the release, against +24.8 ps in release
1.0. The enable of the ROB's bid and ask write gates, which starts at
``rtn{s}_valid`` (design review, S2), meets setup at SS by +71.3 ps at the worst
(``g_stream[1].u_reorder.u_ask.u_write_gate``), and the directory gates by
+102.0 ps.

In the lane the SRAM clock pins are clocked 23 to 55 ps after the mean of its
registers at SS (release 1.0: 10 to 39 ps), because the gates beside the far
macros hang on leaf nets up to 94 um away. In the DR they are clocked from 5 ps
before to 6 ps after the mean (release 1.0: 18 to 27 ps after). Sign-off's clock
skew over the lane's clock pins rose from 27.9 to 44.7 ps, and its port skew,
clock latency and slew checks passed.

4 Power
=======

Power is at TT on each level's window of section 11 of the specification, with
the specification's fixed 3 mW per ``fakeram7_64x256`` and 2 mW per other macro.
The top's figure counts each partition instance at its own level's figure. The
figures before are release 1.0's layouts (``runs/20261224-power-baseline.rst``),
those after are release 1.1's. Figures are in mW.

================  ==========  ========  ========  ========
Level             Workload    1.0       1.1       Change
================  ==========  ========  ========  ========
book_lane         full rate   54.35     41.92     -22.9%
book_lane         smoke       52.45     32.69     -37.7%
dispatch_reorder  full rate   76.58     71.25     -7.0%
dispatch_reorder  smoke       73.80     42.62     -42.2%
ledger_top        full rate   299.05    243.86    -18.5%
ledger_top        smoke       287.63    177.33    -38.3%
================  ==========  ========  ========  ========

The breakdown of each partition at full rate is listed below.

================  =====  =====  ==========  =============  =====  =======  ====
Level             Total  Clock  Sequential  Combinational  Macro  Leakage  IR %
================  =====  =====  ==========  =============  =====  =======  ====
book_lane, 1.0    54.35  1.63   3.87        2.63           46.21  1.05     0.74
book_lane, 1.1    41.92  1.59   3.94        2.61           33.77  1.06     0.18
DR, 1.0           76.58  2.84   6.82        3.26           63.66  1.30     0.73
DR, 1.1           71.25  3.07   6.95        3.84           57.39  1.30     0.71
================  =====  =====  ==========  =============  =====  =======  ====

The lane's macro clock pins fell from 22.2 to 9.8 mW. Its window carries 0.816
events per cycle, 1.6 times its share of the block's rate, and each event reads
two of the eight macros and writes two, so the macros are clocked in about 41% of
the cycles. At its share of 0.5 events per cycle they would be clocked in about a
quarter. The DR's ROB ports are accessed in nearly every cycle at one event per
cycle per stream (design review, S3), so only the directory's gates close there,
in about half of the cycles. On the smoke runs, which are mostly idle, the lane
falls by 37.7% and the DR by 42.2%.

The smoke figures of release 1.1 come from ``signoff run --only power,ir`` with a
copy of each configuration whose ``[power]`` section names ``test=smoke`` (for the
top, the whole ``test=workload`` run), each with its own output folder. The top's
smoke figure was formed by hand from its own logic on that run and the
partitions' smoke figures, as in the baseline.

No register group was gated in this release. The baseline showed the DR's
allocator at 1.27 mW for its 1,073 registers, of which the 1,024 free-map bits are
a part, and gating them would save at most about 1.5% of the DR's figure.

5 Not run
=========

The DRC was drawn only with sign-off's own sample at each level; no other seed was
run on these layouts. The abstract-timing table of partition views against flat
timing was not made on these layouts. The power of the lane at exactly its share of 0.5 events
per cycle was not measured, because no window of its locked bench carries it.
