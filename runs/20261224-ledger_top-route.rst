ledger_top route, ECO and final layout, 24 December 2026
========================================================

1 Runs
------

``make route-ledger_top final-ledger_top`` was run on a0d0cd8 with 8
threads, and ``make eco-ledger_top`` followed each later route. The top was
placed again first, because the partitions' timing views had changed since
the band runs of 23 December (section 3). The same call rebuilt the DR from
placement to its views, and wrote the lane's views again, because their
content stamps no longer matched the committed inputs (route.tcl, which
both partitions read, now sources band_layers.tcl). The DR's ECO repaired
18 slew violations, as before. Slack is sign-off's
(``--only slack,electrical,clocks``), on extracted parasitics with the
partitions timed by their Liberty views. The runs are listed below.

=======  =========  =========  ========  =====  =====  ======================================
Run      Setup SS   Hold FF    Overflow  DRC    Slew   Change
=======  =========  =========  ========  =====  =====  ======================================
route-1  +52.0 ps   +2.7 ps    3         0      17     band hooks, no repair after global
                                                       route
eco-1    +52.0 ps   +2.9 ps    3         0      0      scan_en slew repaired
eco-2    +47.2 ps   -1.2 ps    3         0      0      trunk nets renamed, so that their
                                                       wires are timed
eco-3    +27.7 ps   +4.5 ps    1         0      0      DR clock pin without its buffer
=======  =========  =========  ========  =====  =====  ======================================

Runs 1 and 2 timed the clock trunk without most of its wires (section 4),
so their hold figures read too well. In eco-3, hold is +14.2 ps at SS and
+8.4 ps at TT, setup is +176 ps at FF, and TNS is 0 at every corner. The
clock group passes with 10.6 ps of skew, 481 ps of latency at SS and a
clock slew of 24.5 ps. The design area is 144,162 um2, of which 834 um2
are the top's own 10,673 cells. The worst hold path at FF runs from a scan
port straight into a lane:

::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_lane1 (rising edge-triggered flip-flop clocked by clk)
                                            0.0045   slack (MET)

2 Global and detailed route
---------------------------

The route step's global route left 1 to 3 tracks of overflow, each one
track over a gcell in the merge and agent rows of the band (y = 198.9 to
201.8 um), where M2 keeps about half its tracks for rails and pin access:

::

    Total          5801257        329291            5.68%             1 /  0 /  1
    [INFO GRT-9011] Tightest area (167.6, 201.8) (169.9, 204.1) um: 115% of
    what detailed routing can fill; 0.6% of the die is above 100%.

Detailed routing cleared them in about 15 s, with no violation and no
antenna violation. The global-route estimate read -78.5 ps of setup on a
return path to the DR (``u_return0.return_valid`` to
``u_dispatch/rtn0_valid``), through three BUFx3 repeaters with 150 to
190 ps of slew. Extracted, every path meets setup, so that estimate was
not acted on.

3 Why the band run's zero overflow moved to 3
---------------------------------------------

The band runs 14 and 15 routed globally with no overflow, on copies of the
partitions' views made between 00:02 and 00:05. The settings and hooks of
route-1 are the same, and the LEF views are identical. The Liberty views
are not: the DR's ECO of 24 December and the lane's ECO rewrote them, so
the timing-driven placement of the top moved its merge and return cells a
little. The band's own record gives 0 to 5 tracks for such changes where
rows stand, and 3 is within that. The earlier GRT-0116 (713 nets across
619 tracks) came from a placement made before the band hooks were
committed.

4 Causes and fixes
------------------

The first sign-off run failed the slew limit at SS on the scan_en tree,
which the functional SDC holds at 0, so no repair of the flow sees it:

::

    fail slew/func/SS: 17 pins over; worst rebuffer43/A 0.3709 ns (at most 0.32)

The ECO stage stopped before its repair, because the band reserve's loop
variable overwrote the ECO's ``block`` when route.tcl was sourced at
global scope. The top's global route hook now runs route.tcl inside a
procedure of its own (flow/ledger_top/route_layers.tcl). The ECO then
inserts 17 buffers, resizes 21 to 23 cells and routes the changed nets
again, with no slew or capacitance violation left.

