Sign-off at every level, second pass, 24 December 2026
======================================================

1 Runs
------

The whole sign-off command was run once more at each level, one level at a
time, with ``--record``. The top was rebuilt three times on the partitions'
unchanged databases before its run, to mend the LVS, DRC and IR-drop misses of
the first pass and two hold misses that the rebuilds brought out. The runs are
listed below.

=====================  =========  ==========  ========  ========  =======  =================
Level                  Commit     Verdict     Setup SS  Hold FF   IR drop  Time (cores)
=====================  =========  ==========  ========  ========  =======  =================
``book_lane``          1628bfb    PASS (27)   +24.3 ps  +3.3 ps   0.33%    26 min (4)
``dispatch_reorder``   0bd9169    PASS (27)   +67.1 ps  +18.4 ps  0.76%    15 min (6)
``ledger_top``         d1e42eb    PASS (29)   +1.8 ps   +8.6 ps   1.28%    41 min (8)
=====================  =========  ==========  ========  ========  =======  =================

The lane's figures equal those of its first pass, since only its GDS copy for
the top changed (section 2). The DR's run is the first with the testbench of
twelve runs, which catches 29 of 30 and 18 of 20 mutants (21 and 13 before)
and reaches 100% of lines and 99.7% of branches. The top's hold at SS is
+47.6 ps and at TT +23.0 ps, setup at FF is +160 ps, and the clock group
passes with 28.0 ps of skew, 495 ps of latency at SS and a clock slew of
27.7 ps. Flat timing (``make flat-timing``, on the parasitics of these three
runs) gives setup +42.9 ps at SS, and hold +12.6 ps at SS and +8.2 ps at FF,
in both modes. ``make checks`` passed: floorplan, clock reports, scan shift
through all 24 chains of the top, four-state simulation and SLVT share.

2 LVS and DRC: via cells of one name
------------------------------------

The first pass found the lane in the top's GDS not drawn as in its library,
and 38 markers of M6.AUX.3 (M6 may not bend) in the top. A comparison of the
cells that the lane's and the DR's GDS share found one that differs in shape:

::

    VIA_VIA56_1_2_66_58   lane  M6 box (-208,-112;208,112)
                          DR    M6 box (-208,-184;208,184)

The power grid generator names its vias by cut array, so both levels define
``VIA56_1_2_66_58`` with different M6 enclosures. KLayout joins cells of one
name when the top's stream reads both GDS files, so the lanes were drawn with
the DR's taller via. The first marker, (285.98, 54.42) in ``u_lane3``, is the
lane's point (116.23, 143.98), where the lane's DEF places this via.

A new stage, ``gds-<partition>`` (``flow/common/gds_names.py``), writes each
partition's GDS again with its via cells under the level's name (14 cells in
each partition). Sign-off, the top's merge and the hand-off read that copy.
With it, LVS and DRC passed:

::

    PASS  lvs          7 of 7 items passed, 887 s
    PASS  drc          3 of 3 items passed, 2428 s
            note: the deck ran on 337 of the die's 1681 windows; --seed draws others

3 IR drop
---------

The first pass read 2.61% on VDD and 2.36% on VSS against the top's 2% share,
worst at the centre of ``u_lane0`` (141.318, 306.246). The drop analysis
models a hardened block as one node at its centre, tied to the centre of each
of its pin shapes, and the lane's M6 pin straps run its full width. So each
lane's whole current (86 mA) entered the top's grid at the middle of its 30
M6 straps, and the sign-off's current file showed the M8 to M9 vias carrying
it only near x = 128 to 150 um and 308 to 330 um. The lanes whose centre lay
1 um from a top M7 strap read 2.0%, those 3 um from one 2.6%.

A trial on the top's floorplan, with the same analysis and the partitions'
powers of their own runs, reproduced 2.61% and 2.36% and gave the figures
below.

====================================  ========  ========
Top straps                            VDD       VSS
====================================  ========  ========
M7 10.88 um, M8 20 um (first pass)    2.61%     2.36%
M7 1.088 um wide                      2.52%     2.22%
M8 every 10 um                        2.10%     1.91%
M7 every 5.44 um                      1.76%     1.64%
M7 every 5.44 um, M8 every 10 um      1.28%     1.23%
====================================  ========  ========

