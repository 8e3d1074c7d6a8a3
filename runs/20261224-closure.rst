Closure on clock gates, three levels and the 54% outlines, 24 December 2026
===========================================================================

1 Clock gates
-------------

Every wide register group that loads together was moved behind the wrapper
``clock_gate`` (specification, section 2.3): 32 gates per lane and 16 in the
DR. Synthesis at SS (``make synth-*``) gave the counts below. The registers are
unchanged, and the hold muxes in front of them are gone.

====================  ==============  ==============  =========
Level                 Cells before    Cells after     Registers
====================  ==============  ==============  =========
``book_lane``         28,198          21,078          6,478
``dispatch_reorder``  30,883          27,311          6,818
====================  ==============  ==============  =========

The lane, DR and top benches passed on RTL, the four-state simulation passed
with the kit's cell models, and the lane's synthesized netlist was proved
equal to its RTL with the gates read as enables. The lane's coverage stayed at
100% of lines and branches and its mutants at 29 of 30 and 18 of 20. Built
through route on the outlines of section 9 (run size-1), the lane closed at
+23.5 ps setup and +10.3 ps hold and the DR at +27.8 ps and +14.7 ps by the
flow's own estimate.

A review of the gating plan showed five faults (design review, G1 to G5). The
two of most weight: the SRAM clock hook could hang a macro below a gate, and
the shift mode's clock report crashed on every gated register, because with
``scan_en`` held at 1 static timing passes no edge through the kit's gate.
Both were mended before the layouts below were built. The four-state
simulation now checks every gate's latch input; with ``scan_en`` unknown it
failed with 174,730 unknown values, and with ``scan_en`` at 0 it passes.

2 Price levels and cell counts
------------------------------

Each level was synthesized and placed with the gates in, at LEVELS = 4 (run
size-1, e67577b) and LEVELS = 3 (run size-2, 229faa7 with the level count
set to 3), and its standard cells were counted on the placement after repair
by ``scripts/cell_count.tcl``, without taps, fillers, macros or partitions:

::

    book_lane          4 x  24439 cells (6478 flops, 32 clock gates) =   97756
    dispatch_reorder   1 x  31091 cells (6818 flops, 16 clock gates) =   31091
    ledger_top         1 x   5477 cells (820 flops, 0 clock gates) =    5477
    total                                            134324

    book_lane          4 x  21253 cells (5966 flops, 32 clock gates) =   85012
    dispatch_reorder   1 x  30454 cells (6690 flops, 16 clock gates) =   30454
    ledger_top         1 x   5505 cells (820 flops, 0 clock gates) =    5505
    total                                            120971

LEVELS = 3 comes nearest the planned 117,000 cells and was set in f16371d.
The specification's section 14 gives the corrected planned size per level.

3 Outlines and the floorplan check
----------------------------------

On the outlines of the first pass, the placement of the netlist with three
levels held 52.4% of the lane's core and 51.2% of the DR's. With its tolerance
cut from 3 points to 1, the floorplan check failed both:

::

    FAIL book_lane utilisation: 52.4% of 31098 um2 (target 54% within 1 point)
    FAIL dispatch_reorder utilisation: 51.2% of 14880 um2 (target 54% within 1 point)

From that placement (lane 3,758 um2 of cells, DR 4,710 um2, taps at 0.30% and
0.71% of the core) the outlines at 54% are lane 166.0 x 186.6 um and DR
39.0 x 385.2 um, and the top's square die is 405.48 um. Placed on them, both
partitions hold 53.9% and the check passes.

4 The top's route at the new outline
------------------------------------

The first build on the new outlines (run outline-1) left violations at the
DR's east edge, all between y = 182 and 220 um, where its spine pins are,
and the final report stopped on the shorts:

::

    [WARNING DRT-9910] 37 violations are left after 6 rounds; this layout does not close.
    [ERROR RCX-0577] 9 faults of the layout; no parasitics are kept.

The top's M6 straps had moved against the spine's pin rows, since the
partitions are shorter. Setting their offset from the placed south lanes, to
the phase of the first clean layout, left 46 violations (run outline-2), all
still at x = 45.4 um. The database showed the cause: a VDD M5 strap of the top
at x = 45.49 to 45.61 um, 0.16 um east of the DR's edge at 45.34 um, with
every M6 strap of the channel ending on it, so the pins' M6 and M7 exits had
no room. On the first pass's outline the DR's edge was at 46.34 um and the
nearest strap 3.34 um clear. The top's M5 offset is now set from the DR's
east edge to keep that 3.34 um, and the top routed clean (run outline-3):