Each trunk net was named after the repeater that drives it (clk_trunk_3).
Its nodes in the SPEF (``clk_trunk_3:36``) then read as pins of that
repeater, with 160 warnings of the form
``pin clk_trunk_3:36 not found``, and the trunk was timed without most of
its wires. flow/ledger_top/clock_tree.tcl renames the nets after the
shared tree script. The latency at SS rose from 448 to 481 ps, and eco-2
showed a hold miss at FF on a decoder port, which reaches the DR with no
top cell on the way:

::

    fail hold/func/FF: -0.001181 ns (at least 0), dec0_event[44] to u_dispatch/dec0_event[44]

post_cts.tcl buffers a partition clock pin that is more than half a stage
early, and the DR was 9.6 ps early, so its pin got a BUFx4f of 13 ps at FF.
flow/ledger_top/post_clock_tree.tcl takes that buffer out again after the
repair. Hold on the decoder ports then gains about 13 ps and setup into the
DR loses about 19 ps at SS, where it had the most to spare.

5 Final files
-------------

The sign-off DEF, GDS with both partitions merged, and netlist without
taps and fill are ``build/ledger_top/final/ledger_top.def``,
``ledger_top.gds`` and ``ledger_top.v``, written by the ECO. The files of
the route step stand beside them as ``ledger_top.route.*``. The routed
picture is runs/pictures/20261224-ledger_top-route.png.

6 Open and not run
------------------

Sign-off's port_buffers item fails: 752 ports (dec*, ret* and the
partitions' scan ports) meet a partition pin with no buffer between. The
top sets DONT_BUFFER_PORTS because the partitions buffer their own ports,
but sign-off sees only their views. A buffer a port does not fit as the
floorplan stands. The DR's pins lie 2.0 um from the west and south die
edges, and the tap step removes any row piece shorter than 3 um, so no
row is left there. Even with rows, the 0.9 um strip beside the 324
decoder ports holds about 270 BUFx2, and the 1.0 um strip below the 388
retire ports about 350. This needs a decision on the margins or the port
plan, and changes the top's floorplan.

The project's flat timing script (scripts/flat_timing.tcl, run by hand
on the final netlists, sign-off's top SPEF and the partitions' ECO SPEFs
from the flow) meets setup at SS by 31.2 ps, but not hold:

======  ======  ========  =========  ================================================
Corner  Check   WNS (ps)  TNS (ps)   Worst path
======  ======  ========  =========  ================================================
SS      setup   +31.2     0          u_return0.return_valid to the DR's rebalancer
SS      hold    -27.7     -54.2      rst_n to u_reset.dispatch_rst_n
FF      hold    -19.7     -295.3     scan_in[5] to a lane's buffer_book register
======  ======  ========  =========  ================================================

Flat, the port budgets count from the mean arrival over every register,
and the partitions' 32,700 registers arrive well before the top's 820: on
the rst_n path the reference reads 406.5 ps at SS against 515.9 ps at the
top register. The lanes' clock pins arrive 272 to 282 ps at SS, and their
own reports give 186 ps of insertion, which puts their registers 45 to
55 ps ahead of the top's mean even by the views. post_cts.tcl adds one
BUFx4f to such a pin, which is far short of that. The partitions' clock
balance at the top therefore needs a decision before flat timing can pass,
and moving the DR later costs hold on the decoder ports (dec0_event[44]
misses by 14.8 ps at FF flat).

Hold at FF is met by 4.5 ps only by sign-off, on ports that reach a
partition pin directly. The flow's own final report, with both corners in
one session, reads +1.2 ps, because its port budgets count from a
reference pin chosen at SS. The build targets take the ECO only for the
levels in FLOW_ECO_LEVELS, which holds the partitions alone, so
``make signoff`` still writes the top's final files without it. Sign-off's drc, lvs,
antenna, power and parasitics checks were not run here; the flow's
check_antennas found no violation after the ECO.
