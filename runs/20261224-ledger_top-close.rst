ledger_top port buffers and flat hold, 24 December 2026
=======================================================

1 Runs
------

The top was placed, routed and repaired again from the partitions' views
of 24 December, which were not rebuilt. Each run is
``make eco-ledger_top`` after ``make place-ledger_top``, with 8 threads.
Slack is sign-off's (``signoff run signoff/ledger_top.toml --only
slack,electrical,clocks --out build/signoff/ledger_top.slack``), which
times the partitions by their Liberty views. Flat slack is
``make flat-timing`` with the top's parasitics from that sign-off run
(``FLAT_SPEF_ledger_top_SS`` and ``_FF`` set to
build/signoff/ledger_top.slack/parasitics/SS.spef and FF.spef) and the
partitions' from their own sign-off runs (the defaults). The runs are
listed below, after the last run of the route record (eco-3).

=======  =========  =========  ===========  ==========  ========  =====  ==========================================
Run      Setup SS   Hold FF    Flat hold    Electrical  Overflow  DRC    Change
=======  =========  =========  ===========  ==========  ========  =====  ==========================================
eco-3    +27.7 ps   +4.5 ps    -27.7 ps SS  752 ports   1         0      before: 2 um margins, no port buffers
close-1  not run    not run    not run      not run     9         125    margins for port buffers, partitions
                                                                         2.16 um north, hold margin 50 ps on
                                                                         every input port path
close-2  -27.2 ps   -3.2 ps    -21.2 ps SS  pass        3         0      partitions 4.32 um north
close-3  +2.2 ps    +12.3 ps   +29.4 ps SS  pass        1         0      hold margin 110 ps on the top's own
                                                                         input registers only, setup margin 40 ps
=======  =========  =========  ===========  ==========  ========  =====  ==========================================

Overflow is the route step's global route, and DRC the count after
detailed routing. In close-3, setup at SS is met by 2.2 ps on a forward
register to the agent, hold is +39.5 ps at SS and +24.0 ps at TT, and the
clock group passes with 17.2 ps of skew and 461 ps of latency at SS. The
design area is 144,309 um2 (144,162 before) on a die of 165,226 um2
(160,000 before).

2 Port buffers
--------------

Sign-off found 752 ports that meet a partition pin with no buffer between:

::

    752 ports meet logic with no buffer or pad between: dec0_credit, dec0_event[0], ...

The partitions stand 2 um from every die edge, which the 1.08 um core
inset and the 1 um halo fill, so no row stood beside a partition pin. The
margins are now sized for one BUFx2 (0.324 um) a port. West, the 324
decoder buffers share the 48 um of the DR's decoder pins, 178 rows, so
two buffers a row would do, but the shared tap step drops row pieces
shorter than 3 um. The west margin is therefore 6.34 um, which leaves
4.26 um of row. South, the 388 retire buffers share the DR's 38 um and
need four rows. North, the scan ports of the DR and the north lanes need
one. The partitions keep their outlines and the 12 um channels, and are
moved together by a top-only hook (flow/ledger_top/partition_placement.tcl)
after the shared placement script, so the partitions' own stamps do not
change. The square die grows from 400 to 406.48 um.

The top-only port hook (port_placement.tcl) releases the port nets that
the shared script kept from repair, the flow's buffer_ports puts a
BUFx2_ASAP7_75t_R on each, and port_buffers.tcl moves each buffer midway
between its port and its partition pin before detailed placement. In
close-3, 615 of the 752 buffers stand within 10 um of their pins and all
but two within 25 um. The legaliser put two decoder buffers 55 and 69 um
away. Sign-off's electrical group now passes all 13 items.

In close-1 the partitions moved 2.16 um north, which put an M6 strap of
the core grid 0.2 um below the pins of the north lanes. Detailed routing
left 125 violations there, all at y = 208.08 um on M4 and M5:

::

    [WARNING DRT-9910] 125 violations are left after 4 rounds; this call does not close the route.

With a shift of 4.32 um the straps stand 2.4 um from the pin edges of
both lane rows, and close-2 and close-3 routed clean.

3 Flat hold
-----------

The flat timing script counts each port budget from the mean arrival over
every register, and the partitions' registers pull that mean well ahead
of the top's: 393.8 ps against 497.8 ps at a top register at SS in
close-2. The views count from the top's mean, so they read the paths from
rst_n and from the top's own scan inputs (scan_in[20] to [23]) into the
top's registers up to about 100 ps better than flat timing does. Into
the partitions the difference is small once each port has its buffer: in
close-2, flat hold on the decoder ports was +167 ps at FF, and only two
endpoints failed flat at FF:

::

    scan_in[22] to u_forward1.lane_valid[3]     -19.7 ps
    rst_n to u_reset.dispatch_rst_n             -1.2 ps

close-2 had repaired every input port path to a 50 ps hold margin. That
put a BUFx4 of 40 ps on many decoder inputs, whose budget leaves about
50 ps between the port and the DR's pin, and setup at SS failed on them by
23.5 ps. close-3 repairs only the paths from rst_n and scan_in[20] to [23]
again after the tree, to a 110 ps hold margin with a 25 ps setup margin,
with every other start point held out by a temporary exception
(flow/ledger_top/post_clock_tree.tcl). Those inputs have 512 ps of setup
budget, and nine hold buffers did it.

The partitions' clock pins were not moved later. The lanes are still 23
to 50 ps early against the top's mean by their own insertion, but moving
them later would cost that much setup on every lane-to-band path and the
same in hold on the forward broadcast, whose repair buffers would sit in
the spine band. The flat checks pass without it.

4 Setup in the band
-------------------

In close-2, setup failed at SS on 207 endpoints, worst on the agent's
result to a return register:

::

    fail setup/func/SS: -0.027156 ns (at least 0), u_agent.result_valid[0]$_SDFFE_PP0P_/QN
        to u_return0.return_result[31]$_DFF_P_/D; 207 of 2867 endpoints miss, by 2.915 ns in all

The tree's repair had left these paths 17.7 ps in hand at placement
estimates. The ECO's slew repair (10% margin) then split 40 long band nets
and resized 40 drivers, several down to HB1xp67, and took 30 to 40 ps
from them. close-3 repairs setup after the tree to a 40 ps margin
(SETUP_SLACK_MARGIN in route.mk). The flow read +17.6 ps before the ECO
and -10.7 ps after it, and sign-off +2.2 ps.

5 Flat timing
-------------

``make flat-timing`` on close-3 (FLAT_TIMING_TOOL left at sta):

::

    FF    func   hold         0.1        0.0  PASS
    FF    shift  hold         0.1        0.0  PASS
    SS    func   setup        3.5        0.0  PASS
    SS    func   hold        29.4        0.0  PASS
    SS    shift  setup     7586.3        0.0  PASS
    SS    shift  hold        29.4        0.0  PASS

The table below compares flat timing before and after.

======  ======  ==========  ============
Corner  Check   eco-3 (ps)  close-3 (ps)
======  ======  ==========  ============
SS      setup   +31.2       +3.5
SS      hold    -27.7       +29.4
FF      hold    -19.7       +0.1
======  ======  ==========  ============

The worst flat hold at FF is now a lane's own scan input (scan_in[4] into
u_lane1's buffer_book), met by 0.1 ps, and at SS scan_in[20] into
u_forward0.request[15]. The worst flat setup is the forward-to-agent path
that sign-off reports. After the run, the top was placed and repaired
again from the committed files, and its final netlist and DEF came out
identical, so these figures and sign-off's stand for them.

6 Final files
-------------

The sign-off DEF, GDS with both partitions merged, and netlist without
taps and fill are ``build/ledger_top/final/ledger_top.def``,
``ledger_top.gds`` and ``ledger_top.v``, written by the ECO, with
``ledger_top.func.sdc`` and ``ledger_top.shift.sdc``. The files of the
route step stand beside them as ``ledger_top.route.*``. FLOW_ECO_LEVELS
in flow/flow.mk now holds ledger_top, so ``make signoff`` builds the top's
ECO and its final files from it. The placed picture, drawn by
scripts/layout_picture.tcl from the placed DEF, is
runs/pictures/20261224-ledger_top-close.png. ``make check-floorplan``
gains a die item (square die, row room in the west, south and north
margins); it was seen to fail on a copy of the placed DEF with a
400 x 406.48 um die.

7 Open and not run
------------------

Flat hold at FF is met by 0.1 ps on the lanes' scan inputs, which the
repair after the tree left at the flow's 10 ps margin by the views. Setup
at SS is met by 2.2 ps only, on the forward-to-agent paths of the
band, and the ECO's slew repair costs those paths about 30 ps after
routing, so a further change in the band may show them again. The ECO
script is shared with the partitions and was not changed. The top's
views and clock reports for the hand-off were not rebuilt. Sign-off's drc,
lvs, antenna, power, ir and parasitics checks were not run here; the
flow's check_antennas found no violation.