================================  ===========  ===========  ===========
Figure                            outline-1    outline-2    outline-3
================================  ===========  ===========  ===========
Violations after detailed route   37           46           0
Shorts                            5            13           0
================================  ===========  ===========  ===========

The flow's own estimate after the ECO was then lane +4.7 ps setup and
+10.2 ps hold, DR +42.9 ps and +9.5 ps, and top +3.7 ps and +10.5 ps. Every
clock report passed in both modes and at every corner, and counted all
registers in the shift mode.

5 First make signoff from a clean checkout
------------------------------------------

Commit 0f63b6f was cloned into an empty folder and ``make signoff JOBS=8
FLOW_CORES=8 SIGNOFF_ARGS=--record`` was run there with an empty home folder
(run clean-1). The build took about 20 minutes and the three sign-off runs
about 50. Both partitions failed on one check, and the top on its levels
check, which reads the partitions' verdicts:

::

    ERROR rtl          0 of 1 items passed, 53 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    SIGNOFF FAIL book_lane (not signed off): 26 passed; failed: rtl
    SIGNOFF FAIL dispatch_reorder (not signed off): 26 passed; failed: rtl
    SIGNOFF FAIL ledger_top (not signed off): 27 passed; failed: levels

Every gated entry was an element of an unpacked array written by a process on
its own gated clock, which reads as a memory with one write port per clock,
and the rtl check could not map it. Each entry is now a register of its own
behind a net array (98b31aa); on layouts of that RTL the rtl and equiv checks
pass at both partitions. All other checks passed in clean-1, and so did
``make checks``: scan shift through every chain, the four-state simulation
(48 control signals and 144 gate enables), flat timing (setup +20.2 ps at SS,
hold +15.1 ps at SS and +8.2 ps at FF), SLVT share, clock reports and the
floorplan check. Its main figures are below.

====================  =========  =========  =========  =========  ==========
Level                 Setup SS   Hold FF    IR drop    Util.      Power
====================  =========  =========  =========  =========  ==========
``book_lane``         +13 ps     +9 ps      0.75%      55.1%      52.5 mW
``dispatch_reorder``  +52 ps     +14 ps     0.73%      60.1%      74.0 mW
``ledger_top``        +19 ps     +10 ps     1.27%      86.1%      288.1 mW
====================  =========  =========  =========  =========  ==========

The power is that of the sign-off workload. Before the clock gates it was
60.0 mW (lane), 76.9 mW (DR) and 320.7 mW (top, with its partitions), in the
second pass's runs. The change holds both the gates and the smaller book of
three levels, and these runs do not separate the two. Most of each
partition's power is in its macros (46.1 and 63.4 mW in these runs).

6 Second make signoff from a clean checkout
-------------------------------------------

Before this run the decoder inputs of the DR were given their own hold round
to 15 ps, the top's clock tree a buffer for each 15 ps that a partition's clock
pin is early (run record of the decoder input margin, this day), and the top's
ECO a setup round to 20 ps on the configuration agent's paths. Commit f8259e9
was cloned into an empty folder and ``make signoff JOBS=8 FLOW_CORES=8
SIGNOFF_ARGS=--record`` was run with an empty home folder (run clean-2, 96
minutes). It ended with SIGNOFF PASS at every level and ``make checks``
passing:

::

    SIGNOFF PASS book_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ledger_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SS    func   setup       25.6        0.0  PASS
    FF    func   hold         9.8        0.0  PASS

The lock check was not applicable, since no locked files lie beside a clean
clone, and the record check wrote the figures into ``runs/signoff.csv``
instead of comparing them. The main figures are below.

====================  =========  =========  =======  =======  ========  ===========
Level                 Setup SS   Hold FF    IR drop  Util.    Power     Mutants
====================  =========  =========  =======  =======  ========  ===========
``book_lane``         +20.0 ps   +10.2 ps   0.73%    55.2%    52.6 mW   30/30 18/20
``dispatch_reorder``  +54.3 ps   +8.4 ps    0.73%    59.9%    73.7 mW   29/30 18/20
``ledger_top``        +15.3 ps   +9.8 ps    1.27%    86.1%    287.9 mW  30/30 18/20
====================  =========  =========  =======  =======  ========  ===========

Flat timing gave setup +25.6 ps at SS and hold +32.6 ps at SS and +9.8 ps at
FF in both modes. Coverage by the design benches was 100% of lines at every
level, and 100%, 99.6% and 99.8% of branches.

7 The beat selects after clean-2
--------------------------------