The top's pdn hook (``flow/ledger_top/pdn.tcl``) sources the common grid and
adds a second set of M7 and M8 straps half a pitch from the first, which
leaves the partitions' grid and placement as they were. The routed top read
the trial's figures:

::

    PASS  ir           2 of 2 items passed, 452 s
    Percentage drop  : 1.28 %     (VDD, 8.96 mV)
    Percentage drop  : 1.23 %     (VSS)

4 Hold at FF
------------

Each rebuild of the top missed hold at FF by less than 1.1 ps, where the
flow's own timing had left margin. The rebuilds are listed below, with
sign-off's slack (``--only timing,layout,lvs`` for the first two).

=====================  =========  ========  ========  ==========================================
Run                    Commit     Setup SS  Hold FF   Change
=====================  =========  ========  ========  ==========================================
ledger_top-grid-1      1628bfb    +5.6 ps   -0.2 ps   renamed partition vias, doubled M7 and M8
ledger_top-grid-2      6ae061c    +1.8 ps   -1.1 ps   DR forward paths repaired after the tree
ledger_top-signoff-2   d1e42eb    +1.8 ps   +8.6 ps   hold round in the top's ECO
=====================  =========  ========  ========  ==========================================


* After the grid change, sign-off read ``u_dispatch/fwd1_req[78]`` to
  ``u_forward1.request[78]`` at -0.2 ps (3 endpoints), where the flow's
  extracted timing read +5.7 ps. The DR's clock pin is about 10 ps ahead of
  the mean, and these paths have almost no wire. A repair after the tree to
  15 ps put 47 hold buffers on them, but routing took up to 10 ps back, and
  sign-off then read ``fwd1_req[74]`` at -1.1 ps (+4.5 ps by the flow).
* The top's ECO now has a hold round on the routed database
  (``flow/ledger_top/eco.tcl``): the paths from the DR to the forward
  registers to 12 ps, 313 hold buffers. Let loose on every register path, the
  same repair put 637 buffers on 38 endpoints and broke the slew limit on two
  return paths, so every other start point is held out.
* Flat timing then read ``scan_in[3]`` into ``u_lane0`` at -1.1 ps at FF.
  It counts the scan inputs' budget from the mean over every register, about
  48 ps ahead of a lane's registers, where the views left about 20 ps. The
  same round repairs the paths from ``scan_in[0]`` to ``[19]`` to 40 ps, 28
  buffers on 16 endpoints.

5 Open and thin
---------------

* Setup at SS on the top is met by 1.8 ps, on the decoder input
  ``dec0_event[123]`` into ``u_dispatch``. The lane's hold at FF
  is met by 3.3 ps, and flat hold at FF by 8.2 ps.
* The DRC deck ran on a sample of 337 of 1,681 windows. Other draws
  (``--seed``) were not run.
* The top's coverage and mutants passed with the full top testbench as an
  extra bench. At a release only the design's own bench counts, which was the
  compact rate testbench (84.6% of branches, 19 of 30 mutants). The full top
  testbench has since become the design's bench (section 7).

6 Report lines
--------------

The top's last lines, as printed:

::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_round_trip_cycles=9 bench_event_to_record_cycles=15 bench_events_per_cycle=2
      ... setup_slack_ns=0.001842 hold_slack_ns=0.008554 timed_endpoints=6558 exceptions=2
    SIGNOFF PASS ledger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

7 Top sign-off with the full top testbench
------------------------------------------

At a release only the design's own bench counts for coverage and mutants, so
the full top testbench (twelve runs, with workload on 16 retire credits
added) became the top's design bench on 6d6d415, and the rate testbench its
extra bench. The whole run was made again with ``--record`` on c3059f7, on
the same layouts. It passed in 36 minutes on 8 cores, with the same slack,
IR drop and goals, and 320.7 mW from the new workload:

::

    PASS  coverage     3 of 3 items passed, 335 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  drc          3 of 3 items passed, 2162 s
    SIGNOFF PASS ledger_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

