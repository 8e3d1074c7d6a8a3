ledger_top route, ECO and final layout, 24 December 2026
========================================================

1 Runs
------

``make route-ledger_top final-ledger_top`` was run on a0d0cd8 with 8
threads, and ``make eco-ledger_top`` followed on 3155de0. The top was
placed again first, because the partitions' timing views had changed since
the band runs of 23 December (section 3). Slack is sign-off's
(``--only slack,electrical,clocks``), on extracted parasitics with the
partitions timed by their Liberty views. The runs are listed below.

======  =========  =========  =========  =========  ========  =====  ==========================
Run     Setup SS   Hold SS    Hold FF    Overflow   DRC       Slew   Change
======  =========  =========  =========  =========  ========  =====  ==========================
route   +52.0 ps   +20.2 ps   +2.7 ps    3          0         17     band hooks, no repair after
                                                                     global route
eco     +52.0 ps   +20.3 ps   +2.9 ps    3          0         0      scan_en slew repaired
======  =========  =========  =========  =========  ========  =====  ==========================

Setup is 191 ps at FF, TNS is 0 at every corner, and the clock group
passes (skew 12.0 ps, latency 448.5 ps, clock slew 25.1 ps). The design
area is 144,162 um2, of which 834 um2 are the top's own cells. The worst
hold paths at FF run from the decoder ports straight into the DR, with no
top cell on them:

::

    Startpoint: dec0_event[44] (input port clocked by clk)
    Endpoint: u_dispatch (rising edge-triggered flip-flop clocked by clk)
                                            0.0029   slack (MET)

2 Global and detailed route
---------------------------

The route step's global route left 3 tracks of overflow, each one track
over a gcell in the merge rows of the band (x = 144 to 197 um, y = 198.9
to 201.8 um), where M2 keeps about half its tracks for rails and pin
access:

::

    Total          5801257        329403            5.68%             1 /  0 /  3
    [INFO GRT-9011] Tightest area (167.6, 201.8) (169.9, 204.1) um: 114% of
    what detailed routing can fill; 0.6% of the die is above 100%.

Detailed routing cleared them in 14 s with no violation and no antenna
violation. The global-route estimate read -78.5 ps of setup and -38.8 ps
of hold, on a return path to the DR (``u_return0.return_valid`` to
``u_dispatch/rtn0_valid``) through three BUFx3 repeaters with 150 to
190 ps of slew. Extracted, the same layout meets setup by 52 ps, so that
estimate was not acted on.

3 Why the band run's zero overflow moved to 3
---------------------------------------------

The band runs 14 and 15 routed globally with no overflow, on copies of the
partitions' views made between 00:02 and 00:05. The settings and hooks of
this run are the same, and the LEF views are identical. The Liberty views
are not: the DR's ECO of 24 December and the lane's ECO rewrote them, so
the timing-driven placement of the top moved its merge and return cells a
little. The band's own record gives 0 to 5 tracks for such changes where
rows stand, and 3 is within that. The earlier GRT-0116 (713 nets across
619 tracks) came from a placement made before the band hooks were
committed.

4 ECO
-----

The first sign-off run failed the slew limit at SS on the scan_en tree,
which the functional SDC holds at 0, so no repair of the flow sees it:

::

    fail slew/func/SS: 17 pins over; worst rebuffer43/A 0.3709 ns (at most 0.32)

The ECO stage stopped before its repair, because the band reserve's loop
variable overwrote the ECO's ``block`` when route.tcl was sourced at
global scope. The top's global route hook now runs route.tcl inside a
procedure of its own (flow/ledger_top/route_layers.tcl), which left the
route step's global route unchanged. The ECO then inserted 17 buffers and
resized 21 cells, routed 36 nets again with no violation, and left no slew
or capacitance violation. Setup and hold moved by less than 0.2 ps.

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

Hold at FF is met by 2.9 ps only. The flow's own report, with both
corners in one session, reads -5.1 ps at FF on the same paths, because its
port budgets count from a reference pin chosen at SS. The build targets
take the ECO only for the levels in FLOW_ECO_LEVELS, which holds the
partitions alone, so ``make signoff`` still writes the top's final files
without it. Sign-off's drc, lvs, antenna, power and flat timing were not
run here; the flow's check_antennas found no violation after the ECO.