CI on f8259e9 then failed: the equivalence of the lane's placed netlist with
its RTL was inconclusive, because with three levels a read-out beat select
and a write-in beat select could pass the end of their vectors, which gives
an unknown in the RTL. Commit 0b5c23e pads both to four beats; synthesis no
longer warns, both partitions' netlists are proved equal to their RTL, and
the benches and the four-state simulation pass. That change alters the lane
and the DR after clean-2, so the closing run was repeated on it (section 8).

8 Third make signoff, on the frozen RTL
---------------------------------------

Commit da6e15b (RTL as frozen at 0b5c23e; after it only a comment in the
top's flow configuration and documents changed) was cloned into an empty
folder and ``make signoff JOBS=8 FLOW_CORES=8 SIGNOFF_ARGS=--record`` was
run there (run clean-3, 73 minutes: 5 for the layouts, 58 for the three
sign-off runs, 10 for ``make checks``). It ended with SIGNOFF PASS at every
level, and ``make checks`` passed:

::

    SIGNOFF PASS book_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch_reorder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ledger_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FF    func   hold         6.3        0.0  PASS
    SS    func   setup       26.6        0.0  PASS

The main figures are below, beside those of clean-2.

====================  ===================  ===================  =======  =======  ========  ===========
Level                 Setup SS (clean-2)   Hold FF (clean-2)    IR drop  Util.    Power     Mutants
====================  ===================  ===================  =======  =======  ========  ===========
``book_lane``         +29.0 ps (+20.0)     +4.9 ps (+10.2)      0.74%    55.1%    52.4 mW   30/30 18/20
``dispatch_reorder``  +38.7 ps (+54.3)     +3.9 ps (+8.4)       0.73%    59.7%    73.8 mW   29/30 18/20
``ledger_top``        +24.8 ps (+15.3)     +8.2 ps (+9.8)       1.27%    86.1%    287.6 mW  30/30 18/20
====================  ===================  ===================  =======  =======  ========  ===========

The worst path of each class is listed below.

==============  ===================================================================  ========
Level, class    Path                                                                 Slack
==============  ===================================================================  ========
lane, setup SS  ``u_output.response_data[140]`` to ``rsp1_data[2]`` (output budget)  +29.0 ps
lane, setup SS  ``rsp1_grant`` to ``u_output.store_read[1][1]`` (input budget)       +37.0 ps
lane, hold FF   ``scan_in[1]`` to ``u_store.g_buffer[1].book[162]``/SI               +4.9 ps
DR, setup SS    ``u_rebalancer.hot_lane[1]`` to ``u_rebalancer.state[0]``            +38.7 ps
DR, hold FF     ``dec1_event[61]`` to ``g_stream[1].u_entry.entry_data[17]``         +3.9 ps
top, setup SS   ``dec0_event[70]`` to ``u_dispatch/dec0_event[70]``                  +24.8 ps
top, hold FF    ``u_dispatch/fwd0_req[16]`` to ``u_forward0.request[16]``            +8.2 ps
flat, setup SS  func mode, across the levels                                         +26.6 ps
flat, hold FF   DR ``fwd_req[16]`` to the top's ``u_forward0.request[16]``           +6.3 ps
==============  ===================================================================  ========

Setup gained at the lane and the top and lost 15.6 ps at the DR, whose
worst path is now the rebalancer's vote, not a port. Hold at FF fell at
both partitions, and in each the worst paths are input ports timed against
their budgets. In the DR they are the decoder inputs, which the tree stage
repairs alone to 15 ps on placement estimates
(``LEDGER_DECODER_HOLD_MARGIN``): the flow's own timing on the routed
database read 4.8 ps and sign-off 3.9 ps, so routing takes about 10 ps from
them. In the lane they are ``scan_in[1]`` and request data bits (4.9 to
8.2 ps), whose registers lie on gated branches with clock 18 ps behind the
mean arrival that the budgets count from; the flow repairs them to 10 ps on
placement estimates and read 6.2 ps after routing. Every margin is met, with
the 8 ps hold uncertainty on top. A hold round on the routed database of each
partition, as the top's ECO has, would restore about 10 ps. At the decoder
inputs each picosecond of hold costs about 2.5 ps of the top's setup on the
same bits (run record of the decoder input margin), which the top's 24.8 ps can carry for
about 5 ps more hold. That round was not built, and the margins are listed
as open in the README.

The DR's placement utilisation by the floorplan check is 54.8% (53.9% in
clean-2) and the lane's 53.9%, both within a point of 54%. Coverage by the
design benches was 100% of lines at every level and 100%, 99.6% and 99.8% of
branches, and the sign-off workload gave 52.4 mW per lane, 73.8 mW in the DR
and 287.6 mW at the top.
