ledger_top spine band and global route, 23 December 2026
========================================================

1 Runs
------

The placed top of run 3 (see the top's placement record of this day)
overflowed global routing by 42,860 tracks, almost all horizontal, in the
spine band. Each run below places the top anew and routes it globally with
the congestion step. Runs 4 to 8, 11, 12 and 14 read the partitions'
routed views at SS and FF, and runs 9 and 10 the typical abstracts of their
placed databases. Slack is the flow's placed worst slack at SS with an ideal
clock. Runs without a commit used scripts that were changed again before
they were committed.

=====  ========  =========  ========  ==============================================================
Run    WNS (ps)  Overflow   Commit    Change
=====  ========  =========  ========  ==============================================================
3      +142.9    42,860     9b339ed   before: full band rows, merges where placement left them
4      +6.1      50,908     none      return merges regrouped by lane pair, band rows cut to the ports
5      +78.1     49,892     none      merges, registers and agent held at their ports in placement
6      +106.8    15,409     none      band layer reserve by rows (band_layers.tcl)
7      +104.3    735        none      one forward wire a bit (agent's inverter behind the lanes' net)
8      +76.7     19         none      agent beyond the ports of lanes 1 and 3
9      +123.6    3          none      no channel rows level with the band, registers spread
10     +115.4    0          none      10 rows in the band's middle, agent over 78 um
11     +63.1     3          3e6730a   committed hooks, one M6 pair in the band
12     +63.6     1          cb30483   two M6 pairs in the band, as in the partitions
14     +93.4     0          c90afa6   agent over the request pins of lanes 1 and 3 too (110 um)
=====  ========  =========  ========  ==============================================================

Runs 13 and 15 are global routes of the route step after the clock tree
(section 4). Run 14 is the current layout, made by the committed flow in
build/ledger_top/flow. Its netlist gains 146 inverters, and its design
area is 144,152 um2.

2 Where the tracks went
-----------------------

The nets that the guides carry across the band at each x are listed below.
The spine itself needs about 460 at every cut: 2 x 87 forward wires, 2 x
139 results, 8 lane credits and the lanes' resets.

==========  ===========  ===========  ======================================
x (um)      Run 3 nets   Run 14 nets  Band section
==========  ===========  ===========  ======================================
60          469          465          spine only
130         480          472          spine only, return registers
170         594          504          request pins of lanes 0 and 2
216         655          479          result pins of lanes 0 and 2
240         629          488          result pins of lanes 1 and 3
300         146          405          request pins of lanes 1 and 3, agent
==========  ===========  ===========  ======================================

Four causes added about 190 wires beside the ports in run 3.

- 65 of the 276 result bits chained the lane 0 and 2 merge gate ahead of
  the lane 1 and 3 one, so their result ran east to the second gate and
  back west to the register. spine_netlist.tcl moves the AND terms between
  the two synthesized gates of each bit, so that lanes 1 and 3 and the
  agent feed the first gate and lanes 0 and 2 the second. The OR of the
  terms is unchanged.
- Global placement left merge gates away from their lane pins and the
  agent west of the merges that it feeds: at x = 240 um, 388 nets joined a
  result pin of lane 1 or 3. spine_place.tcl holds each first gate at its
  lane 1 and 3 pins, each second gate at its lane 0 and 2 pins, the return
  registers in bit order west of them, the forward flops in the west
  channel above the band and the agent's registers east of the merges,
  FIRM during global placement, and spine_release.tcl frees them for
  repair and legalisation.
- The forward flops drove the lanes through an inverter and the agent from
  their inverted output, so 146 bits ran two wires each to the east half.
  The agent's loads now hang on a second inverter on the lanes' net.
- Every band row took an M2 rail and pin access, and the route held back
  half of M2 and 15% above it across the whole band. band_rows.tcl keeps
  10 rows over the band's middle from 32 um west of lane 0's ports to lane
  1's last port, and full rows east of that for the agent. band_layers.tcl
  then holds back 10% of M2 and 5% above it, and about half of M2 over
  each block of rows, as before.

With these, a clean gcell of the band offers about 32 horizontal tracks
(670 across the band) against 22 to 24 nets, and a gcell over rows about
20. Run 12 kept one M2 track of overflow among the agent's own nets, where
its registers filled 78 um of rows east of the lanes' ports:

::

    violation type: Horizontal congestion
    comment: capacity:22 usage:23 congestion:1
    bbox = (321.4800, 201.7800) - (322.0500, 202.3500) on Layer -

Run 14 spreads the agent from the result pins of lanes 1 and 3 over 110 um
of rows and routes with none. The fullest gcells lie beside the lanes'
ports, just outside the rows:

::

    Total          5801346        322941            5.57%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (168.7, 201.8) (171.0, 204.1) um: 113% of
    what detailed routing can fill; 0.5% of the die is above 100%.

3 Tried and not kept
--------------------

One M6 pair in the band instead of two (pitch 12.8 um at the top) gave 3
tracks of overflow against 1 without it (runs 11 and 12), so pdn.tcl, which
the partitions share, stayed as it was. One scan strip across the whole
band, instead of 5 um strips, left 1 track either way and was taken back.
Holding back 40% instead of 45% of M2 over rows gave 14 tracks against 1
on one placement and 1 against 2 on another. Overflow between 0 and 5
tracks moves with such changes and with the views' timing, so the band is
full to within a few tracks where rows stand.

4 Route step
------------

The route step routes globally after the clock tree and then repairs. On
a placement made as in run 11, with band_layers.tcl sourced after
route.tcl, the first route after the tree left 6 tracks of overflow. The
repair after it then buffered 3,984 nets for routing margins that no limit
asks for:

::

    [INFO RSZ-0038] Inserted 4376 buffers in 3984 nets.
    [WARNING GRT-1285] 1186 nets must cross the edge of the area from (0.0, 0.0)
    to (218.9, 400.0) um, but at these settings the router counts 803 tracks
    across it, so the route can't finish.

With SKIP_INCREMENTAL_REPAIR = 1 the step's global route ended with 6 tracks
of overflow on that placement, with 2 on a second one (run 13 of
runs/runs.csv), and on run 14's placement with none and no antenna
violation, at +54.1 ps setup and -5.8 ps hold after the tree (run 15).
The top's route step therefore needs band_layers.tcl sourced after
route.tcl and SKIP_INCREMENTAL_REPAIR = 1 in its settings.

5 Not run
---------

No detailed route was run, so whether the gcells at 110 to 116% route
clean is open, and the top's hold after the tree (-5.8 ps) is left to the
route step's repair. The regrouped merges and the added inverters were not
proven against the RTL here; each keeps an OR of the same AND terms or a
double inversion by construction, and sign-off's equivalence check must
still pass on the routed netlist. The route-step figures of section 4 and
runs 9 to 11 come from a work copy of the flow with copies of the
partitions' views of 00:02 to 00:05 (runs 9 and 10 with their placed
abstracts).
The band picture is runs/pictures/20261223-ledger_top-band.png, drawn by
make flow-pictures.
